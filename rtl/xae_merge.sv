// ============================================================================
// xae_merge.sv   Context merge pipeline, stages D0 to D5
// ============================================================================

module xae_merge #(
  parameter bit TAG_CHECK = 1'b1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [21:0]      max_burst,

  // D0 take
  input  logic             take_desc,
  input  logic             take_cmd,
  input  logic [95:0]      in_data,
  input  logic [127:0]     cmd_data,

  // D1 to D4 contents
  output logic [4:1]       stage_valid,
  output logic [4:1][10:0] stage_xid,

  // D2 context sources
  input  logic             d2_hit,
  input  logic [127:0]     d2_table_ctx,
  input  logic [127:0]     d2_bank_ctx,

  // D4 table write
  output logic             d4_valid,
  output logic [127:0]     d4_ctx,
  output logic             d4_changed,

  // D5 queue and completion push
  output logic             d5_valid,
  output logic             d5_cmd,
  output logic             d5_push,
  output logic             d5_reject,
  output logic [3:0]       d5_opcode,
  output logic [27:0]      d5_entry,

  // counter events
  output logic             ev_merged,
  output logic             ev_dropped,
  output logic             ev_error,
  output logic             ev_rejected
);

  // --------------------------------------------------------------------------
  // Formats
  // --------------------------------------------------------------------------

  localparam logic [3:0] OP_OPEN        = 4'd1;
  localparam logic [3:0] OP_POST_STATUS = 4'd2;
  localparam logic [3:0] OP_REQUEUE     = 4'd3;

  localparam logic [1:0] KIND_XFER_RDY  = 2'd0;
  localparam logic [1:0] KIND_FCP_RSP   = 2'd1;
  localparam logic [1:0] KIND_ERSP      = 2'd2;

  // POST_STATUS of an FC-NVMe exchange writes {status_high, command_id} over
  // completion_high and offset_error, and {status_dnr, sq_head} over
  // residual, which no later merge changes.
  typedef struct packed {
    logic [2:0]  tag;
    logic        rsp_queued;
    logic [7:0]  status;
    logic        error;
    logic        status_posted;
    logic        open;
    logic        write;
    logic        nvme;
    logic        port;
    logic [5:0]  rport;
    logic [15:0] ox_id;
    logic [21:0] residual;
    logic [21:0] burst_remaining;
    logic [20:0] completion_high;
    logic        offset_error;
    logic [21:0] bytes_received;
  } context_t;

  // A descriptor keeps kind in code[1:0]. A command keeps its opcode in
  // code, packs rport, nvme, write, status, frame and status_upper into
  // offset[23:0], and carries length, or command_id and sq_head, in length.
  typedef struct packed {
    logic        cmd;
    logic [10:0] xid;
    logic [3:0]  code;
    logic        port;
    logic [15:0] ox_id;
    logic [31:0] length;
    logic [31:0] offset;
  } operation_t;

  // --------------------------------------------------------------------------
  // D0: register the taken descriptor or command
  // --------------------------------------------------------------------------

  operation_t desc_op;
  operation_t cmd_op;

  assign desc_op.cmd    = 1'b0;
  assign desc_op.xid    = in_data[10:0];
  assign desc_op.code   = {2'b00, in_data[12:11]};
  assign desc_op.port   = in_data[13];
  assign desc_op.ox_id  = in_data[79:64];
  assign desc_op.length = {16'd0, in_data[31:16]};
  assign desc_op.offset = in_data[63:32];

  assign cmd_op.cmd     = 1'b1;
  assign cmd_op.xid     = cmd_data[14:4];
  assign cmd_op.code    = cmd_data[3:0];
  assign cmd_op.port    = cmd_data[15];
  assign cmd_op.ox_id   = cmd_data[31:16];
  assign cmd_op.length  = cmd_data[95:64];
  assign cmd_op.offset  = {8'd0, cmd_data[54:48], cmd_data[96], cmd_data[47:40], cmd_data[39], cmd_data[38],
                           cmd_data[37:32]};

  logic        s1_valid;
  operation_t  s1_op;

  always_ff @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= take_desc | take_cmd;
    s1_op <= take_cmd ? cmd_op : desc_op;
  end

  // --------------------------------------------------------------------------
  // D1: table lookup and bank read (in the table and crossbar)
  // --------------------------------------------------------------------------

  logic        s2_valid;
  operation_t  s2_op;

  always_ff @(posedge clk) begin
    if (rst)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
    s2_op <= s1_op;
  end

  // --------------------------------------------------------------------------
  // D2: context select and forwarding
  // --------------------------------------------------------------------------

  logic        s3_valid;
  operation_t  s3_op;
  context_t    s3_ctx;
  logic        s3_loop;
  logic [22:0] s3_burst_limit;
  logic        s3_offset_high;

  logic        s4_valid;
  logic        s4_cmd;
  logic [10:0] s4_xid;
  logic [3:0]  s4_code;
  context_t    s4_ctx;

  logic        d2_from_d3;
  logic        d2_from_d4;
  context_t    d2_ctx;

  // The op in D3 produces its result only at the end of this cycle, so a
  // match on it is registered and served by the D3 loop next cycle.
  assign d2_from_d3 = s3_valid & (s3_op.xid == s2_op.xid);
  assign d2_from_d4 = s4_valid & (s4_xid == s2_op.xid);

  always_comb begin
    if (d2_from_d4)
      d2_ctx = s4_ctx;
    else if (d2_hit)
      d2_ctx = d2_table_ctx;
    else
      d2_ctx = d2_bank_ctx;
  end

  always_ff @(posedge clk) begin
    if (rst)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
    s3_op          <= s2_op;
    s3_ctx         <= d2_ctx;
    s3_loop        <= d2_from_d3;
    s3_burst_limit <= {1'b0, max_burst} + {7'd0, s2_op.length[15:0]};
    s3_offset_high <= s2_op.offset[31:22] != 10'd0;
  end

  // --------------------------------------------------------------------------
  // D3: merge
  // --------------------------------------------------------------------------

  // The checks that steer the merge are computed on both candidate inputs
  // and selected afterwards, so the loop select drives only the data path.
  typedef struct packed {
    logic open;
    logic nvme;
    logic status_posted;
    logic completion_held;
    logic rsp_queued;
    logic drop;
    logic fits;
    logic burst_end;
    logic transfer_end;
    logic residual_short;
    logic burst_zero;
    logic offset_error;
  } checks_t;

  function automatic checks_t check_context(context_t c, operation_t op, logic offset_high,
                                            logic [22:0] burst_limit);
    checks_t     k;
    logic [21:0] len;
    logic        offset_ok;
    len               = {6'd0, op.length[15:0]};
    offset_ok         = ~offset_high & (op.offset[21:0] == c.bytes_received);
    k.open            = c.open;
    k.nvme            = c.nvme;
    k.status_posted   = c.status_posted;
    k.completion_held = c.nvme & c.status_posted;
    k.rsp_queued      = c.rsp_queued;
    k.drop            = op.code[1] | ~c.open | ~c.write | c.rsp_queued
                      | (op.ox_id != c.ox_id) | (op.port != c.port);
    k.fits            = offset_ok & (len <= c.burst_remaining);
    k.burst_end       = c.burst_remaining == len;
    k.transfer_end    = c.residual == len;
    k.residual_short  = {1'b0, c.residual} < burst_limit;
    k.burst_zero      = c.burst_remaining == 22'd0;
    k.offset_error    = ~offset_ok & ~c.nvme & ~c.error;
    return k;
  endfunction

  context_t    base;
  context_t    result;
  checks_t     check;
  checks_t     check_loop;
  checks_t     check_d2;
  logic [21:0] length;
  logic [21:0] burst_left;
  logic [21:0] residual_left;
  logic [21:0] next_burst;
  logic [21:0] open_length;
  logic [21:0] open_burst;
  logic        open_write;
  logic [6:0]  post_status_upper;
  logic [15:0] post_command_id;
  logic [15:0] post_sq_head;
  logic        changed;
  logic        push;
  logic        push_rsp;
  logic        reject;
  logic        merged;
  logic        dropped;
  logic        errored;

  // D3 loop: the op just merged feeds the next op of the same exchange
  assign base       = s3_loop ? s4_ctx : s3_ctx;
  assign check_loop = check_context(s4_ctx, s3_op, s3_offset_high, s3_burst_limit);
  assign check_d2   = check_context(s3_ctx, s3_op, s3_offset_high, s3_burst_limit);
  assign check      = s3_loop ? check_loop : check_d2;

  assign length        = {6'd0, s3_op.length[15:0]};
  assign burst_left    = base.burst_remaining - length;
  assign residual_left = base.residual - length;
  assign next_burst    = check.residual_short ? residual_left : max_burst;

  // command fields
  assign open_length = s3_op.length[21:0];
  assign open_write  = s3_op.offset[7];
  assign open_burst  = (open_length < max_burst) ? open_length : max_burst;

  assign post_status_upper = s3_op.offset[23:17];
  assign post_command_id   = s3_op.length[15:0];
  assign post_sq_head      = s3_op.length[31:16];

  always_comb begin
    result   = base;
    changed  = 1'b0;
    push     = 1'b0;
    push_rsp = 1'b0;
    reject   = 1'b0;
    merged   = 1'b0;
    dropped  = 1'b0;
    errored  = 1'b0;

    if (!s3_op.cmd) begin
      if (check.drop) begin
        dropped = 1'b1;
      end
      else if (check.fits) begin
        merged                 = 1'b1;
        changed                = 1'b1;
        result.bytes_received  = base.bytes_received + length;
        result.burst_remaining = burst_left;
        if (!check.completion_held)
          result.residual = residual_left;
        if (s3_op.code[0] && !check.burst_end)
          result.error = 1'b1;
        if (check.burst_end) begin
          if (check.status_posted) begin
            push              = 1'b1;
            push_rsp          = 1'b1;
            result.rsp_queued = 1'b1;
          end
          else if (!check.transfer_end) begin
            push                   = 1'b1;
            result.burst_remaining = next_burst;
          end
        end
      end
      else begin
        errored      = 1'b1;
        changed      = 1'b1;
        result.error = 1'b1;
        if (check.offset_error)
          result.offset_error = 1'b1;
      end
    end
    else begin
      case (s3_op.code)
        OP_OPEN: begin
          if (s3_op.length[31:22] != 10'd0) begin
            reject = 1'b1;
          end
          else begin
            changed                = 1'b1;
            push                   = open_write & (open_length != 22'd0);
            result                 = '0;
            result.tag             = TAG_CHECK ? base.tag + 3'd1 : 3'd0;
            result.open            = 1'b1;
            result.ox_id           = s3_op.ox_id;
            result.rport           = s3_op.offset[5:0];
            result.port            = s3_op.port;
            result.nvme            = s3_op.offset[6];
            result.write           = open_write;
            result.residual        = open_length;
            result.burst_remaining = push ? open_burst : 22'd0;
            // An FC-NVMe read merges no data, so its bytes_received holds
            // the read's transferred length, which the ERSP reports.
            if (s3_op.offset[6] && !open_write)
              result.bytes_received = open_length;
          end
        end
        OP_POST_STATUS: begin
          if (!check.open || check.status_posted) begin
            reject = 1'b1;
          end
          else begin
            changed              = 1'b1;
            push                 = check.burst_zero;
            push_rsp             = 1'b1;
            result.status        = s3_op.offset[15:8];
            result.status_posted = 1'b1;
            result.rsp_queued    = check.burst_zero;
            if (check.nvme) begin
              {result.completion_high, result.offset_error} = {post_status_upper[5:0], post_command_id};
              result.residual                               = {5'd0, post_status_upper[6], post_sq_head};
            end
          end
        end
        OP_REQUEUE: begin
          if (s3_op.offset[16]) begin
            reject   = ~check.rsp_queued;
            push_rsp = 1'b1;
          end
          else begin
            reject = ~check.open | check.rsp_queued | check.burst_zero;
          end
          push = ~reject;
        end
        default: begin
          reject = 1'b1;
        end
      endcase
    end
  end

  logic        s4_changed;
  logic        s4_push;
  logic        s4_push_rsp;
  logic        s4_reject;
  logic        s4_merged;
  logic        s4_dropped;
  logic        s4_errored;

  always_ff @(posedge clk) begin
    if (rst)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
    s4_cmd      <= s3_op.cmd;
    s4_xid      <= s3_op.xid;
    s4_code     <= s3_op.code;
    s4_ctx      <= result;
    s4_changed  <= changed;
    s4_push     <= push;
    s4_push_rsp <= push_rsp;
    s4_reject   <= reject;
    s4_merged   <= merged;
    s4_dropped  <= dropped;
    s4_errored  <= errored;
  end

  // --------------------------------------------------------------------------
  // D4: table write and ready-queue entry
  // --------------------------------------------------------------------------

  assign d4_valid   = s4_valid;
  assign d4_ctx     = s4_ctx;
  assign d4_changed = s4_changed;

  logic [1:0] entry_kind;

  always_comb begin
    if (!s4_push_rsp)
      entry_kind = KIND_XFER_RDY;
    else if (s4_ctx.nvme)
      entry_kind = KIND_ERSP;
    else
      entry_kind = KIND_FCP_RSP;
  end

  logic        s5_valid;
  logic        s5_cmd;
  logic        s5_push;
  logic        s5_reject;
  logic [3:0]  s5_opcode;
  logic [27:0] s5_entry;
  logic        s5_merged;
  logic        s5_dropped;
  logic        s5_errored;

  always_ff @(posedge clk) begin
    if (rst)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;
    s5_cmd     <= s4_cmd;
    s5_push    <= s4_push;
    s5_reject  <= s4_reject;
    s5_opcode  <= s4_code;
    s5_entry   <= {5'd0, TAG_CHECK ? s4_ctx.tag : 3'd0, s4_ctx.port, s4_ctx.rport, entry_kind, s4_xid};
    s5_merged  <= s4_merged;
    s5_dropped <= s4_dropped;
    s5_errored <= s4_errored;
  end

  // --------------------------------------------------------------------------
  // D5: queue push, reject completion and counter events
  // --------------------------------------------------------------------------

  assign d5_valid    = s5_valid;
  assign d5_cmd      = s5_cmd;
  assign d5_push     = s5_valid & s5_push;
  assign d5_reject   = s5_valid & s5_reject;
  assign d5_opcode   = s5_opcode;
  assign d5_entry    = s5_entry;

  assign ev_merged   = s5_valid & s5_merged;
  assign ev_dropped  = s5_valid & s5_dropped;
  assign ev_error    = s5_valid & s5_errored;
  assign ev_rejected = s5_valid & s5_reject;

  // --------------------------------------------------------------------------
  // Stage contents
  // --------------------------------------------------------------------------

  assign stage_valid = {s4_valid, s3_valid, s2_valid, s1_valid};
  assign stage_xid   = {s4_xid, s3_op.xid, s2_op.xid, s1_op.xid};

endmodule
