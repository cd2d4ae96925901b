// ============================================================================
// griffin_xae.sv   Griffin-XAE exchange acknowledgment engine top
// ============================================================================

module griffin_xae #(
  parameter int INFLIGHT_ENTRIES = 18,
  parameter bit TAG_CHECK        = 1'b1,
  parameter bit REVISION_READ    = 1'b1,
  parameter bit MBIST            = 1'b1
) (
  // clocks, resets and test
  input  logic         core_clk,
  input  logic         link_clk,
  input  logic         hclk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         link_rst_n,
  input  logic         hresetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         test_occ_core_en,
  input  logic         test_occ_link_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // payload pass-through
  input  logic         pld_in_valid,
  input  logic [575:0] pld_in_data,
  output logic         pld_out_valid,
  output logic [575:0] pld_out_data,

  // descriptor ingress
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [95:0]  desc_data,

  // transmit bus
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [63:0]  tx_data,
  output logic         tx_sof,
  output logic         tx_eof,
  output logic         tx_half,
  output logic         tx_abort,
  output logic         tx_port,

  // command interface
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  output logic         cmd_cpl_valid,
  input  logic         cmd_cpl_ready,
  output logic [31:0]  cmd_cpl_data,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  // --------------------------------------------------------------------------
  // Clock controllers and test clock select
  // --------------------------------------------------------------------------

  logic clk_core;
  logic clk_link;
  logic clk_h;
  logic occ_core_done;
  logic occ_link_done;

  xae_occ #(
    .SYNC_START (0)
  ) u_occ_core (
    .pll_clk   (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .occ_en    (test_occ_core_en),
    .start     (1'b1),
    .done      (occ_core_done),
    .clk_out   (clk_core)
  );

  // The link controller may start only once the core controller has
  // finished, so the two capture windows never overlap.
  logic occ_link_start;

  assign occ_link_start = occ_core_done | ~test_occ_core_en;

  xae_occ #(
    .SYNC_START (1)
  ) u_occ_link (
    .pll_clk   (link_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .occ_en    (test_occ_link_en),
    .start     (occ_link_start),
    .done      (occ_link_done),
    .clk_out   (clk_link)
  );

  xae_clock_mux u_hclk_mux (
    .clk_a   (hclk),
    .sel_a   (~test_mode),
    .clk_b   (scan_clk),
    .sel_b   (test_mode),
    .clk_c   (1'b0),
    .sel_c   (1'b0),
    .clk_out (clk_h)
  );

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  logic rst_core;
  logic rst_core_link;
  logic rst_core_h;
  logic rst_link;
  logic rst_h;
  logic rst_h_core;

  xae_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (rst_core)
  );

  xae_reset_sync u_rst_core_link (
    .clk       (clk_link),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (rst_core_link)
  );

  xae_reset_sync u_rst_core_h (
    .clk       (clk_h),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (rst_core_h)
  );

  xae_reset_sync u_rst_link (
    .clk       (clk_link),
    .rst_n_in  (link_rst_n),
    .test_mode (test_mode),
    .rst_out   (rst_link)
  );

  xae_reset_sync u_rst_h (
    .clk       (clk_h),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_out   (rst_h)
  );

  xae_reset_sync u_rst_h_core (
    .clk       (clk_core),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_out   (rst_h_core)
  );

  // --------------------------------------------------------------------------
  // Payload pass-through
  // --------------------------------------------------------------------------

  xae_payload_pipe u_payload_pipe (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .in_valid  (pld_in_valid),
    .in_data   (pld_in_data),
    .out_valid (pld_out_valid),
    .out_data  (pld_out_data)
  );

  // --------------------------------------------------------------------------
  // Descriptor ingress
  // --------------------------------------------------------------------------

  logic        contexts_ready;
  logic        status_ready;
  logic        mbist_busy;
  logic        testing_link;
  logic        ingress_valid;
  logic        ingress_ready;
  logic        ing_valid;
  logic        ing_ready;
  logic [95:0] ing_data;

  // The memory test's busy flag crosses on a synchronizer of its own, so
  // that each synchronizer takes one register's level, and closes the
  // descriptor port while the test runs.
  if (MBIST) begin : g_testing
    xae_sync #(
      .WIDTH (1)
    ) u_testing_sync (
      .clk (clk_link),
      .d   (mbist_busy),
      .q   (testing_link)
    );
  end
  else begin : g_no_testing
    assign testing_link = 1'b0;
  end

  assign ingress_valid = desc_valid & ~testing_link;
  assign desc_ready    = ingress_ready & ~testing_link;

  xae_ingress u_ingress (
    .clk_link       (clk_link),
    .rst_link       (rst_link),
    .rst_core_link  (rst_core_link),
    .desc_valid     (ingress_valid),
    .desc_ready     (ingress_ready),
    .desc_data      (desc_data),
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .accepting      (contexts_ready),
    .out_valid      (ing_valid),
    .out_ready      (ing_ready),
    .out_data       (ing_data)
  );

  // --------------------------------------------------------------------------
  // Exchange pipeline: merge, in-flight table, banks, scheduler
  // --------------------------------------------------------------------------

  logic [21:0]  max_burst;

  logic         rq_valid;
  logic         rq_ready;
  logic [27:0]  rq_entry;

  logic         ctx_req_valid;
  logic         ctx_req_ready;
  logic [10:0]  ctx_req_xid;
  logic         ctx_rsp_valid;
  logic [127:0] ctx_rsp_data;

  logic         done_valid;
  logic         done_ready;
  logic [10:0]  done_xid;
  logic [1:0]   done_kind;
  logic         done_port;
  logic         done_cut;
  logic [2:0]   done_tag;

  logic         ev_merged;
  logic         ev_dropped;
  logic         ev_error;
  logic         ev_rejected;
  logic         ev_xfer_sent;
  logic         ev_rsp_sent;
  logic         ev_cut;
  logic         ev_stale;
  logic         ev_discarded;

  logic         frame_idle;
  logic         frame_pushed;
  logic         mbist_write;
  logic         mbist_write_start;
  logic [9:0]   mbist_write_select;
  logic [9:0]   mbist_select;
  logic [31:0]  mbist_status;
  logic [31:0]  mbist_failure;
  logic [15:0]  mbist_cycles;
  logic [1:0]   mbist_fail_word;
  logic [31:0]  exchange_fail_bits;
  logic [31:0]  template_fail_bits;
  logic         mbist_clear;
  logic         mbist_op_valid;
  logic [3:0]   mbist_op_memory;
  logic         mbist_op_write;
  logic [7:0]   mbist_op_row;
  logic         mbist_op_value;
  logic         mbist_op_background;
  logic         mbist_show;
  logic [3:0]   mbist_show_memory;
  logic         template_fail;

  xae_exchange #(
    .INFLIGHT_ENTRIES (INFLIGHT_ENTRIES),
    .TAG_CHECK        (TAG_CHECK),
    .MBIST            (MBIST)
  ) u_exchange (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .scan_en             (scan_en),
    .max_burst           (max_burst),
    .contexts_ready      (status_ready),
    .walk_done           (contexts_ready),
    .in_valid            (ing_valid),
    .in_ready            (ing_ready),
    .in_data             (ing_data),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_data            (cmd_data),
    .cpl_valid           (cmd_cpl_valid),
    .cpl_ready           (cmd_cpl_ready),
    .cpl_data            (cmd_cpl_data),
    .rq_valid            (rq_valid),
    .rq_ready            (rq_ready),
    .rq_entry            (rq_entry),
    .ctx_req_valid       (ctx_req_valid),
    .ctx_req_ready       (ctx_req_ready),
    .ctx_req_xid         (ctx_req_xid),
    .ctx_rsp_valid       (ctx_rsp_valid),
    .ctx_rsp_data        (ctx_rsp_data),
    .done_valid          (done_valid),
    .done_ready          (done_ready),
    .done_xid            (done_xid),
    .done_kind           (done_kind),
    .done_port           (done_port),
    .done_cut            (done_cut),
    .done_tag            (done_tag),
    .ev_merged           (ev_merged),
    .ev_dropped          (ev_dropped),
    .ev_error            (ev_error),
    .ev_rejected         (ev_rejected),
    .ev_xfer_sent        (ev_xfer_sent),
    .ev_rsp_sent         (ev_rsp_sent),
    .ev_cut              (ev_cut),
    .ev_discarded        (ev_discarded),
    .mbist_write         (mbist_write),
    .mbist_write_start   (mbist_write_start),
    .mbist_write_select  (mbist_write_select),
    .mbist_busy          (mbist_busy),
    .mbist_select        (mbist_select),
    .mbist_status        (mbist_status),
    .mbist_failure       (mbist_failure),
    .mbist_cycles        (mbist_cycles),
    .mbist_fail_word     (mbist_fail_word),
    .mbist_fail_bits     (exchange_fail_bits),
    .frame_idle          (frame_idle),
    .frame_pushed        (frame_pushed),
    .mbist_clear         (mbist_clear),
    .mbist_op_valid      (mbist_op_valid),
    .mbist_op_memory     (mbist_op_memory),
    .mbist_op_write      (mbist_op_write),
    .mbist_op_row        (mbist_op_row),
    .mbist_op_value      (mbist_op_value),
    .mbist_op_background (mbist_op_background),
    .mbist_show          (mbist_show),
    .mbist_show_memory   (mbist_show_memory),
    .template_fail       (template_fail)
  );

  // --------------------------------------------------------------------------
  // Frame builder and transmit crossing
  // --------------------------------------------------------------------------

  logic        tpl_valid;
  logic        tpl_ready;
  logic        tpl_write;
  logic [7:0]  tpl_index;
  logic [63:0] tpl_wdata;
  logic        tpl_rvalid;
  logic [63:0] tpl_rdata;

  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic        beat_sof;
  logic        beat_eof;
  logic        beat_half;
  logic        beat_port;
  logic [10:0] beat_xid;
  logic [1:0]  beat_kind;
  logic [2:0]  beat_tag;

  xae_frame #(
    .TAG_CHECK (TAG_CHECK),
    .MBIST     (MBIST)
  ) u_frame (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .scan_en             (scan_en),
    .rq_valid            (rq_valid),
    .rq_ready            (rq_ready),
    .rq_entry            (rq_entry),
    .ctx_req_valid       (ctx_req_valid),
    .ctx_req_ready       (ctx_req_ready),
    .ctx_req_xid         (ctx_req_xid),
    .ctx_rsp_valid       (ctx_rsp_valid),
    .ctx_rsp_data        (ctx_rsp_data),
    .tpl_valid           (tpl_valid),
    .tpl_ready           (tpl_ready),
    .tpl_write           (tpl_write),
    .tpl_index           (tpl_index),
    .tpl_wdata           (tpl_wdata),
    .tpl_rvalid          (tpl_rvalid),
    .tpl_rdata           (tpl_rdata),
    .out_valid           (beat_valid),
    .out_ready           (beat_ready),
    .out_data            (beat_data),
    .out_sof             (beat_sof),
    .out_eof             (beat_eof),
    .out_half            (beat_half),
    .out_port            (beat_port),
    .out_xid             (beat_xid),
    .out_kind            (beat_kind),
    .out_tag             (beat_tag),
    .ev_stale            (ev_stale),
    .idle                (frame_idle),
    .frame_pushed        (frame_pushed),
    .mbist_clear         (mbist_clear),
    .mbist_op_valid      (mbist_op_valid),
    .mbist_op_memory     (mbist_op_memory),
    .mbist_op_write      (mbist_op_write),
    .mbist_op_row        (mbist_op_row),
    .mbist_op_value      (mbist_op_value),
    .mbist_op_background (mbist_op_background),
    .mbist_fail          (template_fail),
    .mbist_show          (mbist_show),
    .mbist_show_memory   (mbist_show_memory),
    .mbist_show_word     (mbist_fail_word),
    .mbist_fail_bits     (template_fail_bits)
  );

  xae_tx #(
    .TAG_CHECK (TAG_CHECK)
  ) u_tx (
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .in_valid      (beat_valid),
    .in_ready      (beat_ready),
    .in_data       (beat_data),
    .in_sof        (beat_sof),
    .in_eof        (beat_eof),
    .in_half       (beat_half),
    .in_port       (beat_port),
    .in_xid        (beat_xid),
    .in_kind       (beat_kind),
    .in_tag        (beat_tag),
    .done_valid    (done_valid),
    .done_ready    (done_ready),
    .done_xid      (done_xid),
    .done_kind     (done_kind),
    .done_port     (done_port),
    .done_cut      (done_cut),
    .done_tag      (done_tag),
    .clk_link      (clk_link),
    .rst_link      (rst_link),
    .rst_core_link (rst_core_link),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_data       (tx_data),
    .tx_sof        (tx_sof),
    .tx_eof        (tx_eof),
    .tx_half       (tx_half),
    .tx_abort      (tx_abort),
    .tx_port       (tx_port)
  );

  // --------------------------------------------------------------------------
  // AHB-Lite slave and registers
  // --------------------------------------------------------------------------

  logic        hreadyout_slave;
  logic        reg_req_valid;
  logic        reg_req_write;
  logic [11:0] reg_req_addr;
  logic [31:0] reg_req_wdata;
  logic        reg_rsp_valid;
  logic [31:0] reg_rsp_rdata;

  // The slave answers with ERROR during the walk after a core reset alone.
  // Through the memory test and its restore walk it serves as usual.
  xae_ahb u_ahb (
    .clk_h          (clk_h),
    .rst_h          (rst_h),
    .rst_core_h     (rst_core_h),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (hreadyout_slave),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .rst_h_core     (rst_h_core),
    .contexts_ready (contexts_ready),
    .req_valid      (reg_req_valid),
    .req_write      (reg_req_write),
    .req_addr       (reg_req_addr),
    .req_wdata      (reg_req_wdata),
    .rsp_valid      (reg_rsp_valid),
    .rsp_rdata      (reg_rsp_rdata)
  );

  xae_regs #(
    .TAG_CHECK     (TAG_CHECK),
    .REVISION_READ (REVISION_READ),
    .MBIST         (MBIST)
  ) u_regs (
    .clk                (clk_core),
    .rst                (rst_core),
    .req_valid          (reg_req_valid),
    .req_write          (reg_req_write),
    .req_addr           (reg_req_addr),
    .req_wdata          (reg_req_wdata),
    .rsp_valid          (reg_rsp_valid),
    .rsp_rdata          (reg_rsp_rdata),
    .contexts_ready     (status_ready),
    .max_burst          (max_burst),
    .tpl_valid          (tpl_valid),
    .tpl_ready          (tpl_ready),
    .tpl_write          (tpl_write),
    .tpl_index          (tpl_index),
    .tpl_wdata          (tpl_wdata),
    .tpl_rvalid         (tpl_rvalid),
    .tpl_rdata          (tpl_rdata),
    .ev_merged          (ev_merged),
    .ev_dropped         (ev_dropped),
    .ev_error           (ev_error),
    .ev_rejected        (ev_rejected),
    .ev_xfer_sent       (ev_xfer_sent),
    .ev_rsp_sent        (ev_rsp_sent),
    .ev_cut             (ev_cut),
    .ev_stale           (ev_stale),
    .ev_discarded       (ev_discarded),
    .mbist_write        (mbist_write),
    .mbist_write_start  (mbist_write_start),
    .mbist_write_select (mbist_write_select),
    .mbist_busy         (mbist_busy),
    .mbist_select       (mbist_select),
    .mbist_status       (mbist_status),
    .mbist_failure      (mbist_failure),
    .mbist_cycles       (mbist_cycles),
    .mbist_fail_word    (mbist_fail_word),
    .mbist_fail_bits    (exchange_fail_bits | template_fail_bits)
  );

  // AMBA wants HREADYOUT high for the whole reset, which the synchronized
  // reset reaches only three hclk cycles after hresetn falls.
  assign ahb_hreadyout = hreadyout_slave | ~hresetn;

  // Scan chains are stitched after synthesis, which also gates each
  // scan_out bit with scan_en.
  assign scan_out = '0;

endmodule
