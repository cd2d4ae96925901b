// ============================================================================
// xae_sched.sv   Admission, command port, completions and ready queue
// ============================================================================

module xae_sched #(
  parameter bit TAG_CHECK = 1'b1,
  parameter bit MBIST     = 1'b1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         contexts_ready,
  input  logic         table_room,

  // descriptor and command take at D0
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  output logic         take_desc,
  output logic         take_cmd,

  // D5 push
  input  logic         d5_valid,
  input  logic         d5_cmd,
  input  logic         d5_push,
  input  logic         d5_reject,
  input  logic [3:0]   d5_opcode,
  input  logic [27:0]  d5_entry,

  // ready queue head
  output logic         rq_valid,
  input  logic         rq_ready,
  output logic [27:0]  rq_entry,

  // frame done events
  input  logic         done_valid,
  output logic         done_ready,
  input  logic [10:0]  done_xid,
  input  logic [1:0]   done_kind,
  input  logic         done_port,
  input  logic         done_cut,
  input  logic [2:0]   done_tag,

  // completion channel
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [31:0]  cpl_data,

  // counter events
  output logic         ev_xfer_sent,
  output logic         ev_rsp_sent,
  output logic         ev_cut,
  output logic         ev_discarded,

  // memory test
  input  logic         mbist_busy,
  output logic         idle,
  input  logic         mbist_clear,
  input  logic         mbist_op_valid,
  input  logic [3:0]   mbist_op_memory,
  input  logic         mbist_op_write,
  input  logic [5:0]   mbist_op_row,
  input  logic         mbist_op_value,
  input  logic         mbist_op_background,
  output logic         mbist_fail,
  input  logic         mbist_show,
  input  logic [3:0]   mbist_show_memory,
  input  logic [1:0]   mbist_show_word,
  output logic [31:0]  mbist_fail_bits
);

  localparam int QUEUE_ROWS = 64;
  localparam int CPL_DEPTH  = 8;

  // --------------------------------------------------------------------------
  // D0 admission and take
  // --------------------------------------------------------------------------

  // Every op in D1 to D5 holds a place in the SRAM part of the ready queue
  // and every command a completion slot, so neither can overflow. Commands
  // leave one slot free for done events.
  logic [2:0] ops_in_flight;
  logic [2:0] cmds_in_flight;
  logic [6:0] queue_count;
  logic [3:0] cpl_count;
  logic       queue_room;
  logic       cmd_room;
  logic       admit;
  logic       prefer_cmd;
  logic       take_ready;
  logic       discard_ready;

  assign queue_room = (queue_count + 7'(ops_in_flight)) < 7'(QUEUE_ROWS);
  assign cmd_room   = (cpl_count + 4'(cmds_in_flight)) <= 4'(CPL_DEPTH - 2);
  assign admit      = contexts_ready & table_room & queue_room;

  // Descriptor and command take turns when both wait. The command's turn
  // is set only while a command waits, so in_ready never depends on the
  // cmd_valid port in the same cycle.
  assign cmd_ready  = admit & cmd_room & (prefer_cmd | ~in_valid);
  assign take_cmd   = cmd_valid & cmd_ready;
  assign take_ready = admit & ~(prefer_cmd & cmd_room);
  assign take_desc  = in_valid & take_ready;

  // From the start of a memory test until it is done, descriptors are
  // taken from the crossing FIFO and dropped, because the restore clears
  // the contexts that they were sent for. They are taken only while D1 to
  // D5 are empty, so the drop event never meets a D5 drop in one cycle.
  assign discard_ready = mbist_busy & (ops_in_flight == 3'd0);
  assign in_ready      = take_ready | discard_ready;
  assign ev_discarded  = in_valid & discard_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_cmd     <= 1'b0;
      ops_in_flight  <= '0;
      cmds_in_flight <= '0;
    end
    else begin
      prefer_cmd     <= cmd_valid & ~take_cmd & (take_desc | prefer_cmd);
      ops_in_flight  <= ops_in_flight + 3'(take_desc | take_cmd) - 3'(d5_valid);
      cmds_in_flight <= cmds_in_flight + 3'(take_cmd) - 3'(d5_valid & d5_cmd);
    end
  end

  // --------------------------------------------------------------------------
  // Ready queue: SRAM part and two-entry head
  // --------------------------------------------------------------------------

  // D5 pushes own the SRAM port, and the head refills from it in the other
  // cycles. A push goes straight to the head while the SRAM part is empty
  // and no refill read is in flight.
  logic [5:0]  write_row;
  logic [5:0]  read_row;
  logic        refill_pending;
  logic [1:0]  head_count;
  logic [27:0] head [2];
  logic        bypass;
  logic        sram_write;
  logic        refill;
  logic        head_in;
  logic [27:0] head_in_entry;
  logic        head_pop;
  logic [27:0] queue_rdata;
  logic        test_ce;
  logic        test_we;
  logic [5:0]  test_addr;
  logic        test_select;
  logic [27:0] test_word;
  logic        queue_ce;
  logic        queue_we;
  logic [5:0]  queue_addr;
  logic [27:0] queue_wdata;

  assign bypass     = d5_push & (queue_count == 7'd0) & ~refill_pending & (head_count != 2'd2);
  assign sram_write = d5_push & ~bypass;
  assign refill     = ~sram_write & (queue_count != 7'd0)
                    & ((head_count + 2'(refill_pending)) < 2'd2);

  xae_mbist_collar #(
    .WORDS   (64),
    .WIDTH   (28),
    .MEMORY  (4'd9),
    .PRELOAD (1'b0),
    .ENABLE  (MBIST)
  ) u_mbist_collar (
    .clk           (clk),
    .rst           (rst),
    .clear         (mbist_clear),
    .op_valid      (mbist_op_valid),
    .op_memory     (mbist_op_memory),
    .op_write      (mbist_op_write),
    .op_row        (mbist_op_row),
    .op_value      (mbist_op_value),
    .op_background (mbist_op_background),
    .sram_ce       (test_ce),
    .sram_we       (test_we),
    .sram_addr     (test_addr),
    .write_select  (test_select),
    .write_word    (test_word),
    .sram_rdata    (queue_rdata),
    .fail          (mbist_fail),
    .show          (mbist_show),
    .show_memory   (mbist_show_memory),
    .show_word     (mbist_show_word),
    .fail_bits     (mbist_fail_bits)
  );

  // The queue is empty while the test owns the SRAM, so the collar's
  // registers take the port through one select.
  assign queue_ce    = sram_write | refill | test_ce;
  assign queue_we    = sram_write | test_we;
  assign queue_addr  = test_ce ? test_addr : (sram_write ? write_row : read_row);
  assign queue_wdata = test_select ? test_word : d5_entry;

  xae_sram_64x28 u_ready_queue (
    .clk   (clk),
    .ce    (queue_ce),
    .we    (queue_we),
    .addr  (queue_addr),
    .wdata (queue_wdata),
    .rdata (queue_rdata)
  );

  assign head_in       = bypass | refill_pending;
  assign head_in_entry = bypass ? d5_entry : queue_rdata;
  assign head_pop      = rq_valid & rq_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_row      <= '0;
      read_row       <= '0;
      queue_count    <= '0;
      refill_pending <= 1'b0;
      head_count     <= '0;
    end
    else begin
      if (sram_write)
        write_row <= write_row + 6'd1;
      if (refill)
        read_row <= read_row + 6'd1;
      queue_count    <= queue_count + 7'(sram_write) - 7'(refill);
      refill_pending <= refill;
      head_count     <= head_count + 2'(head_in) - 2'(head_pop);
    end
    if (head_pop)
      head[0] <= head[1];
    if (head_in && head_count - 2'(head_pop) == 2'd0)
      head[0] <= head_in_entry;
    if (head_in && head_count - 2'(head_pop) == 2'd1)
      head[1] <= head_in_entry;
  end

  assign rq_valid = head_count != 2'd0;
  assign rq_entry = head[0];

  // --------------------------------------------------------------------------
  // Completion FIFO
  // --------------------------------------------------------------------------

  // A sent FCP_XFER_RDY needs no record. Rejects from D5 use the slot that
  // the command reserved at D0, and take the write port before done events.
  logic [CPL_DEPTH-1:0][18:0] cpl_fifo;
  logic [2:0]  cpl_write_slot;
  logic [2:0]  cpl_read_slot;
  logic        done_take;
  logic        done_record;
  logic        cpl_write;
  logic [18:0] cpl_record;
  logic        cpl_pop;

  assign done_ready  = ((cpl_count + 4'(cmds_in_flight)) < 4'(CPL_DEPTH)) & ~d5_reject;
  assign done_take   = done_valid & done_ready;
  assign done_record = (done_kind != 2'd0) | done_cut;
  assign cpl_write   = d5_reject | (done_take & done_record);
  assign cpl_record  = d5_reject ? {1'b0, d5_opcode, 1'b0, 2'd3, d5_entry[10:0]}
                                 : {done_port, 4'd0, done_cut, done_kind, done_xid};
  assign cpl_pop     = cpl_valid & cpl_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_write_slot <= '0;
      cpl_read_slot  <= '0;
      cpl_count      <= '0;
    end
    else begin
      if (cpl_write)
        cpl_write_slot <= cpl_write_slot + 3'd1;
      if (cpl_pop)
        cpl_read_slot <= cpl_read_slot + 3'd1;
      cpl_count <= cpl_count + 4'(cpl_write) - 4'(cpl_pop);
    end
    if (cpl_write)
      cpl_fifo[cpl_write_slot] <= cpl_record;
  end

  // Frame records carry the tag of their entry, rejects none
  logic [2:0] cpl_tag;

  if (TAG_CHECK) begin : g_cpl_tag
    logic [CPL_DEPTH-1:0][2:0] tag_fifo;

    always_ff @(posedge clk) begin
      if (cpl_write)
        tag_fifo[cpl_write_slot] <= d5_reject ? 3'd0 : done_tag;
    end

    assign cpl_tag = tag_fifo[cpl_read_slot];
  end
  else begin : g_no_cpl_tag
    assign cpl_tag = 3'd0;
  end

  assign cpl_valid = cpl_count != 4'd0;
  assign cpl_data  = {10'd0, cpl_tag, cpl_fifo[cpl_read_slot]};

  // --------------------------------------------------------------------------
  // Idle for the memory test
  // --------------------------------------------------------------------------

  // No op in D1 to D5, the queue and its head empty, and every completion
  // taken by the command processor.
  assign idle = (ops_in_flight == 3'd0) & (queue_count == 7'd0) & (head_count == 2'd0)
              & ~refill_pending & (cpl_count == 4'd0);

  // --------------------------------------------------------------------------
  // Frame counter events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_xfer_sent <= 1'b0;
      ev_rsp_sent  <= 1'b0;
      ev_cut       <= 1'b0;
    end
    else begin
      ev_xfer_sent <= done_take & ~done_cut & (done_kind == 2'd0);
      ev_rsp_sent  <= done_take & ~done_cut & (done_kind != 2'd0);
      ev_cut       <= done_take & done_cut;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The port reset also stops the checks, because rst is unknown until
  // the reset synchronizer has filled.
  queue_no_overflow: assert property (@(posedge clk) disable iff (rst || !griffin_xae.core_rst_n)
    !sram_write || queue_count < 7'(QUEUE_ROWS));

  head_no_overflow: assert property (@(posedge clk) disable iff (rst || !griffin_xae.core_rst_n)
    !(head_count == 2'd2 && head_in && !head_pop));

  cpl_no_overflow: assert property (@(posedge clk) disable iff (rst || !griffin_xae.core_rst_n)
    !cpl_write || cpl_count < 4'(CPL_DEPTH) || cpl_pop);

  one_take: assert property (@(posedge clk) disable iff (rst || !griffin_xae.core_rst_n)
    !(take_desc && take_cmd));

  test_alone: assert property (@(posedge clk) disable iff (rst || !griffin_xae.core_rst_n)
    !test_ce || !(sram_write || refill));

  reject_is_command: assert property (@(posedge clk) disable iff (rst || !griffin_xae.core_rst_n)
    !d5_reject || d5_cmd);

  // A descriptor reaches the ready queue at most seven cycles after its pop
  // from the crossing FIFO. Ops leave D5 in order, so the one pushing there
  // is that recent when the takes of the last seven cycles cover every op
  // in flight.
  desc_latency: assert property (@(posedge clk) disable iff (rst || !griffin_xae.core_rst_n)
    !(d5_push && !d5_cmd)
    || $countones({$past(take_desc | take_cmd, 1), $past(take_desc | take_cmd, 2),
                   $past(take_desc | take_cmd, 3), $past(take_desc | take_cmd, 4),
                   $past(take_desc | take_cmd, 5), $past(take_desc | take_cmd, 6),
                   $past(take_desc | take_cmd, 7)}) >= ops_in_flight);

endmodule
