// ============================================================================
// xae_regs.sv   Configuration, counters and template access
// ============================================================================

module xae_regs #(
  parameter bit TAG_CHECK     = 1'b1,
  parameter bit REVISION_READ = 1'b1,
  parameter bit MBIST         = 1'b1
) (
  input  logic        clk,
  input  logic        rst,

  // request from the AHB bridge
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,

  // configuration and status
  input  logic        contexts_ready,
  output logic [21:0] max_burst,

  // template store, through the frame builder
  output logic        tpl_valid,
  input  logic        tpl_ready,
  output logic        tpl_write,
  output logic [7:0]  tpl_index,
  output logic [63:0] tpl_wdata,
  input  logic        tpl_rvalid,
  input  logic [63:0] tpl_rdata,

  // counter events
  input  logic        ev_merged,
  input  logic        ev_dropped,
  input  logic        ev_error,
  input  logic        ev_rejected,
  input  logic        ev_xfer_sent,
  input  logic        ev_rsp_sent,
  input  logic        ev_cut,
  input  logic        ev_stale,
  input  logic        ev_discarded,

  // memory test registers
  output logic        mbist_write,
  output logic        mbist_write_start,
  output logic [9:0]  mbist_write_select,
  input  logic        mbist_busy,
  input  logic [9:0]  mbist_select,
  input  logic [31:0] mbist_status,
  input  logic [31:0] mbist_failure,
  input  logic [15:0] mbist_cycles,
  output logic [1:0]  mbist_fail_word,
  input  logic [31:0] mbist_fail_bits
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [31:0] BLOCK_ID           = 32'h5841_4531;
  localparam logic [21:0] MAX_BURST_RESET    = 22'h01_0000;
  localparam logic [9:0]  WORD_ID            = 10'h000;
  localparam logic [9:0]  WORD_STATUS        = 10'h001;
  localparam logic [9:0]  WORD_MAX_BURST     = 10'h002;
  localparam logic [9:0]  WORD_REVISION      = 10'h003;
  localparam logic [7:0]  BASE_RELEASE       = 8'h13;
  localparam logic [7:0]  METAL_REVISION     = 8'h00;
  localparam logic [9:0]  WORD_COUNTER_BASE  = 10'h008;
  localparam int          COUNTERS           = TAG_CHECK ? 8 : 7;
  localparam logic [9:0]  WORD_MBIST_CONTROL = 10'h010;
  localparam logic [9:0]  WORD_MBIST_STATUS  = 10'h011;
  localparam logic [9:0]  WORD_MBIST_FAIL    = 10'h012;
  localparam logic [9:0]  WORD_MBIST_CYCLES  = 10'h013;
  localparam logic [7:0]  WORDS_FAIL_BITS    = 8'h05;

  // Offsets are decoded on whole words, so HADDR[1:0] is ignored.
  logic [9:0] word;
  logic       template_access;
  logic       upper_half;

  assign word            = req_addr[11:2];
  assign template_access = req_addr[11];
  assign upper_half      = req_addr[2];

  // --------------------------------------------------------------------------
  // REVISION
  // --------------------------------------------------------------------------

  logic [7:0] revision;

  xae_revision #(
    .WIDTH (8),
    .VALUE (METAL_REVISION)
  ) u_revision (
    .value (revision)
  );

  // --------------------------------------------------------------------------
  // MAX_BURST
  // --------------------------------------------------------------------------

  logic register_write;

  assign register_write = req_valid & req_write & ~template_access;

  always_ff @(posedge clk) begin
    if (rst) begin
      max_burst <= MAX_BURST_RESET;
    end else if (register_write && word == WORD_MAX_BURST && req_wdata[21:0] != 22'd0) begin
      max_burst <= req_wdata[21:0];
    end
  end

  // --------------------------------------------------------------------------
  // MBIST_CONTROL
  // --------------------------------------------------------------------------

  // The controller keeps SELECT and ignores the write while the test runs.
  assign mbist_write        = MBIST & register_write & (word == WORD_MBIST_CONTROL);
  assign mbist_write_start  = req_wdata[31];
  assign mbist_write_select = req_wdata[9:0];

  // MBIST_FAIL_BITS0 to 3 are read as 32-bit slices from the collars.
  assign mbist_fail_word = req_addr[3:2];

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  // counter i sits at offset 0x020 + 4i
  logic [7:0]  counter_event;
  logic [7:0]  counter_also;
  logic [31:0] counter [COUNTERS];

  // DESC_DROPPED also counts the descriptors that the memory test discards
  assign counter_also = {6'd0, ev_discarded, 1'b0};

  assign counter_event = {ev_stale, ev_rejected, ev_cut, ev_rsp_sent, ev_xfer_sent,
                          ev_error, ev_dropped, ev_merged};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic clear;

    assign clear = register_write && word == WORD_COUNTER_BASE + 10'(i);

    // a clear in the same cycle as an event wins
    always_ff @(posedge clk) begin
      if (rst || clear) begin
        counter[i] <= 32'd0;
      end else if (counter_event[i] || counter_also[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  logic [31:0] register_rdata;

  always_comb begin
    register_rdata = 32'd0;
    case (word)
      WORD_ID:            register_rdata = BLOCK_ID;
      WORD_STATUS:        register_rdata = {31'd0, contexts_ready};
      WORD_MAX_BURST:     register_rdata = {10'd0, max_burst};
      WORD_REVISION:      register_rdata = REVISION_READ ? {16'd0, BASE_RELEASE, revision} : 32'd0;
      WORD_MBIST_CONTROL: register_rdata = MBIST ? {22'd0, mbist_select} : 32'd0;
      WORD_MBIST_STATUS:  register_rdata = MBIST ? mbist_status : 32'd0;
      WORD_MBIST_FAIL:    register_rdata = MBIST ? mbist_failure : 32'd0;
      WORD_MBIST_CYCLES:  register_rdata = MBIST ? {16'd0, mbist_cycles} : 32'd0;
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (word == WORD_COUNTER_BASE + 10'(i)) begin
            register_rdata = counter[i];
          end
        end
        if (MBIST && word[9:2] == WORDS_FAIL_BITS) begin
          register_rdata = mbist_fail_bits;
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Template access
  // --------------------------------------------------------------------------

  // A lower-half write only fills the staging register. An upper-half write
  // and every read go through the frame builder's template port, which can
  // hold tpl_ready low while it builds a frame. While the memory test owns
  // the store, a write is dropped, staging included, and a read is
  // answered at once with 0.
  logic [31:0] staging;
  logic        template_open;
  logic        template_staged;
  logic        template_port;
  logic        tpl_taken;
  logic        read_pending;
  logic        read_upper;

  assign template_open   = req_valid & template_access & ~mbist_busy;
  assign template_staged = template_open & req_write & ~upper_half;
  assign template_port   = template_open & (upper_half | ~req_write);
  assign tpl_taken       = tpl_valid & tpl_ready;

  always_ff @(posedge clk) begin
    if (template_staged) begin
      staging <= req_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tpl_valid <= 1'b0;
    end else if (template_port) begin
      tpl_valid <= 1'b1;
    end else if (tpl_ready) begin
      tpl_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (template_port) begin
      tpl_write <= req_write;
      tpl_index <= req_addr[10:3];
      tpl_wdata <= {req_wdata, staging};
      read_upper <= upper_half;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else if (tpl_taken && !tpl_write) begin
      read_pending <= 1'b1;
    end else if (tpl_rvalid) begin
      read_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  logic template_read_done;

  assign template_read_done = read_pending & tpl_rvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= (req_valid & ~template_port) | (tpl_taken & tpl_write) | template_read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (template_read_done) begin
      rsp_rdata <= read_upper ? tpl_rdata[63:32] : tpl_rdata[31:0];
    end else if (req_valid) begin
      rsp_rdata <= template_access ? 32'd0 : register_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Request checks
  // --------------------------------------------------------------------------

  // The bridge sends one request at a time. The port reset also stops the
  // check, because rst is unknown until the reset synchronizer has filled.
  assert property (@(posedge clk) disable iff (rst || !griffin_xae.core_rst_n)
    !req_valid || (!tpl_valid && !read_pending));

endmodule
