// ============================================================================
// xae_sram_fault_pkg.sv   Faults injected into the SRAM models
// ============================================================================

// The SRAM models include this file themselves, so that any compile of a
// model gets the package. The guard keeps it to one copy.
`ifndef XAE_SRAM_FAULT_PKG_SV
`define XAE_SRAM_FAULT_PKG_SV

package xae_sram_fault_pkg;

  // --------------------------------------------------------------------------
  // Fault kinds
  // --------------------------------------------------------------------------

  localparam int FAULT_STUCK         = 1;  // cell (row, column) holds value
  localparam int FAULT_NO_RISE       = 2;  // cell cannot go from 0 to 1
  localparam int FAULT_NO_FALL       = 3;  // cell cannot go from 1 to 0
  localparam int FAULT_ADDRESS_OTHER = 4;  // address row reaches other_row instead
  localparam int FAULT_ADDRESS_NONE  = 5;  // address row reaches no word
  localparam int FAULT_ADDRESS_BOTH  = 6;  // address row reaches row and other_row
  localparam int FAULT_WORDS_FORCE   = 7;  // idempotent coupling between words
  localparam int FAULT_WORDS_INVERT  = 8;  // inversion coupling between words
  localparam int FAULT_BITS_FORCE    = 9;  // idempotent coupling within a word

  // Memory numbers, as in SELECT and MEMORY_FAIL
  localparam int MEMORY_TEMPLATE    = 8;
  localparam int MEMORY_READY_QUEUE = 9;
  localparam int MEMORIES           = 10;

  // --------------------------------------------------------------------------
  // Armed faults, set by the testbench and read by every model
  // --------------------------------------------------------------------------

  // For the coupling faults the aggressor is (row, column), and rise gives
  // the transition that acts: 1 for 0 to 1, 0 for 1 to 0, 2 for either.
  // Between words the transition forces the victim (other_row, column) to
  // value or inverts it. Within a word the write that makes it leaves the
  // victim (row, other_column) at value instead of the written bit.
  localparam int SLOTS = 4;

  int fault_kind         [SLOTS];
  int fault_memory       [SLOTS];
  int fault_row          [SLOTS];
  int fault_column       [SLOTS];
  int fault_value        [SLOTS];
  int fault_other_row    [SLOTS];
  int fault_other_column [SLOTS];
  int fault_rise         [SLOTS];

  // Slots in use, and a count that moves with every change of them
  int armed = 0;
  int epoch = 0;

  function automatic void clear_faults();
    armed = 0;
    epoch++;
  endfunction

  function automatic void add_fault(int kind, int memory, int row, int column, int value = 0,
                                    int other_row = 0, int other_column = 0, int rise = 2);
    if (armed >= SLOTS)
      $error("xae_sram_fault_pkg: more than %0d faults armed", SLOTS);
    else begin
      fault_kind[armed]         = kind;
      fault_memory[armed]       = memory;
      fault_row[armed]          = row;
      fault_column[armed]       = column;
      fault_value[armed]        = value;
      fault_other_row[armed]    = other_row;
      fault_other_column[armed] = other_column;
      fault_rise[armed]         = rise;
      armed++;
      epoch++;
    end
  endfunction

  function automatic string edge_text(int rise);
    string text;
    text = "changing";
    if (rise == 0)
      text = "falling";
    else if (rise == 1)
      text = "rising";
    return text;
  endfunction

  // A transition of bit column from old_word to new_word that the slot's rise takes
  function automatic bit acts(int slot, logic [127:0] old_word, logic [127:0] new_word, int column);
    if (old_word[column] == new_word[column])
      return 1'b0;
    return fault_rise[slot] == 2 || new_word[column] == fault_rise[slot][0];
  endfunction

  function automatic string fault_text(int slot);
    string where;
    where = $sformatf("memory %0d row %0d", fault_memory[slot], fault_row[slot]);
    case (fault_kind[slot])
      FAULT_STUCK:
        return $sformatf("%s bit %0d stuck at %0d", where, fault_column[slot], fault_value[slot]);
      FAULT_NO_RISE:
        return $sformatf("%s bit %0d cannot rise", where, fault_column[slot]);
      FAULT_NO_FALL:
        return $sformatf("%s bit %0d cannot fall", where, fault_column[slot]);
      FAULT_ADDRESS_OTHER:
        return $sformatf("%s: its address reaches row %0d instead", where, fault_other_row[slot]);
      FAULT_ADDRESS_NONE:
        return $sformatf("%s: its address reaches no word", where);
      FAULT_ADDRESS_BOTH:
        return $sformatf("%s: its address also reaches row %0d", where, fault_other_row[slot]);
      FAULT_WORDS_FORCE:
        return $sformatf("%s bit %0d %s forces row %0d to %0d", where, fault_column[slot],
                         edge_text(fault_rise[slot]), fault_other_row[slot], fault_value[slot]);
      FAULT_WORDS_INVERT:
        return $sformatf("%s bit %0d %s inverts row %0d", where, fault_column[slot],
                         edge_text(fault_rise[slot]), fault_other_row[slot]);
      FAULT_BITS_FORCE:
        return $sformatf("%s: a write %s bit %0d leaves bit %0d at %0d", where,
                         edge_text(fault_rise[slot]), fault_column[slot], fault_other_column[slot],
                         fault_value[slot]);
      default:
        return $sformatf("%s: unknown fault kind %0d", where, fault_kind[slot]);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Memory number from a model's hierarchical name
  // --------------------------------------------------------------------------

  // A bank's name holds bank[B] in RTL and in flattened netlists alike
  function automatic int bank_of(string path);
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 4) == "bank[" && path[i + 6] == "]" && path[i + 5] >= "0" &&
          path[i + 5] <= "7")
        return path[i + 5] - "0";
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Behaviour of a faulty memory, on words of up to 128 bits
  // --------------------------------------------------------------------------

  // Row that an address reaches, the first (which 0) or a second (which 1),
  // or -1 for none
  function automatic int reached(int memory, int address, int which);
    int row;
    row = (which == 0) ? address : -1;
    for (int slot = 0; slot < armed; slot++)
      if (fault_memory[slot] == memory && fault_row[slot] == address)
        case (fault_kind[slot])
          FAULT_ADDRESS_OTHER: if (which == 0) row = fault_other_row[slot];
          FAULT_ADDRESS_NONE:  row = -1;
          FAULT_ADDRESS_BOTH:  if (which == 1) row = fault_other_row[slot];
          default: ;
        endcase
    return row;
  endfunction

  // Word that a row's cells give to a read
  function automatic logic [127:0] sense(int memory, int row, logic [127:0] word);
    for (int slot = 0; slot < armed; slot++)
      if (fault_memory[slot] == memory && fault_row[slot] == row && fault_kind[slot] == FAULT_STUCK)
        word[fault_column[slot]] = fault_value[slot][0];
    return word;
  endfunction

  // Word that a row's cells hold after a write of data over old_word
  function automatic logic [127:0] store(int memory, int row, logic [127:0] old_word,
                                         logic [127:0] data);
    logic [127:0] word;
    int           column;
    word = data;
    for (int slot = 0; slot < armed; slot++) begin
      if (fault_memory[slot] != memory || fault_row[slot] != row)
        continue;
      column = fault_column[slot];
      case (fault_kind[slot])
        FAULT_STUCK:
          word[column] = fault_value[slot][0];
        FAULT_NO_RISE:
          if (!old_word[column] && data[column])
            word[column] = 1'b0;
        FAULT_NO_FALL:
          if (old_word[column] && !data[column])
            word[column] = 1'b1;
        FAULT_BITS_FORCE:
          if (acts(slot, old_word, data, column))
            word[fault_other_column[slot]] = fault_value[slot][0];
        default: ;
      endcase
    end
    return word;
  endfunction

  // What a write to row does to the victim of a coupling between words,
  // (fault_other_row, fault_column): -1 nothing, 0 or 1 a forced value, 2
  // inversion
  function automatic int disturb(int slot, int memory, int row, logic [127:0] old_word,
                                 logic [127:0] new_word);
    if (slot >= armed || fault_memory[slot] != memory || fault_row[slot] != row ||
        !acts(slot, old_word, new_word, fault_column[slot]))
      return -1;
    case (fault_kind[slot])
      FAULT_WORDS_FORCE:  return fault_value[slot] & 1;
      FAULT_WORDS_INVERT: return 2;
      default:            return -1;
    endcase
  endfunction

  // State that the cell (fault_row, fault_column) takes when its fault is
  // armed: -1 for none. A cell that cannot fall starts at 0, so that it
  // rises once and the fault shows as a transition fault rather than a stuck
  // 1. An aggressor of a coupling fault starts at 0, so that the first write
  // of 0 does not disturb its victim from an unknown start.
  function automatic int preset(int slot);
    case (fault_kind[slot])
      FAULT_STUCK:        return fault_value[slot] & 1;
      FAULT_NO_FALL:      return 0;
      FAULT_NO_RISE:      return 1;
      FAULT_WORDS_FORCE:  return 0;
      FAULT_WORDS_INVERT: return 0;
      FAULT_BITS_FORCE:   return 0;
      default:            return -1;
    endcase
  endfunction

endpackage

`endif
