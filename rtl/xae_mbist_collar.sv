// ============================================================================
// xae_mbist_collar.sv   Memory test collar beside one SRAM
// ============================================================================

module xae_mbist_collar #(
  parameter int         WORDS   = 256,
  parameter int         WIDTH   = 128,
  parameter logic [3:0] MEMORY  = 4'd0,
  parameter bit         PRELOAD = 1'b0,
  parameter bit         ENABLE  = 1'b1
) (
  input  logic                     clk,
  input  logic                     rst,

  // next operation from the controller
  input  logic                     clear,
  input  logic                     op_valid,
  input  logic [3:0]               op_memory,
  input  logic                     op_write,
  input  logic [$clog2(WORDS)-1:0] op_row,
  input  logic                     op_value,
  input  logic                     op_background,

  // macro inputs
  output logic                     sram_ce,
  output logic                     sram_we,
  output logic [$clog2(WORDS)-1:0] sram_addr,
  output logic                     write_select,
  output logic [WIDTH-1:0]         write_word,

  // macro read data
  input  logic [WIDTH-1:0]         sram_rdata,

  // results
  output logic                     fail,
  input  logic                     show,
  input  logic [3:0]               show_memory,
  input  logic [1:0]               show_word,
  output logic [31:0]              fail_bits
);

  // A word of the pattern has only two bit values, one for its even bits
  // and one for its odd bits, so the collar keeps just those two.
  function automatic logic [WIDTH-1:0] expand(input logic [1:0] pair);
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i++)
      word[i] = pair[i % 2];
    return word;
  endfunction

  logic             here;
  logic [1:0]       next_pair;
  logic [1:0]       access_pair;
  logic             access_read;
  logic             data_read;
  logic [1:0]       data_pair;
  logic             check;
  logic [1:0]       check_pair;
  logic [WIDTH-1:0] read_word;
  logic [WIDTH-1:0] difference;
  logic             mismatch;
  logic [127:0]     difference_wide;

  if (ENABLE) begin : g_test

    // ------------------------------------------------------------------------
    // Operation and pattern
    // ------------------------------------------------------------------------

    // Bit i of the checkerboard is (i mod 2) XOR row bit 0. Data value 1 is
    // the complement of the background.
    assign here         = op_valid & (op_memory == MEMORY);
    assign next_pair[0] = op_value ^ (op_background & op_row[0]);
    assign next_pair[1] = op_value ^ (op_background & ~op_row[0]);

    always_ff @(posedge clk) begin
      if (rst) begin
        sram_ce     <= 1'b0;
        sram_we     <= 1'b0;
        access_read <= 1'b0;
      end
      else begin
        sram_ce     <= here;
        sram_we     <= here & op_write;
        access_read <= here & ~op_write;
      end
      if (here) begin
        sram_addr   <= op_row;
        access_pair <= next_pair;
      end
    end

    // The banks hold the write word in their write-back register, which
    // takes it a cycle ahead, in step with the operation registers here.
    if (PRELOAD) begin : g_preload
      assign write_select = here;
      assign write_word   = expand(next_pair);
    end
    else begin : g_direct
      assign write_select = sram_ce;
      assign write_word   = expand(access_pair);
    end

    // ------------------------------------------------------------------------
    // Read data and compare
    // ------------------------------------------------------------------------

    // Read data leaves the macro in the cycle after the read, is registered
    // here, and is compared in the cycle after that. The first mismatch
    // freezes the read word and its expected pair.
    assign difference = read_word ^ expand(check_pair);
    assign mismatch   = check & (difference != '0);

    always_ff @(posedge clk) begin
      if (rst) begin
        data_read <= 1'b0;
        check     <= 1'b0;
        fail      <= 1'b0;
      end
      else begin
        data_read <= access_read;
        check     <= data_read & ~fail & ~mismatch;
        fail      <= ~clear & (fail | mismatch);
      end
      data_pair <= access_pair;
      if (data_read && !fail && !mismatch) begin
        read_word  <= sram_rdata;
        check_pair <= data_pair;
      end
    end

    // ------------------------------------------------------------------------
    // Failing bits
    // ------------------------------------------------------------------------

    // Only the memory of the recorded failure drives its slice, so the
    // slices of all ten collars can be ORed.
    assign difference_wide = 128'(difference);
    assign fail_bits       = (show && show_memory == MEMORY) ? difference_wide[32 * show_word +: 32] : 32'd0;

  end
  else begin : g_idle

    assign sram_ce      = 1'b0;
    assign sram_we      = 1'b0;
    assign sram_addr    = '0;
    assign write_select = 1'b0;
    assign write_word   = '0;
    assign fail         = 1'b0;
    assign fail_bits    = 32'd0;

  end

endmodule
