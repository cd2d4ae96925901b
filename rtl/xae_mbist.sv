// ============================================================================
// xae_mbist.sv   Memory test controller: March C- sequencer and results
// ============================================================================

module xae_mbist #(
  parameter bit ENABLE = 1'b1
) (
  input  logic        clk,
  input  logic        rst,

  // MBIST_CONTROL write
  input  logic        control_write,
  input  logic        control_start,
  input  logic [9:0]  control_select,

  // block state for the wait phase
  input  logic        sched_idle,
  input  logic        frame_idle,
  input  logic        frame_pushed,
  input  logic        done_taken,

  // hand-over to and from the functional logic
  output logic        busy,
  output logic        drain_stop,
  output logic        banks_held,
  output logic        restore,
  input  logic        restore_end,

  // next operation to the collars
  output logic        clear,
  output logic        op_valid,
  output logic [3:0]  op_memory,
  output logic        op_write,
  output logic [7:0]  op_row,
  output logic        op_value,
  output logic        op_background,

  // collar results and failing bits select
  input  logic [9:0]  memory_fail,
  output logic        show,
  output logic [3:0]  show_memory,

  // register values
  output logic [9:0]  select,
  output logic [31:0] status,
  output logic [31:0] failure,
  output logic [15:0] cycles
);

  localparam logic [9:0] SELECT_RESET = 10'h3FF;
  localparam logic [3:0] QUEUE_MEMORY = 4'd9;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // The run ends four cycles after the last operation has been sent: one
  // each for the collar's operation register, the macro, the read register
  // and the compare, whose fail bit is recorded in the fourth.
  localparam logic [1:0] FINISH_CYCLES = 2'd3;

  typedef enum logic [2:0] {
    TEST_IDLE,
    TEST_WAIT,
    TEST_ARM,
    TEST_RUN,
    TEST_FINISH,
    TEST_RESTORE
  } test_state_t;

  test_state_t state;
  logic        done;
  logic [3:0]  frames_out;
  logic        block_idle;
  logic        start;
  logic [1:0]  finish_count;

  logic [3:0]  memory;
  logic        background;
  logic [2:0]  element;
  logic [7:0]  row;
  logic        second;
  logic [7:0]  top_row;
  logic        down;
  logic        two_ops;
  logic        last_row;
  logic        last_op;
  logic [9:0]  later;
  logic        more;
  logic [3:0]  next_memory;
  logic [3:0]  first_memory;

  logic [3:0][15:0] trail;
  logic             fail_valid;
  logic [3:0]       fail_memory;
  logic [7:0]       fail_row;
  logic [2:0]       fail_element;
  logic             fail_background;
  logic [15:0]      run_cycles;

  // lowest memory number set in a mask
  function automatic logic [3:0] lowest(input logic [9:0] mask);
    logic [3:0] number;
    number = 4'd0;
    for (int m = 9; m >= 0; m--) begin
      if (mask[m])
        number = 4'(m);
    end
    return number;
  endfunction

  if (ENABLE) begin : g_test

    // ------------------------------------------------------------------------
    // MBIST_CONTROL
    // ------------------------------------------------------------------------

    // SELECT holds still while the test runs, so the sequencer reads it.
    assign start = control_write & ~busy & control_start & (control_select != 10'd0);

    always_ff @(posedge clk) begin
      if (rst)
        select <= SELECT_RESET;
      else if (control_write && !busy)
        select <= control_select;
    end

    // ------------------------------------------------------------------------
    // Wait phase
    // ------------------------------------------------------------------------

    // Frames that have entered the transmit FIFO and whose done event has
    // not come back. A cut frame also returns one.
    always_ff @(posedge clk) begin
      if (rst)
        frames_out <= 4'd0;
      else
        frames_out <= frames_out + 4'(frame_pushed) - 4'(done_taken);
    end

    assign block_idle = sched_idle & frame_idle & (frames_out == 4'd0);

    // ------------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------------

    // ARM gives the in-flight table's last write-back copy a cycle to land
    // in its bank register before the first pattern word is loaded there.
    always_ff @(posedge clk) begin
      if (rst) begin
        state        <= TEST_IDLE;
        busy         <= 1'b0;
        done         <= 1'b0;
        restore      <= 1'b0;
        finish_count <= 2'd0;
      end
      else begin
        restore <= (state == TEST_FINISH) && (finish_count == 2'd1);
        case (state)
          TEST_IDLE: begin
            if (start) begin
              state <= TEST_WAIT;
              busy  <= 1'b1;
              done  <= 1'b0;
            end
          end
          TEST_WAIT: begin
            if (block_idle)
              state <= TEST_ARM;
          end
          TEST_ARM: begin
            state <= TEST_RUN;
          end
          TEST_RUN: begin
            if (last_op) begin
              state        <= TEST_FINISH;
              finish_count <= FINISH_CYCLES;
            end
          end
          TEST_FINISH: begin
            finish_count <= finish_count - 2'd1;
            if (finish_count == 2'd0)
              state <= TEST_RESTORE;
          end
          default: begin
            if (restore_end) begin
              state <= TEST_IDLE;
              busy  <= 1'b0;
              done  <= 1'b1;
            end
          end
        endcase
      end
    end

    assign clear      = state == TEST_WAIT;
    assign drain_stop = (state == TEST_ARM) | (state == TEST_RUN) | (state == TEST_FINISH);
    assign banks_held = (state == TEST_RUN) | (state == TEST_FINISH);

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    // March C-, once with the solid and once with the checkerboard
    // background: M0 w0 up, M1 r0 w1 up, M2 r1 w0 up, M3 r0 w1 down,
    // M4 r1 w0 down, M5 r0 up. The registers below are the operation sent
    // this cycle.
    assign top_row  = (memory == QUEUE_MEMORY) ? 8'd63 : 8'd255;
    assign down     = (element == 3'd3) | (element == 3'd4);
    assign two_ops  = (element != 3'd0) & (element != LAST_ELEMENT);
    assign last_row = down ? (row == 8'd0) : (row == top_row);

    assign later        = select & ~((10'd2 << memory) - 10'd1);
    assign more         = later != 10'd0;
    assign next_memory  = lowest(later);
    assign first_memory = lowest(select);

    assign last_op = (state == TEST_RUN) & last_row & ~(two_ops & ~second)
                   & (element == LAST_ELEMENT) & background & ~more;

    always_ff @(posedge clk) begin
      if (state == TEST_WAIT) begin
        memory     <= first_memory;
        background <= 1'b0;
        element    <= 3'd0;
        row        <= 8'd0;
        second     <= 1'b0;
      end
      else if (state == TEST_RUN) begin
        if (two_ops && !second) begin
          second <= 1'b1;
        end
        else begin
          second <= 1'b0;
          if (!last_row) begin
            row <= down ? row - 8'd1 : row + 8'd1;
          end
          else if (element != LAST_ELEMENT) begin
            element <= element + 3'd1;
            row     <= (element == 3'd2 || element == 3'd3) ? top_row : 8'd0;
          end
          else if (!background) begin
            background <= 1'b1;
            element    <= 3'd0;
            row        <= 8'd0;
          end
          else begin
            memory     <= next_memory;
            background <= 1'b0;
            element    <= 3'd0;
            row        <= 8'd0;
          end
        end
      end
    end

    // Reads are r0 in M1, M3 and M5 and r1 in M2 and M4. Writes are the
    // complement, except the w0 of M0.
    assign op_valid      = state == TEST_RUN;
    assign op_memory     = memory;
    assign op_write      = (element == 3'd0) | second;
    assign op_row        = row;
    assign op_background = background;
    assign op_value      = op_write ? ((element == 3'd1) | (element == 3'd3))
                                    : ((element == 3'd2) | (element == 3'd4));

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    // A collar's fail bit rises four cycles after its read was sent, so the
    // operation is carried along four cycles to meet it.
    always_ff @(posedge clk) begin
      trail[0] <= {memory, row, element, background};
      trail[3:1] <= trail[2:0];
    end

    always_ff @(posedge clk) begin
      if (rst || start) begin
        fail_valid      <= 1'b0;
        fail_memory     <= 4'd0;
        fail_row        <= 8'd0;
        fail_element    <= 3'd0;
        fail_background <= 1'b0;
        run_cycles      <= 16'd0;
      end
      else if (banks_held) begin
        run_cycles <= run_cycles + 16'd1;
        if (!fail_valid && memory_fail != 10'd0) begin
          fail_valid <= 1'b1;
          {fail_memory, fail_row, fail_element, fail_background} <= trail[3];
        end
      end
    end

    // Results read 0 until the test has ended.
    assign show        = fail_valid & ~busy;
    assign show_memory = fail_memory;
    assign status      = busy ? 32'd1
                              : {6'd0, memory_fail, 13'd0, memory_fail != 10'd0, done, 1'b0};
    assign failure     = busy ? 32'd0
                              : {fail_valid, 3'd0, fail_memory, 5'd0, fail_element, 3'd0,
                                 fail_background, 4'd0, fail_row};
    assign cycles      = busy ? 16'd0 : run_cycles;

  end
  else begin : g_idle

    assign busy          = 1'b0;
    assign drain_stop    = 1'b0;
    assign banks_held    = 1'b0;
    assign restore       = 1'b0;
    assign clear         = 1'b0;
    assign op_valid      = 1'b0;
    assign op_memory     = 4'd0;
    assign op_write      = 1'b0;
    assign op_row        = 8'd0;
    assign op_value      = 1'b0;
    assign op_background = 1'b0;
    assign show          = 1'b0;
    assign show_memory   = 4'd0;
    assign select        = 10'd0;
    assign status        = 32'd0;
    assign failure       = 32'd0;
    assign cycles        = 16'd0;

  end

endmodule
