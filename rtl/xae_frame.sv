// ============================================================================
// xae_frame.sv   Frame builder: ready queue to transmit beats
// ============================================================================

module xae_frame #(
  parameter bit TAG_CHECK = 1'b1,
  parameter bit MBIST     = 1'b1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // ready queue pop
  input  logic         rq_valid,
  output logic         rq_ready,
  input  logic [27:0]  rq_entry,

  // context read
  output logic         ctx_req_valid,
  input  logic         ctx_req_ready,
  output logic [10:0]  ctx_req_xid,
  input  logic         ctx_rsp_valid,
  input  logic [127:0] ctx_rsp_data,

  // template store access from the registers
  input  logic         tpl_valid,
  output logic         tpl_ready,
  input  logic         tpl_write,
  input  logic [7:0]   tpl_index,
  input  logic [63:0]  tpl_wdata,
  output logic         tpl_rvalid,
  output logic [63:0]  tpl_rdata,

  // beats to the transmit crossing
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic         out_sof,
  output logic         out_eof,
  output logic         out_half,
  output logic         out_port,
  output logic [10:0]  out_xid,
  output logic [1:0]   out_kind,
  output logic [2:0]   out_tag,

  // entry dropped for a replaced context
  output logic         ev_stale,

  // memory test
  output logic         idle,
  output logic         frame_pushed,
  input  logic         mbist_clear,
  input  logic         mbist_op_valid,
  input  logic [3:0]   mbist_op_memory,
  input  logic         mbist_op_write,
  input  logic [7:0]   mbist_op_row,
  input  logic         mbist_op_value,
  input  logic         mbist_op_background,
  output logic         mbist_fail,
  input  logic         mbist_show,
  input  logic [3:0]   mbist_show_memory,
  input  logic [1:0]   mbist_show_word,
  output logic [31:0]  mbist_fail_bits
);

  localparam logic [1:0] KIND_XFER = 2'd0;
  localparam logic [1:0] KIND_RSP  = 2'd1;
  localparam logic [1:0] KIND_ERSP = 2'd2;

  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_ENTRY = 2'd1;
  localparam logic [1:0] SLOT_WAIT  = 2'd2;
  localparam logic [1:0] SLOT_FULL  = 2'd3;

  // ==========================================================================
  // Frame slots
  // ==========================================================================

  // Three slots let the context read run a whole frame ahead of the template
  // run and of emission. Each slot is popped, then has its context read, and
  // is freed once its last payload beat has been loaded for output.
  logic [1:0]  slot_state        [3];
  logic [10:0] slot_xid          [3];
  logic [1:0]  slot_kind         [3];
  logic [5:0]  slot_rport        [3];
  logic        slot_port         [3];
  logic [15:0] slot_ox_id        [3];
  logic [21:0] slot_count        [3];
  logic [21:0] slot_burst        [3];
  logic [15:0] slot_command_id   [3];
  logic [7:0]  slot_status       [3];
  logic        slot_error        [3];
  logic        slot_offset_error [3];
  logic        slot_residual     [3];
  logic        slot_nvme         [3];
  logic        slot_stale        [3];
  logic [2:0]  slot_tag          [3];

  logic [1:0]  pop_slot;
  logic [1:0]  ctx_slot;
  logic [1:0]  run_slot;
  logic [1:0]  emit_slot;

  logic        pop;
  logic        ctx_accept;
  logic        free_slot;
  logic        skip_slot;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  // --------------------------------------------------------------------------
  // Ready queue pop and context read
  // --------------------------------------------------------------------------

  assign rq_ready      = ~rst & (slot_state[pop_slot] == SLOT_EMPTY);
  assign pop           = rq_valid & rq_ready;

  assign ctx_req_valid = ~rst & (slot_state[ctx_slot] == SLOT_ENTRY);
  assign ctx_req_xid   = slot_xid[ctx_slot];
  assign ctx_accept    = ctx_req_valid & ctx_req_ready;

  for (genvar i = 0; i < 3; i++) begin : g_slot
    logic entry_clk;
    logic context_clk;

    xae_clock_gate u_entry_gate (
      .clk_in      (clk),
      .enable      (pop & (pop_slot == i)),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    xae_clock_gate u_context_gate (
      .clk_in      (clk),
      .enable      (ctx_rsp_valid & (ctx_slot == i)),
      .test_enable (scan_en),
      .clk_out     (context_clk)
    );

    logic [10:0] xid;
    logic        response;
    logic [5:0]  rport;
    logic        port;
    logic [2:0]  tag;
    logic        context_rsp;
    logic        context_ersp;
    logic [1:0]  kind;
    logic [15:0] ox_id;
    logic [21:0] count;
    logic [21:0] burst;
    logic [15:0] command_id;
    logic [7:0]  status;
    logic        error;
    logic        offset_error;
    logic        residual;
    logic        nvme;
    logic        stale;
    logic [5:0]  context_rport;
    logic        context_port;

    always_ff @(posedge entry_clk) begin
      xid      <= rq_entry[10:0];
      response <= rq_entry[12:11] != KIND_XFER;
      rport    <= rq_entry[18:13];
      port     <= rq_entry[19];
      tag      <= rq_entry[22:20];
    end

    // A response entry sends the response of the context it reads, so its
    // frame kind is set here from the context's nvme bit.
    assign context_rsp  = response & ~ctx_rsp_data[111];
    assign context_ersp = response & ctx_rsp_data[111];

    // Only the fields that the frame kind sends are kept. count is
    // bytes_received, or residual for the FCP_RSP. The ERSP keeps
    // {status_high, sq_head} in burst and status_dnr in residual, and error
    // is kept for the FCP_RSP alone. Port and remote port come from the
    // same context as the rest, so that a tag that has wrapped can give no
    // mixed frame, and a response is dropped unless its context has one
    // queued.
    always_ff @(posedge context_clk) begin
      kind          <= context_ersp ? KIND_ERSP : (context_rsp ? KIND_RSP : KIND_XFER);
      ox_id         <= ctx_rsp_data[103:88];
      count         <= context_rsp ? ctx_rsp_data[87:66] : ctx_rsp_data[21:0];
      burst         <= context_ersp ? {ctx_rsp_data[43:38], ctx_rsp_data[81:66]} : ctx_rsp_data[65:44];
      command_id    <= ctx_rsp_data[37:22];
      status        <= ctx_rsp_data[123:116];
      error         <= context_rsp & ctx_rsp_data[115];
      offset_error  <= ctx_rsp_data[22];
      residual      <= context_ersp ? ctx_rsp_data[82] : (ctx_rsp_data[87:66] != 22'd0);
      nvme          <= ctx_rsp_data[111];
      stale         <= TAG_CHECK && ((ctx_rsp_data[127:125] != tag) || (response && !ctx_rsp_data[124]));
      context_rport <= ctx_rsp_data[109:104];
      context_port  <= ctx_rsp_data[110];
    end

    assign slot_xid[i]          = xid;
    assign slot_kind[i]         = kind;
    assign slot_rport[i]        = TAG_CHECK ? context_rport : rport;
    assign slot_port[i]         = TAG_CHECK ? context_port : port;
    assign slot_ox_id[i]        = ox_id;
    assign slot_count[i]        = count;
    assign slot_burst[i]        = burst;
    assign slot_command_id[i]   = command_id;
    assign slot_status[i]       = status;
    assign slot_error[i]        = error;
    assign slot_offset_error[i] = offset_error;
    assign slot_residual[i]     = residual;
    assign slot_nvme[i]         = nvme;
    assign slot_tag[i]          = TAG_CHECK ? tag : 3'd0;

    // With the check off, a slot that starts FULL out of reset is never stale
    if (TAG_CHECK) begin : g_stale
      assign slot_stale[i] = stale;
    end
    else begin : g_not_stale
      assign slot_stale[i] = 1'b0;
    end

    always_ff @(posedge clk) begin
      if (rst)
        slot_state[i] <= SLOT_EMPTY;
      else if (pop & (pop_slot == i))
        slot_state[i] <= SLOT_ENTRY;
      else if (ctx_accept & (ctx_slot == i))
        slot_state[i] <= SLOT_WAIT;
      else if (ctx_rsp_valid & (ctx_slot == i))
        slot_state[i] <= SLOT_FULL;
      else if ((free_slot | skip_slot) & (emit_slot == i))
        slot_state[i] <= SLOT_EMPTY;
    end
  end

  // At most one context read is outstanding, so the response always belongs
  // to the slot that ctx_slot points at.
  always_ff @(posedge clk) begin
    if (rst) begin
      pop_slot <= '0;
      ctx_slot <= '0;
    end else begin
      if (pop)
        pop_slot <= next_slot(pop_slot);
      if (ctx_rsp_valid)
        ctx_slot <= next_slot(ctx_slot);
    end
  end

  logic ctx_waiting;

  assign ctx_waiting = (slot_state[ctx_slot] == SLOT_WAIT);

  // The port reset also stops the checks, because rst is unknown until
  // the reset synchronizer has filled.
  assert property (@(posedge clk) disable iff (rst || !griffin_xae.core_rst_n)
    !ctx_rsp_valid || ctx_waiting);

  assert property (@(posedge clk) disable iff (rst || !griffin_xae.core_rst_n)
    !pop || (rq_entry[12:11] != 2'd3));

  // ==========================================================================
  // Template run and register access
  // ==========================================================================

  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;
  logic        test_ce;
  logic        test_we;
  logic [7:0]  test_addr;
  logic        test_select;
  logic [63:0] test_word;

  logic [1:0]  run_step;
  logic        run_wanted;
  logic        run_start;
  logic        ahb_take;
  logic        ahb_last;
  logic        template_free;
  logic        have_t0;
  logic [1:0]  word_index;
  logic [1:0]  read_word;

  logic [55:0] template_t0;
  logic [63:0] template_w;
  logic [31:0] template_t2;

  logic        load_beat0;
  logic        load_beat2;
  logic        load_crc;

  // A run reads T0, W and T2 on three consecutive cycles. Register requests
  // are taken only between runs, and after one has been taken a waiting run
  // goes first, so neither side can starve the other.
  assign run_wanted = template_free & (slot_state[run_slot] == SLOT_FULL) & ~slot_stale[run_slot];
  assign tpl_ready  = ~rst & (run_step == 2'd0) & ~(run_wanted & ahb_last);
  assign ahb_take   = tpl_valid & tpl_ready;
  assign run_start  = run_wanted & (run_step == 2'd0) & ~ahb_take;

  always_comb begin
    case (run_step)
      2'd1:    word_index = slot_nvme[run_slot] ? 2'd3 : 2'd1;
      2'd2:    word_index = 2'd2;
      default: word_index = 2'd0;
    endcase
  end

  xae_mbist_collar #(
    .WORDS   (256),
    .WIDTH   (64),
    .MEMORY  (4'd8),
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
    .sram_rdata    (sram_rdata),
    .fail          (mbist_fail),
    .show          (mbist_show),
    .show_memory   (mbist_show_memory),
    .show_word     (mbist_show_word),
    .fail_bits     (mbist_fail_bits)
  );

  // The builder is idle and the registers pass no template access while
  // the memory test owns the store, so the collar takes the port through
  // one select.
  assign sram_ce    = ahb_take | run_start | (run_step != 2'd0) | test_ce;
  assign sram_we    = (ahb_take & tpl_write) | test_we;
  assign sram_addr  = test_ce ? test_addr : (ahb_take ? tpl_index : {slot_rport[run_slot], word_index});
  assign sram_wdata = test_select ? test_word : tpl_wdata;

  xae_sram_256x64 u_template (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  test_alone: assert property (@(posedge clk) disable iff (rst || !griffin_xae.core_rst_n)
    !test_ce || !(ahb_take || run_start || run_step != 2'd0));

  assign tpl_rdata = sram_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_step   <= '0;
      run_slot   <= '0;
      read_word  <= '0;
      tpl_rvalid <= 1'b0;
      ahb_last   <= 1'b0;
    end else begin
      tpl_rvalid <= ahb_take & ~tpl_write;
      if (ahb_take)
        ahb_last <= 1'b1;
      else if (run_start)
        ahb_last <= 1'b0;
      if (run_start)
        run_step <= 2'd1;
      else if (run_step == 2'd1)
        run_step <= 2'd2;
      else if (run_step == 2'd2) begin
        run_step <= 2'd0;
        run_slot <= next_slot(run_slot);
      end
      if (skip_slot)
        run_slot <= next_slot(run_slot);
      if (run_start)
        read_word <= 2'd1;
      else if (run_step == 2'd0)
        read_word <= 2'd0;
      else
        read_word <= run_step + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Template words
  // --------------------------------------------------------------------------

  // The registers of a frame are refilled once its beat 2 is loaded. Beat 0
  // of the next frame waits for T0, and W and T2 then arrive one cycle
  // ahead of beats 1 and 2.
  logic t0_clk;
  logic w_clk;
  logic t2_clk;

  xae_clock_gate u_t0_gate (
    .clk_in      (clk),
    .enable      (read_word == 2'd1),
    .test_enable (scan_en),
    .clk_out     (t0_clk)
  );

  xae_clock_gate u_w_gate (
    .clk_in      (clk),
    .enable      (read_word == 2'd2),
    .test_enable (scan_en),
    .clk_out     (w_clk)
  );

  xae_clock_gate u_t2_gate (
    .clk_in      (clk),
    .enable      (read_word == 2'd3),
    .test_enable (scan_en),
    .clk_out     (t2_clk)
  );

  always_ff @(posedge t0_clk) begin
    template_t0 <= sram_rdata[55:0];
  end

  always_ff @(posedge w_clk) begin
    template_w <= sram_rdata;
  end

  always_ff @(posedge t2_clk) begin
    template_t2 <= sram_rdata[31:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      template_free <= 1'b1;
      have_t0       <= 1'b0;
    end else begin
      if (run_start)
        template_free <= 1'b0;
      else if (load_beat2)
        template_free <= 1'b1;
      if (read_word == 2'd1)
        have_t0 <= 1'b1;
      else if (load_beat0)
        have_t0 <= 1'b0;
    end
  end

  // ==========================================================================
  // Beat emission
  // ==========================================================================

  logic [2:0]  beat;
  logic [2:0]  next_beat;
  logic [2:0]  frame_last;
  logic [2:0]  last_payload;
  logic        register_free;
  logic        in_payload;
  logic        at_last_payload;
  logic        start_ok;
  logic [1:0]  frame_kind;
  logic [63:0] beat_data;

  logic [31:0] crc;
  logic [31:0] crc_beat;
  logic [31:0] crc_padded;
  logic [31:0] crc_field;
  logic [31:0] crc_padded_field;

  assign frame_kind = slot_kind[emit_slot];

  // The last payload beat is registered with beat 0, so that the slot's
  // error flag stays off the beat count compare.
  always_comb begin
    case (frame_kind)
      KIND_XFER: frame_last = 3'd3;
      KIND_RSP:  frame_last = slot_error[emit_slot] ? 3'd6 : 3'd5;
      default:   frame_last = 3'd6;
    endcase
  end

  assign register_free   = ~out_valid | out_ready;
  assign in_payload      = out_valid & ~out_eof;
  assign at_last_payload = in_payload & (beat == last_payload);
  assign start_ok        = (slot_state[emit_slot] == SLOT_FULL) & ~slot_stale[emit_slot] & have_t0;
  assign next_beat       = in_payload ? beat + 3'd1 : 3'd0;

  assign load_beat0 = register_free & ~in_payload & start_ok;
  assign load_beat2 = register_free & in_payload & (beat == 3'd1);
  assign load_crc   = register_free & at_last_payload;

  // The CRC beat needs no slot field, so the slot is freed as its last
  // payload beat is loaded.
  assign free_slot  = register_free & in_payload & (next_beat == last_payload);

  // Stale entry drop
  // A slot whose context has been replaced since its entry was queued gives
  // no frame. It is dropped once both the template run and the emission have
  // reached it, so that neither can run ahead onto a slot still in use.
  assign skip_slot  = (slot_state[emit_slot] == SLOT_FULL) & slot_stale[emit_slot]
                    & (run_slot == emit_slot);

  if (TAG_CHECK) begin : g_stale_event
    always_ff @(posedge clk) begin
      if (rst)
        ev_stale <= 1'b0;
      else
        ev_stale <= skip_slot;
    end
  end
  else begin : g_no_stale_event
    assign ev_stale = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Header and payload words
  // --------------------------------------------------------------------------

  logic [15:0] ox_id;
  logic [21:0] count;
  logic [21:0] burst;
  logic [15:0] command_id;
  logic [7:0]  status;
  logic        error;
  logic [7:0]  flags;
  logic [7:0]  rsp_code;
  logic [15:0] sq_head;
  logic [15:0] status_word;

  assign ox_id       = slot_ox_id[emit_slot];
  assign count       = slot_count[emit_slot];
  assign burst       = slot_burst[emit_slot];
  assign command_id  = slot_command_id[emit_slot];
  assign status      = slot_status[emit_slot];
  assign error       = slot_error[emit_slot];
  assign flags       = {4'b0, slot_residual[emit_slot], 2'b0, error};
  assign rsp_code    = slot_offset_error[emit_slot] ? 8'h03 : 8'h01;
  assign sq_head     = burst[15:0];
  assign status_word = {slot_residual[emit_slot], burst[21:16], status, 1'b0};

  always_comb begin
    beat_data = '0;
    case (next_beat)
      3'd0: beat_data = {(frame_kind == KIND_XFER) ? 8'h05 : 8'h07, template_t0};
      3'd1: beat_data = template_w;
      3'd2: beat_data = {ox_id, 5'b0, slot_xid[emit_slot], template_t2};
      3'd3: begin
        if (frame_kind == KIND_XFER)
          beat_data = {10'b0, count, 10'b0, burst};
        else if (frame_kind == KIND_ERSP)
          beat_data = {32'h8, 32'h0};
      end
      3'd4: begin
        if (frame_kind == KIND_RSP)
          beat_data = {16'h0, flags, status, 10'b0, count};
        else
          beat_data = {10'b0, count, 32'h0};
      end
      3'd5: begin
        if (error)
          beat_data = {32'h0, 32'd8};
      end
      3'd6: begin
        if (frame_kind == KIND_ERSP)
          beat_data = {sq_head[7:0], sq_head[15:8], 16'h0, command_id[7:0], command_id[15:8],
                       status_word[7:0], status_word[15:8]};
        else
          beat_data = {24'h0, rsp_code, 32'h0};
      end
      default: beat_data = '0;
    endcase
  end

  // --------------------------------------------------------------------------
  // CRC
  // --------------------------------------------------------------------------

  // crc covers every beat taken so far in the frame. The CRC beat is formed
  // from it and the last payload beat as that beat is taken, so the CRC
  // needs no cycle of its own.
  xae_crc32 u_crc (
    .crc_in         (crc),
    .data           (out_data),
    .crc_out        (crc_beat),
    .crc_out_padded (crc_padded)
  );

  // Inverted, least significant byte first
  assign crc_field        = ~{crc_beat[7:0], crc_beat[15:8], crc_beat[23:16], crc_beat[31:24]};
  assign crc_padded_field = ~{crc_padded[7:0], crc_padded[15:8], crc_padded[23:16], crc_padded[31:24]};

  always_ff @(posedge clk) begin
    if (rst)
      crc <= '1;
    else if (load_crc)
      crc <= '1;
    else if (out_valid & out_ready & ~out_eof)
      crc <= crc_beat;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_eof   <= 1'b0;
      emit_slot <= '0;
    end else if (register_free) begin
      if (at_last_payload) begin
        out_valid <= 1'b1;
        out_sof   <= 1'b0;
        out_eof   <= 1'b1;
        out_half  <= (out_kind != KIND_XFER);
        out_data  <= (out_kind == KIND_XFER) ? {32'h0, crc_padded_field} : {crc_field, 32'h0};
      end else if (in_payload | start_ok) begin
        out_valid <= 1'b1;
        out_sof   <= ~in_payload;
        out_eof   <= 1'b0;
        out_half  <= 1'b0;
        out_port  <= slot_port[emit_slot];
        out_data  <= beat_data;
        beat      <= next_beat;
        if (~in_payload) begin
          out_xid      <= slot_xid[emit_slot];
          out_kind     <= frame_kind;
          out_tag      <= slot_tag[emit_slot];
          last_payload <= frame_last;
        end
        if (free_slot)
          emit_slot <= next_slot(emit_slot);
      end else begin
        out_valid <= 1'b0;
      end
    end
    if (!rst && skip_slot)
      emit_slot <= next_slot(emit_slot);
  end

  // --------------------------------------------------------------------------
  // Idle for the memory test
  // --------------------------------------------------------------------------

  // With every slot empty no context read is outstanding and every
  // template run has been emitted.
  assign idle = (slot_state[0] == SLOT_EMPTY) & (slot_state[1] == SLOT_EMPTY)
              & (slot_state[2] == SLOT_EMPTY) & (run_step == 2'd0) & ~out_valid;

  assign frame_pushed = out_valid & out_ready & out_sof;

endmodule
