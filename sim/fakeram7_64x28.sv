// ============================================================================
// fakeram7_64x28.sv   Simulation model of the 64 x 28 SRAM macro
// ============================================================================

`include "sim/xae_sram_fault_pkg.sv"

module fakeram7_64x28 (
  output reg [27:0] rd_out,
  input      [5:0]  addr_in,
  input             we_in,
  input      [27:0] wd_in,
  input             clk,
  input             ce_in
);

  import xae_sram_fault_pkg::*;

  localparam int WORDS = 64;
  localparam int BITS  = 28;

  reg [27:0] mem [0:WORDS-1];

  int memory     = MEMORY_READY_QUEUE;
  int epoch_seen = 0;

  integer row;

  // --------------------------------------------------------------------------
  // Faulty words
  // --------------------------------------------------------------------------

  function automatic logic [127:0] widened(int target);
    logic [127:0] word;
    word = '0;
    word[BITS-1:0] = mem[target];
    return word;
  endfunction

  function automatic logic [27:0] read_word(int address);
    logic [127:0] word;
    int           first;
    int           second;
    first  = reached(memory, address, 0);
    second = reached(memory, address, 1);
    if (first < 0)
      return '0;
    word = sense(memory, first, widened(first));
    if (second >= 0)
      word = word & sense(memory, second, widened(second));
    return word[BITS-1:0];
  endfunction

  task automatic write_row(int target, logic [27:0] data);
    logic [127:0] old_word;
    logic [127:0] new_word;
    logic [127:0] wide_data;
    int           victim;
    int           column;
    int           action;
    wide_data           = '0;
    wide_data[BITS-1:0] = data;
    old_word            = widened(target);
    new_word            = store(memory, target, old_word, wide_data);
    mem[target]         = new_word[BITS-1:0];
    for (int slot = 0; slot < armed; slot++) begin
      action = disturb(slot, memory, target, old_word, new_word);
      victim = fault_other_row[slot];
      column = fault_column[slot];
      if (action >= 0 && victim >= 0 && victim < WORDS && column < BITS)
        mem[victim][column] = (action == 2) ? ~mem[victim][column] : action[0];
    end
  endtask

  task automatic write_word(int address, logic [27:0] data);
    int first;
    int second;
    first  = reached(memory, address, 0);
    second = reached(memory, address, 1);
    if (first >= 0)
      write_row(first, data);
    if (second >= 0)
      write_row(second, data);
  endtask

  // cells set when their fault is armed
  task automatic arm();
    int value;
    for (int slot = 0; slot < armed; slot++) begin
      value = preset(slot);
      if (fault_memory[slot] == memory && value >= 0 && fault_row[slot] < WORDS &&
          fault_column[slot] < BITS)
        mem[fault_row[slot]][fault_column[slot]] = value[0];
    end
  endtask

  // --------------------------------------------------------------------------
  // Port
  // --------------------------------------------------------------------------

  // A write replaces the word, and the read port returns the old word in
  // the same cycle. An unknown write enable or address corrupts every word,
  // and read data is unknown after a cycle without ce_in.
  always @(posedge clk) begin
    if (epoch_seen != epoch) begin
      epoch_seen = epoch;
      arm();
    end
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (row = 0; row < WORDS; row = row + 1)
          mem[row] = 'x;
        rd_out <= 'x;
      end
      else if (armed == 0) begin
        rd_out <= mem[addr_in];
        if (we_in)
          mem[addr_in] = wd_in;
      end
      else begin
        rd_out <= read_word(addr_in);
        if (we_in)
          write_word(addr_in, wd_in);
      end
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
