// ============================================================================
// xae_exchange.sv   Exchange pipeline, in-flight table, banks, scheduler
// ============================================================================

module xae_exchange #(
  parameter int INFLIGHT_ENTRIES = 16,
  parameter bit TAG_CHECK        = 1'b1,
  parameter bit MBIST            = 1'b1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [21:0]  max_burst,
  output logic         contexts_ready,
  output logic         walk_done,

  // descriptors from the crossing FIFO
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [95:0]  in_data,

  // command port
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  // completion channel
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [31:0]  cpl_data,

  // ready-queue head
  output logic         rq_valid,
  input  logic         rq_ready,
  output logic [27:0]  rq_entry,

  // frame builder context read
  input  logic         ctx_req_valid,
  output logic         ctx_req_ready,
  input  logic [10:0]  ctx_req_xid,
  output logic         ctx_rsp_valid,
  output logic [127:0] ctx_rsp_data,

  // frame done events
  input  logic         done_valid,
  output logic         done_ready,
  input  logic [10:0]  done_xid,
  input  logic [1:0]   done_kind,
  input  logic         done_port,
  input  logic         done_cut,
  input  logic [2:0]   done_tag,

  // counter events
  output logic         ev_merged,
  output logic         ev_dropped,
  output logic         ev_error,
  output logic         ev_rejected,
  output logic         ev_xfer_sent,
  output logic         ev_rsp_sent,
  output logic         ev_cut,
  output logic         ev_discarded,

  // memory test registers
  input  logic         mbist_write,
  input  logic         mbist_write_start,
  input  logic [9:0]   mbist_write_select,
  output logic         mbist_busy,
  output logic [9:0]   mbist_select,
  output logic [31:0]  mbist_status,
  output logic [31:0]  mbist_failure,
  output logic [15:0]  mbist_cycles,
  input  logic [1:0]   mbist_fail_word,
  output logic [31:0]  mbist_fail_bits,

  // memory test of the template store, in the frame builder
  input  logic         frame_idle,
  input  logic         frame_pushed,
  output logic         mbist_clear,
  output logic         mbist_op_valid,
  output logic [3:0]   mbist_op_memory,
  output logic         mbist_op_write,
  output logic [7:0]   mbist_op_row,
  output logic         mbist_op_value,
  output logic         mbist_op_background,
  output logic         mbist_show,
  output logic [3:0]   mbist_show_memory,
  input  logic         template_fail
);

  logic             table_room;
  logic             take_desc;
  logic             take_cmd;

  logic [4:1]       stage_valid;
  logic [4:1][10:0] stage_xid;

  logic             read_valid;
  logic [10:0]      read_xid;
  logic [127:0]     read_data;

  logic             d2_hit;
  logic [127:0]     d2_table_ctx;

  logic             d4_valid;
  logic [127:0]     d4_ctx;
  logic             d4_changed;

  logic             d5_valid;
  logic             d5_cmd;
  logic             d5_push;
  logic             d5_reject;
  logic [3:0]       d5_opcode;
  logic [27:0]      d5_entry;

  logic             frame_read_valid;
  logic [10:0]      frame_read_xid;
  logic             frame_read_grant;
  logic [127:0]     frame_read_data;

  logic [7:0]       drain_load;
  logic [7:0]       drain_row;
  logic [127:0]     drain_data;
  logic             drain_urgent;
  logic [7:0]       wb_free;
  logic [7:0]       wb_done;

  logic             banks_ready;
  logic             sched_idle;
  logic             done_taken;
  logic             drain_stop;
  logic             banks_held;
  logic             restore;
  logic             restore_end;
  logic [7:0]       bank_fail;
  logic             queue_fail;
  logic [31:0]      bank_fail_bits;
  logic [31:0]      queue_fail_bits;

  // --------------------------------------------------------------------------
  // Memory test controller
  // --------------------------------------------------------------------------

  xae_mbist #(
    .ENABLE (MBIST)
  ) u_mbist (
    .clk            (clk),
    .rst            (rst),
    .control_write  (mbist_write),
    .control_start  (mbist_write_start),
    .control_select (mbist_write_select),
    .sched_idle     (sched_idle),
    .frame_idle     (frame_idle),
    .frame_pushed   (frame_pushed),
    .done_taken     (done_taken),
    .busy           (mbist_busy),
    .drain_stop     (drain_stop),
    .banks_held     (banks_held),
    .restore        (restore),
    .restore_end    (restore_end),
    .clear          (mbist_clear),
    .op_valid       (mbist_op_valid),
    .op_memory      (mbist_op_memory),
    .op_write       (mbist_op_write),
    .op_row         (mbist_op_row),
    .op_value       (mbist_op_value),
    .op_background  (mbist_op_background),
    .memory_fail    ({queue_fail, template_fail, bank_fail}),
    .show           (mbist_show),
    .show_memory    (mbist_show_memory),
    .select         (mbist_select),
    .status         (mbist_status),
    .failure        (mbist_failure),
    .cycles         (mbist_cycles)
  );

  // The block takes operations only after the reset walk and outside the
  // test. The AHB slave's ERROR follows the reset walk alone.
  assign contexts_ready  = walk_done & ~mbist_busy;
  assign done_taken      = done_valid & done_ready;
  assign mbist_fail_bits = bank_fail_bits | queue_fail_bits;

  // --------------------------------------------------------------------------
  // Scheduler
  // --------------------------------------------------------------------------

  xae_sched #(
    .TAG_CHECK (TAG_CHECK),
    .MBIST     (MBIST)
  ) u_sched (
    .clk                 (clk),
    .rst                 (rst),
    .contexts_ready      (contexts_ready),
    .table_room          (table_room),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .take_desc           (take_desc),
    .take_cmd            (take_cmd),
    .d5_valid            (d5_valid),
    .d5_cmd              (d5_cmd),
    .d5_push             (d5_push),
    .d5_reject           (d5_reject),
    .d5_opcode           (d5_opcode),
    .d5_entry            (d5_entry),
    .rq_valid            (rq_valid),
    .rq_ready            (rq_ready),
    .rq_entry            (rq_entry),
    .done_valid          (done_valid),
    .done_ready          (done_ready),
    .done_xid            (done_xid),
    .done_kind           (done_kind),
    .done_port           (done_port),
    .done_cut            (done_cut),
    .done_tag            (done_tag),
    .cpl_valid           (cpl_valid),
    .cpl_ready           (cpl_ready),
    .cpl_data            (cpl_data),
    .ev_xfer_sent        (ev_xfer_sent),
    .ev_rsp_sent         (ev_rsp_sent),
    .ev_cut              (ev_cut),
    .ev_discarded        (ev_discarded),
    .mbist_busy          (mbist_busy),
    .idle                (sched_idle),
    .mbist_clear         (mbist_clear),
    .mbist_op_valid      (mbist_op_valid),
    .mbist_op_memory     (mbist_op_memory),
    .mbist_op_write      (mbist_op_write),
    .mbist_op_row        (mbist_op_row[5:0]),
    .mbist_op_value      (mbist_op_value),
    .mbist_op_background (mbist_op_background),
    .mbist_fail          (queue_fail),
    .mbist_show          (mbist_show),
    .mbist_show_memory   (mbist_show_memory),
    .mbist_show_word     (mbist_fail_word),
    .mbist_fail_bits     (queue_fail_bits)
  );

  // --------------------------------------------------------------------------
  // Merge pipeline
  // --------------------------------------------------------------------------

  xae_merge #(
    .TAG_CHECK (TAG_CHECK)
  ) u_merge (
    .clk          (clk),
    .rst          (rst),
    .max_burst    (max_burst),
    .take_desc    (take_desc),
    .take_cmd     (take_cmd),
    .in_data      (in_data),
    .cmd_data     (cmd_data),
    .stage_valid  (stage_valid),
    .stage_xid    (stage_xid),
    .d2_hit       (d2_hit),
    .d2_table_ctx (d2_table_ctx),
    .d2_bank_ctx  (read_data),
    .d4_valid     (d4_valid),
    .d4_ctx       (d4_ctx),
    .d4_changed   (d4_changed),
    .d5_valid     (d5_valid),
    .d5_cmd       (d5_cmd),
    .d5_push      (d5_push),
    .d5_reject    (d5_reject),
    .d5_opcode    (d5_opcode),
    .d5_entry     (d5_entry),
    .ev_merged    (ev_merged),
    .ev_dropped   (ev_dropped),
    .ev_error     (ev_error),
    .ev_rejected  (ev_rejected)
  );

  // --------------------------------------------------------------------------
  // In-flight table
  // --------------------------------------------------------------------------

  xae_inflight #(
    .INFLIGHT_ENTRIES (INFLIGHT_ENTRIES)
  ) u_inflight (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .contexts_ready   (banks_ready),
    .table_room       (table_room),
    .stage_valid      (stage_valid),
    .stage_xid        (stage_xid),
    .read_valid       (read_valid),
    .read_xid         (read_xid),
    .d2_hit           (d2_hit),
    .d2_ctx           (d2_table_ctx),
    .d4_valid         (d4_valid),
    .d4_ctx           (d4_ctx),
    .d4_changed       (d4_changed),
    .ctx_req_valid    (ctx_req_valid),
    .ctx_req_ready    (ctx_req_ready),
    .ctx_req_xid      (ctx_req_xid),
    .ctx_rsp_valid    (ctx_rsp_valid),
    .ctx_rsp_data     (ctx_rsp_data),
    .frame_read_valid (frame_read_valid),
    .frame_read_xid   (frame_read_xid),
    .frame_read_grant (frame_read_grant),
    .frame_read_data  (frame_read_data),
    .drain_load       (drain_load),
    .drain_row        (drain_row),
    .drain_data       (drain_data),
    .drain_urgent     (drain_urgent),
    .wb_free          (wb_free),
    .wb_done          (wb_done),
    .drain_stop       (drain_stop),
    .flush            (restore)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  xae_bank_xbar #(
    .MBIST (MBIST)
  ) u_bank_xbar (
    .clk                 (clk),
    .rst                 (rst),
    .contexts_ready      (banks_ready),
    .walk_done           (walk_done),
    .read_valid          (read_valid),
    .read_xid            (read_xid),
    .read_data           (read_data),
    .frame_read_valid    (frame_read_valid),
    .frame_read_xid      (frame_read_xid),
    .frame_read_grant    (frame_read_grant),
    .frame_read_data     (frame_read_data),
    .drain_load          (drain_load),
    .drain_row           (drain_row),
    .drain_data          (drain_data),
    .drain_urgent        (drain_urgent),
    .wb_free             (wb_free),
    .wb_done             (wb_done),
    .banks_held          (banks_held),
    .restore             (restore),
    .restore_end         (restore_end),
    .mbist_clear         (mbist_clear),
    .mbist_op_valid      (mbist_op_valid),
    .mbist_op_memory     (mbist_op_memory),
    .mbist_op_write      (mbist_op_write),
    .mbist_op_row        (mbist_op_row),
    .mbist_op_value      (mbist_op_value),
    .mbist_op_background (mbist_op_background),
    .mbist_fail          (bank_fail),
    .mbist_show          (mbist_show),
    .mbist_show_memory   (mbist_show_memory),
    .mbist_show_word     (mbist_fail_word),
    .mbist_fail_bits     (bank_fail_bits)
  );

endmodule
