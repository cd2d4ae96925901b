// ============================================================================
// xae_ref_model.sv   Griffin-XAE reference model and scoreboard
// ============================================================================

`include "sim/xae_sram_fault_pkg.sv"

package xae_ref_pkg;

  import xae_sram_fault_pkg::*;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int          EXCHANGES       = 2048;
  localparam int unsigned COUNT_MASK      = 32'h003F_FFFF;
  localparam int unsigned LENGTH_MAX      = 4194303;
  localparam logic [31:0] ID_VALUE        = 32'h5841_4531;
  localparam logic [31:0] MAX_BURST_RESET = 32'h0001_0000;
  localparam logic [31:0] CRC_RESIDUE     = 32'h2144_DF1C;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h004;
  localparam logic [11:0] REG_MAX_BURST    = 12'h008;
  localparam logic [11:0] REG_REVISION     = 12'h00C;
  localparam logic [11:0] REG_DESC_MERGED  = 12'h020;
  localparam logic [11:0] REG_DESC_DROPPED = 12'h024;
  localparam logic [11:0] REG_DESC_ERRORS  = 12'h028;
  localparam logic [11:0] REG_XFER_SENT    = 12'h02C;
  localparam logic [11:0] REG_RSP_SENT     = 12'h030;
  localparam logic [11:0] REG_FRAMES_CUT   = 12'h034;
  localparam logic [11:0] REG_CMD_REJECTED = 12'h038;
  localparam logic [11:0] REG_STALE_DROPPED = 12'h03C;
  localparam logic [11:0] REG_MBIST_CONTROL = 12'h040;
  localparam logic [11:0] REG_MBIST_STATUS  = 12'h044;
  localparam logic [11:0] REG_MBIST_FAIL    = 12'h048;
  localparam logic [11:0] REG_MBIST_CYCLES  = 12'h04C;
  localparam logic [11:0] REG_MBIST_BITS    = 12'h050;
  localparam logic [11:0] REG_TEMPLATE     = 12'h800;

  // memory test
  localparam logic [9:0]  MBIST_ALL         = 10'h3FF;
  localparam logic [31:0] MBIST_START       = 32'h8000_0000;
  localparam int          MARCH_ELEMENTS    = 6;
  localparam int          MBIST_TAIL        = 4;
  localparam int          WALK_CYCLES       = 256;

  // counter index, in register order
  localparam int CNT_MERGED   = 0;
  localparam int CNT_DROPPED  = 1;
  localparam int CNT_ERRORS   = 2;
  localparam int CNT_XFER     = 3;
  localparam int CNT_RSP      = 4;
  localparam int CNT_CUT      = 5;
  localparam int CNT_REJECTED = 6;
  localparam int CNT_STALE    = 7;
  localparam int COUNTERS     = 8;

  // The context's 3-bit tag tells incarnations apart only while fewer than
  // this many OPENs of the exchange fall between an entry's push and its read.
  localparam int TAG_SPAN = 8;

  localparam int KIND_XFER   = 0;
  localparam int KIND_RSP    = 1;
  localparam int KIND_ERSP   = 2;
  localparam int KIND_REJECT = 3;

  localparam int OP_OPEN    = 1;
  localparam int OP_POST    = 2;
  localparam int OP_REQUEUE = 3;

  localparam int STREAM_DESC = 0;
  localparam int STREAM_CMD  = 1;
  localparam int STREAM_ANY  = 2;

  // descriptor outcome
  localparam int DESC_MERGED  = 0;
  localparam int DESC_DROPPED = 1;
  localparam int DESC_ERROR   = 2;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------

  typedef struct {
    int unsigned bytes_received;
    bit          offset_error;
    int unsigned burst_remaining;
    int unsigned residual;
    logic [15:0] ox_id;
    logic [5:0]  rport;
    bit          port;
    bit          nvme;
    bit          write;
    bit          open;
    bit          status_posted;
    bit          error;
    logic [7:0]  status;
    bit          rsp_queued;
    int          incarnation;
    logic [15:0] command_id;
    logic [5:0]  status_high;
    logic [15:0] sq_head;
    bit          status_dnr;
  } context_t;

  typedef struct {
    logic [63:0] data;
    bit          sof;
    bit          eof;
    bit          half;
    bit          abort;
    bit          port;
  } beat_t;

  typedef struct {
    int     xid;
    int     kind;
    int     stream;
    int     version;
    int     incarnation;
    longint order;
  } owed_frame_t;

  // --------------------------------------------------------------------------
  // Field packing
  // --------------------------------------------------------------------------

  function automatic logic [95:0] desc_word(int xid, int kind, bit port, int unsigned length,
                                            int unsigned offset, logic [15:0] ox_id);
    logic [95:0] word;
    word        = '0;
    word[10:0]  = xid[10:0];
    word[12:11] = kind[1:0];
    word[13]    = port;
    word[31:16] = length[15:0];
    word[63:32] = offset;
    word[79:64] = ox_id;
    return word;
  endfunction

  function automatic logic [127:0] command_word(int opcode, int xid);
    logic [127:0] word;
    word       = '0;
    word[3:0]  = opcode[3:0];
    word[14:4] = xid[10:0];
    return word;
  endfunction

  function automatic logic [127:0] open_word(int xid, bit port, logic [15:0] ox_id, int rport,
                                             bit nvme, bit write, int unsigned length);
    logic [127:0] word;
    word        = command_word(OP_OPEN, xid);
    word[15]    = port;
    word[31:16] = ox_id;
    word[37:32] = rport[5:0];
    word[38]    = nvme;
    word[39]    = write;
    word[95:64] = length;
    return word;
  endfunction

  function automatic logic [127:0] post_word(int xid, logic [7:0] status, logic [6:0] status_upper = '0,
                                             logic [15:0] command_id = '0, logic [15:0] sq_head = '0);
    logic [127:0] word;
    word        = command_word(OP_POST, xid);
    word[47:40] = status;
    word[54:48] = status_upper;
    word[79:64] = command_id;
    word[95:80] = sq_head;
    return word;
  endfunction

  function automatic logic [127:0] requeue_word(int xid, bit frame);
    logic [127:0] word;
    word     = command_word(OP_REQUEUE, xid);
    word[96] = frame;
    return word;
  endfunction

  function automatic logic [31:0] completion_word(int xid, int kind, bit cut, int opcode, bit port,
                                                 int tag = 0);
    logic [31:0] word;
    word        = '0;
    word[10:0]  = xid[10:0];
    word[12:11] = kind[1:0];
    word[13]    = cut;
    word[17:14] = opcode[3:0];
    word[18]    = port;
    word[21:19] = tag[2:0];
    return word;
  endfunction

  function automatic string completion_text(logic [31:0] word);
    return $sformatf("xid %0d kind %0d cut %0d opcode %0d port %0d tag %0d (0x%08h)",
                     word[10:0], word[12:11], word[13], word[17:14], word[18], word[21:19], word);
  endfunction

  function automatic int unsigned min_u(int unsigned a, int unsigned b);
    return (a < b) ? a : b;
  endfunction

  // --------------------------------------------------------------------------
  // CRC-32
  // --------------------------------------------------------------------------

  // Reflected CRC-32, one byte, register not inverted
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] value);
    crc = crc ^ {24'h0, value};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    return crc;
  endfunction

  // Register over the first byte_count bytes of a frame, tx_data[63:56] of beat 0 first
  function automatic logic [31:0] crc32_frame(beat_t beats[$], int byte_count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int k = 0; k < byte_count; k++)
      crc = crc32_byte(crc, beats[k / 8].data[63 - 8 * (k % 8) -: 8]);
    return crc;
  endfunction

  // CRC word as sent: inverted register, least significant byte first
  function automatic logic [31:0] crc_field(logic [31:0] crc);
    logic [31:0] value;
    value = ~crc;
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  // An FCP_RSP with error set carries FCP_RSP_INFO and has eight beats
  function automatic int frame_beats(int kind, bit error = 1'b0);
    case (kind)
      KIND_XFER: return 5;
      KIND_RSP:  return error ? 8 : 7;
      default:   return 8;
    endcase
  endfunction

  // header and payload bytes ahead of the CRC word
  function automatic int frame_crc_bytes(int beats);
    return (beats == 5) ? 36 : 8 * (beats - 1);
  endfunction

  // Kind of a whole frame from its length, R_CTL and first payload beat,
  // or -1. The ERSP's first payload word is its length of 8 words, where an
  // FCP_RSP has 0.
  function automatic int frame_kind_of(const ref beat_t seen[$]);
    if (seen.size() == 5 && seen[0].data[63:56] == 8'h05)
      return KIND_XFER;
    if (seen.size() == 7 && seen[0].data[63:56] == 8'h07)
      return KIND_RSP;
    if (seen.size() == 8 && seen[0].data[63:56] == 8'h07)
      return (seen[3].data == 64'h0000_0008_0000_0000) ? KIND_ERSP : KIND_RSP;
    return -1;
  endfunction

  function automatic bit is_response(int kind);
    return kind == KIND_RSP || kind == KIND_ERSP;
  endfunction

  // Transfer-ready entries give transfer-readies, response entries either response
  function automatic bit same_class(int entry_kind, int frame_kind);
    return (entry_kind == KIND_XFER) == (frame_kind == KIND_XFER);
  endfunction

  // NVMe completion status word, phase tag 0
  function automatic logic [15:0] nvme_status(context_t c);
    return {c.status_dnr, c.status_high, c.status, 1'b0};
  endfunction

  function automatic logic [15:0] low_first(logic [15:0] value);
    return {value[7:0], value[15:8]};
  endfunction

  // --------------------------------------------------------------------------
  // Frame builder
  // --------------------------------------------------------------------------

  function automatic void build_frame(int kind, int xid, context_t c, logic [63:0] t0,
                                      logic [63:0] t1, logic [63:0] t2, logic [63:0] t3,
                                      ref beat_t beats[$]);
    beat_t       beat;
    logic [7:0]  flags;
    logic [31:0] crc;
    int          count;

    beats.delete();
    count = frame_beats(kind, c.error);
    for (int i = 0; i < count; i++) begin
      beat.data  = '0;
      beat.sof   = (i == 0);
      beat.eof   = (i == count - 1);
      beat.half  = (i == count - 1) && (kind != KIND_XFER);
      beat.abort = 1'b0;
      beat.port  = c.port;
      beats.push_back(beat);
    end

    // header
    beats[0].data = {(kind == KIND_XFER) ? 8'h05 : 8'h07, t0[55:0]};
    beats[1].data = c.nvme ? t3 : t1;
    beats[2].data = {c.ox_id, 5'b0, xid[10:0], t2[31:0]};

    // payload
    flags = {4'b0, (c.residual != 0), 2'b0, c.error};
    case (kind)
      KIND_XFER: begin
        beats[3].data = {c.bytes_received, c.burst_remaining};
      end
      KIND_RSP: begin
        beats[4].data = {16'h0, flags, c.status, c.residual};
        if (c.error) begin
          beats[5].data = {32'h0, 32'd8};
          beats[6].data = {24'h0, c.offset_error ? 8'h03 : 8'h01, 32'h0};
        end
      end
      default: begin
        beats[3].data = {32'h8, 32'h0};
        beats[4].data = {c.bytes_received, 32'h0};
        beats[6].data = {low_first(c.sq_head), 16'h0, low_first(c.command_id), low_first(nvme_status(c))};
      end
    endcase

    // CRC
    crc = crc32_frame(beats, frame_crc_bytes(count));
    if (kind == KIND_XFER)
      beats[count - 1].data[31:0] = crc_field(crc);
    else
      beats[count - 1].data[63:32] = crc_field(crc);
  endfunction

  function automatic string beat_text(beat_t beat);
    return $sformatf("%016h sof %0d eof %0d half %0d abort %0d port %0d",
                     beat.data, beat.sof, beat.eof, beat.half, beat.abort, beat.port);
  endfunction

  function automatic string frame_diff(const ref beat_t seen[$], const ref beat_t owed[$]);
    string text;
    text = "";
    for (int i = 0; i < seen.size() || i < owed.size(); i++) begin
      if (i >= seen.size())
        text = {text, $sformatf("\n    beat %0d missing, owed %s", i, beat_text(owed[i]))};
      else if (i >= owed.size())
        text = {text, $sformatf("\n    beat %0d extra %s", i, beat_text(seen[i]))};
      else if (seen[i] != owed[i])
        text = {text, $sformatf("\n    beat %0d seen %s\n           owed %s", i,
                                beat_text(seen[i]), beat_text(owed[i]))};
    end
    return text;
  endfunction

  // --------------------------------------------------------------------------
  // Memory test
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [9:0]   memory_fail;
    logic [31:0]  fail;
    logic [127:0] fail_bits;
    logic [31:0]  cycles;
  } mbist_result_t;

  function automatic int memory_words(int memory);
    return (memory == MEMORY_READY_QUEUE) ? 64 : 256;
  endfunction

  function automatic int memory_bits(int memory);
    return (memory == MEMORY_READY_QUEUE) ? 28 : (memory == MEMORY_TEMPLATE) ? 64 : 128;
  endfunction

  function automatic logic [127:0] width_mask(int bits);
    logic [127:0] mask;
    mask = '0;
    for (int i = 0; i < bits; i++)
      mask[i] = 1'b1;
    return mask;
  endfunction

  // Data 0 is the background word, solid or checkerboard, and data 1 its complement
  function automatic logic [127:0] march_word(int background, bit data, int address, int bits);
    logic [127:0] word;
    word = '0;
    for (int i = 0; i < bits; i++)
      word[i] = (background == 1) ? (1'(i % 2) ^ 1'(address % 2)) : 1'b0;
    if (data)
      word = ~word;
    return word & width_mask(bits);
  endfunction

  function automatic logic [31:0] mbist_fail_word(int memory, int element, int background, int row);
    logic [31:0] word;
    word        = '0;
    word[7:0]   = row[7:0];
    word[12]    = background[0];
    word[18:16] = element[2:0];
    word[27:24] = memory[3:0];
    word[31]    = 1'b1;
    return word;
  endfunction

  function automatic string mbist_fail_text(logic [31:0] word);
    string background;
    if (!word[31])
      return $sformatf("no failure (0x%08h)", word);
    background = "solid";
    if (word[12])
      background = "checkerboard";
    return $sformatf("memory %0d row %0d element M%0d, %s background (0x%08h)", word[27:24], word[7:0],
                     word[18:16], background, word);
  endfunction

  function automatic string mbist_status_text(logic [31:0] word);
    return $sformatf("BUSY %0d DONE %0d FAIL %0d MEMORY_FAIL 0x%03h (0x%08h)", word[0], word[1], word[2],
                     word[25:16], word);
  endfunction

  // Core cycles of the run phase for a SELECT
  function automatic int unsigned mbist_run_cycles(logic [9:0] select);
    int unsigned cycles;
    cycles = MBIST_TAIL;
    for (int m = 0; m < MEMORIES; m++)
      if (select[m])
        cycles += 2 * 10 * memory_words(m);
    return cycles;
  endfunction

  // --------------------------------------------------------------------------
  // Model of the block
  // --------------------------------------------------------------------------

  class xae_model;

    // exchange contexts and their history since the oldest frame still owed
    context_t    ctx[EXCHANGES];
    context_t    history[EXCHANGES][$];
    int          history_base[EXCHANGES];

    // registers
    logic [31:0] revision;
    int unsigned max_burst;
    int unsigned counter[COUNTERS];
    logic [63:0] template_word[256];
    logic [63:0] template_before[256];
    bit          template_known[256];
    realtime     template_time[256];
    logic [31:0] staged;
    realtime     template_window;

    // A response that POST_STATUS and the burst's last descriptor race for is
    // queued by whichever of them reaches D0 second, so its place in the
    // order of either stream is free when both came within race_window.
    realtime     desc_time[EXCHANGES];
    realtime     post_time[EXCHANGES];
    realtime     race_window;

    // frames and completions owed
    owed_frame_t owed[$];
    logic [31:0] owed_completion[$];
    longint      order_count;
    string       alarms[$];

    // A directed case may take entries past the bound on purpose. The tag
    // then aliases, and an entry belongs to the incarnation whose tag it
    // meets again.
    bit          alias_allowed;
    int          matched_kind;

    // memory test registers, and the cells of the memory under test
    logic [9:0]    mbist_select;
    bit            mbist_busy;
    bit            mbist_done;
    mbist_result_t mbist;
    logic [127:0]  march_cells[256];
    string         mbist_unknown;

    function new(logic [31:0] revision_value);
      revision = revision_value;
      foreach (template_word[i]) begin
        template_word[i]   = '0;
        template_before[i] = '0;
        template_known[i]  = 1'b0;
        template_time[i]   = -1.0e9;
      end
      staged          = '0;
      template_window = 0.0;
      race_window     = 5000.0;
      order_count     = 0;
      core_reset();
    endfunction

    // Core reset: the walk clears contexts, registers return to reset values
    function void core_reset();
      clear_contexts();
      max_burst = MAX_BURST_RESET;
      foreach (counter[i])
        counter[i] = 0;
      mbist_select = MBIST_ALL;
      mbist_busy   = 1'b0;
      mbist_done   = 1'b0;
      mbist        = '0;
    endfunction

    // Contexts as the walk leaves them, with nothing owed
    function void clear_contexts();
      context_t empty;
      empty = '{default: '0};
      foreach (ctx[i]) begin
        ctx[i]       = empty;
        desc_time[i] = -1.0e9;
        post_time[i] = -1.0e9;
        history[i].delete();
        history[i].push_back(empty);
        history_base[i] = 0;
      end
      owed.delete();
      owed_completion.delete();
    endfunction

    function int version(int xid);
      return history_base[xid] + history[xid].size() - 1;
    endfunction

    function void record(int xid);
      history[xid].push_back(ctx[xid]);
      trim(xid);
    endfunction

    // Keep only the snapshots that a frame still owed may carry
    function void trim(int xid);
      int oldest;
      oldest = version(xid);
      foreach (owed[i])
        if (owed[i].xid == xid && owed[i].version < oldest)
          oldest = owed[i].version;
      while (history_base[xid] < oldest) begin
        void'(history[xid].pop_front());
        history_base[xid]++;
      end
    endfunction

    function void owe_frame(int xid, int kind, int stream);
      owed_frame_t entry;
      entry.xid     = xid;
      entry.kind    = kind;
      entry.stream  = stream;
      entry.version     = version(xid) + 1;
      entry.incarnation = ctx[xid].incarnation;
      entry.order       = order_count++;
      owed.push_back(entry);
    endfunction

    // ------------------------------------------------------------------------
    // Entries of replaced incarnations
    // ------------------------------------------------------------------------

    function bit replaced(int index);
      return owed[index].incarnation != ctx[owed[index].xid].incarnation;
    endfunction

    function void drop(int index);
      int xid;
      xid = owed[index].xid;
      owed.delete(index);
      trim(xid);
      counter[CNT_STALE]++;
    endfunction

    // With the transmit bus idle, every entry of a replaced incarnation was
    // dropped, and so was a response entry whose context has no response queued
    function void drop_replaced();
      for (int i = owed.size() - 1; i >= 0; i--)
        if ((replaced(i) && !(alias_allowed && owed[i].kind == KIND_XFER)) ||
            (is_response(owed[i].kind) && !replaced(i) && !ctx[owed[i].xid].rsp_queued))
          drop(i);
    endfunction

    // A frame resolves the entries of its exchange ahead of the one it
    // matches, and of its stream ahead of that, as dropped. Returns the index
    // of the matching entry, or of the first entry owed when none matches.
    function int resolve(const ref beat_t seen[$], input int xid, input int kind,
                         input realtime now);
      int index;
      int stream;
      int found;
      found = -1;
      foreach (owed[i]) begin
        if (owed[i].xid != xid)
          continue;
        if (same_class(owed[i].kind, kind) && frame_matches(i, seen, now, 1'b0)) begin
          found = i;
          break;
        end
        if (!replaced(i))
          break;
      end
      if (found < 0)
        return first_owed(xid);
      for (int j = found - 1; j >= 0; j--)
        if (owed[j].xid == xid)
          drop(j);
      index  = first_owed(xid);
      stream = owed[index].stream;
      if (stream != STREAM_ANY)
        for (int j = index - 1; j >= 0; j--)
          if (owed[j].stream == stream && replaced(j))
            drop(j);
      return first_owed(xid);
    endfunction

    function int response_kind(int xid);
      return ctx[xid].nvme ? KIND_ERSP : KIND_RSP;
    endfunction

    // incarnation of the oldest entry owed for an exchange
    function int oldest_owed(int xid);
      foreach (owed[i])
        if (owed[i].xid == xid)
          return owed[i].incarnation;
      return ctx[xid].incarnation;
    endfunction

    function int frames_owed(int xid);
      int count;
      count = 0;
      foreach (owed[i])
        if (owed[i].xid == xid)
          count++;
      return count;
    endfunction

    // ------------------------------------------------------------------------
    // Descriptor merge
    // ------------------------------------------------------------------------

    function int apply_desc(logic [95:0] word);
      int          xid;
      int          kind;
      bit          port;
      bit          last;
      int unsigned length;
      int unsigned offset;
      logic [15:0] ox_id;

      xid    = int'(word[10:0]);
      kind   = int'(word[12:11]);
      port   = word[13];
      length = int'(word[31:16]);
      offset = word[63:32];
      ox_id  = word[79:64];
      last   = (kind == 1);
      desc_time[xid] = $realtime;

      // rule 1
      if (kind > 1 || !ctx[xid].open || !ctx[xid].write || ctx[xid].rsp_queued ||
          ox_id != ctx[xid].ox_id || port != ctx[xid].port) begin
        counter[CNT_DROPPED]++;
        return DESC_DROPPED;
      end

      // rule 3
      if (offset != ctx[xid].bytes_received || length > ctx[xid].burst_remaining) begin
        if (!ctx[xid].nvme && !ctx[xid].error && offset != ctx[xid].bytes_received)
          ctx[xid].offset_error = 1'b1;
        ctx[xid].error = 1'b1;
        counter[CNT_ERRORS]++;
        record(xid);
        return DESC_ERROR;
      end

      // rule 2
      ctx[xid].bytes_received  = (ctx[xid].bytes_received + length) & COUNT_MASK;
      ctx[xid].burst_remaining = ctx[xid].burst_remaining - length;
      if (!(ctx[xid].nvme && ctx[xid].status_posted))
        ctx[xid].residual = ctx[xid].residual - length;
      if (last && ctx[xid].burst_remaining != 0)
        ctx[xid].error = 1'b1;
      counter[CNT_MERGED]++;

      // rule 4
      if (ctx[xid].burst_remaining == 0) begin
        if (ctx[xid].status_posted) begin
          if (!ctx[xid].rsp_queued) begin
            owe_frame(xid, response_kind(xid),
                      ($realtime - post_time[xid] < race_window) ? STREAM_ANY : STREAM_DESC);
            ctx[xid].rsp_queued = 1'b1;
          end
        end else if (ctx[xid].residual != 0) begin
          ctx[xid].burst_remaining = min_u(max_burst, ctx[xid].residual);
          owe_frame(xid, KIND_XFER, STREAM_DESC);
        end
      end
      record(xid);
      return DESC_MERGED;
    endfunction

    // ------------------------------------------------------------------------
    // Commands; returns 1 when rejected
    // ------------------------------------------------------------------------

    function bit apply_command(logic [127:0] word);
      int          opcode;
      int          xid;
      bit          reject;
      int unsigned length;

      opcode = int'(word[3:0]);
      xid    = int'(word[14:4]);
      length = word[95:64];
      reject = 1'b0;

      case (opcode)
        OP_OPEN: begin
          if (length > LENGTH_MAX) begin
            reject = 1'b1;
          end else begin
            int incarnation;
            incarnation = ctx[xid].incarnation + 1;
            foreach (owed[i])
              if (owed[i].xid == xid && incarnation - owed[i].incarnation >= TAG_SPAN && !alias_allowed)
                alarms.push_back($sformatf("%0d OPENs of xid %0d since an entry of kind %0d was queued, the tag holds fewer than %0d",
                                           incarnation - owed[i].incarnation, xid, owed[i].kind,
                                           TAG_SPAN));
            ctx[xid]             = '{default: '0};
            ctx[xid].incarnation = incarnation;
            ctx[xid].open        = 1'b1;
            ctx[xid].ox_id    = word[31:16];
            ctx[xid].rport    = word[37:32];
            ctx[xid].port     = word[15];
            ctx[xid].nvme     = word[38];
            ctx[xid].write    = word[39];
            ctx[xid].residual = length;
            // An FC-NVMe read merges no data, so its bytes_received holds
            // the length, which the ERSP reports as transferred.
            if (ctx[xid].nvme && !ctx[xid].write)
              ctx[xid].bytes_received = length;
            if (ctx[xid].write && length != 0) begin
              ctx[xid].burst_remaining = min_u(max_burst, length);
              owe_frame(xid, KIND_XFER, STREAM_CMD);
            end
            record(xid);
            if (alias_allowed)
              foreach (owed[i])
                if (owed[i].xid == xid && owed[i].incarnation != incarnation &&
                    (incarnation - owed[i].incarnation) % TAG_SPAN == 0) begin
                  owed[i].incarnation = incarnation;
                  owed[i].version     = version(xid);
                end
          end
        end
        OP_POST: begin
          if (!ctx[xid].open || ctx[xid].status_posted) begin
            reject = 1'b1;
          end else begin
            ctx[xid].status        = word[47:40];
            ctx[xid].status_posted = 1'b1;
            if (ctx[xid].nvme) begin
              ctx[xid].command_id  = word[79:64];
              ctx[xid].status_high = word[53:48];
              ctx[xid].status_dnr  = word[54];
              ctx[xid].sq_head     = word[95:80];
            end
            post_time[xid]         = $realtime;
            if (ctx[xid].burst_remaining == 0) begin
              owe_frame(xid, response_kind(xid),
                        ($realtime - desc_time[xid] < race_window) ? STREAM_ANY : STREAM_CMD);
              ctx[xid].rsp_queued = 1'b1;
            end
            record(xid);
          end
        end
        OP_REQUEUE: begin
          if (!word[96]) begin
            if (!ctx[xid].open || ctx[xid].rsp_queued || ctx[xid].burst_remaining == 0)
              reject = 1'b1;
            else
              owe_frame(xid, KIND_XFER, STREAM_CMD);
          end else begin
            if (!ctx[xid].rsp_queued)
              reject = 1'b1;
            else
              owe_frame(xid, response_kind(xid), STREAM_CMD);
          end
          if (!reject)
            record(xid);
        end
        default: begin
          reject = 1'b1;
        end
      endcase

      if (reject) begin
        counter[CNT_REJECTED]++;
        owed_completion.push_back(completion_word(xid, KIND_REJECT, 1'b0, opcode, 1'b0));
      end
      return reject;
    endfunction

    // ------------------------------------------------------------------------
    // Memory test
    // ------------------------------------------------------------------------

    function void mbist_start();
      mbist_busy = 1'b1;
      mbist_done = 1'b0;
      mbist      = '0;
    endfunction

    // A descriptor taken from the ingress FIFO between the start and DONE
    function void drop_desc();
      counter[CNT_DROPPED]++;
    endfunction

    // Reads and writes of the memory under test, with its armed faults
    function logic [127:0] march_read(int memory, int address);
      logic [127:0] word;
      int           first;
      int           second;
      first  = reached(memory, address, 0);
      second = reached(memory, address, 1);
      if (first < 0)
        return '0;
      word = sense(memory, first, march_cells[first]);
      if (second >= 0)
        word = word & sense(memory, second, march_cells[second]);
      return word & width_mask(memory_bits(memory));
    endfunction

    function void march_write_row(int memory, int row, logic [127:0] data);
      logic [127:0] old_word;
      logic [127:0] new_word;
      int           victim;
      int           column;
      int           action;
      old_word         = march_cells[row];
      new_word         = store(memory, row, old_word, data) & width_mask(memory_bits(memory));
      march_cells[row] = new_word;
      for (int slot = 0; slot < armed; slot++) begin
        action = disturb(slot, memory, row, old_word, new_word);
        victim = fault_other_row[slot];
        column = fault_column[slot];
        if (action >= 0 && victim >= 0 && victim < memory_words(memory) && column < memory_bits(memory))
          march_cells[victim][column] = (action == 2) ? ~march_cells[victim][column] : action[0];
      end
    endfunction

    function void march_write(int memory, int address, logic [127:0] data);
      int first;
      int second;
      first  = reached(memory, address, 0);
      second = reached(memory, address, 1);
      if (first >= 0)
        march_write_row(memory, first, data);
      if (second >= 0)
        march_write_row(memory, second, data);
    endfunction

    // March C- over one memory from cells of fill, with the faults' preset
    // cells, into result
    function void march_memory(int memory, logic [127:0] fill, ref mbist_result_t result);
      int words;
      int bits;
      words = memory_words(memory);
      bits  = memory_bits(memory);
      foreach (march_cells[row])
        march_cells[row] = fill & width_mask(bits);
      for (int slot = 0; slot < armed; slot++) begin
        int value;
        value = preset(slot);
        if (fault_memory[slot] == memory && value >= 0 && fault_row[slot] < words &&
            fault_column[slot] < bits)
          march_cells[fault_row[slot]][fault_column[slot]] = value[0];
      end
      for (int background = 0; background < 2; background++)
        for (int element = 0; element < MARCH_ELEMENTS; element++)
          for (int step = 0; step < words; step++) begin
            int address;
            address = (element == 3 || element == 4) ? words - 1 - step : step;
            if (element != 0) begin
              logic [127:0] seen;
              logic [127:0] expected;
              bit           data;
              data     = (element == 2 || element == 4);
              seen     = march_read(memory, address);
              expected = march_word(background, data, address, bits);
              if (seen != expected) begin
                result.memory_fail[memory] = 1'b1;
                if (!result.fail[31]) begin
                  result.fail      = mbist_fail_word(memory, element, background, address);
                  result.fail_bits = seen ^ expected;
                end
              end
            end
            if (element != 5)
              march_write(memory, address, march_word(background, element % 2 == 0 ? 1'b0 : 1'b1,
                                                      address, bits));
          end
    endfunction

    // Results of a run over select. Each memory is simulated from three
    // fills, and a result that depends on the fill leaves mbist_unknown set.
    // The template store's cells afterwards replace the model's templates.
    function mbist_result_t march_predict(logic [9:0] select);
      mbist_result_t result;
      logic [127:0]  fills[3];
      logic [127:0]  template_after[3][256];
      fills         = '{'0, '1, {4{32'h5A3C_96E1}}};
      mbist_unknown = "";
      result        = '0;
      result.cycles = mbist_run_cycles(select);
      for (int f = 0; f < 3; f++) begin
        mbist_result_t trial;
        trial        = '0;
        trial.cycles = result.cycles;
        for (int m = 0; m < MEMORIES; m++)
          if (select[m]) begin
            march_memory(m, fills[f], trial);
            if (m == MEMORY_TEMPLATE)
              foreach (march_cells[row])
                template_after[f][row] = march_cells[row];
          end
        if (f == 0)
          result = trial;
        else if (trial != result)
          mbist_unknown = $sformatf("the result depends on the cells before the test: %s or %s",
                                    mbist_fail_text(result.fail), mbist_fail_text(trial.fail));
      end
      if (select[MEMORY_TEMPLATE])
        for (int e = 0; e < 256; e++) begin
          template_word[e]   = template_after[0][e][63:0];
          template_before[e] = template_word[e];
          template_known[e]  = (template_after[0][e] == template_after[1][e] &&
                                template_after[0][e] == template_after[2][e]);
        end
      return result;
    endfunction

    // DONE: results of the run, contexts cleared by the restore walk
    function void mbist_finish();
      mbist      = march_predict(mbist_select);
      mbist_busy = 1'b0;
      mbist_done = 1'b1;
      clear_contexts();
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    function void register_write(logic [11:0] address, logic [31:0] data, realtime now);
      int entry;
      if (address >= REG_TEMPLATE && mbist_busy)
        return;
      if (address >= REG_TEMPLATE) begin
        entry = int'(address[10:3]);
        if (!address[2]) begin
          staged = data;
        end else begin
          template_before[entry] = template_word[entry];
          template_word[entry]   = {data, staged};
          template_known[entry]  = 1'b1;
          template_time[entry]   = now;
        end
        return;
      end
      case (address)
        REG_REVISION:     ;  // read-only
        REG_MAX_BURST: if (data[21:0] != 0) max_burst = data[21:0];
        REG_DESC_MERGED:  counter[CNT_MERGED]   = 0;
        REG_DESC_DROPPED: counter[CNT_DROPPED]  = 0;
        REG_DESC_ERRORS:  counter[CNT_ERRORS]   = 0;
        REG_XFER_SENT:    counter[CNT_XFER]     = 0;
        REG_RSP_SENT:     counter[CNT_RSP]      = 0;
        REG_FRAMES_CUT:   counter[CNT_CUT]      = 0;
        REG_CMD_REJECTED: counter[CNT_REJECTED] = 0;
        REG_STALE_DROPPED: counter[CNT_STALE]   = 0;
        REG_MBIST_CONTROL:
          if (!mbist_busy) begin
            mbist_select = data[9:0];
            if (data[31] && data[9:0] != 0)
              mbist_start();
          end
        default: ;
      endcase
    endfunction

    // Value a read must return; 0 when the value is not definite (unwritten template)
    function bit register_value(logic [11:0] address, output logic [31:0] value);
      int entry;
      value = '0;
      if (address >= REG_TEMPLATE && mbist_busy)
        return 1'b1;
      if (address >= REG_TEMPLATE) begin
        entry = int'(address[10:3]);
        value = address[2] ? template_word[entry][63:32] : template_word[entry][31:0];
        return template_known[entry];
      end
      case (address)
        REG_ID:           value = ID_VALUE;
        REG_STATUS:       value = {31'h0, !mbist_busy};
        REG_MAX_BURST:    value = max_burst;
        REG_REVISION:     value = revision;
        REG_DESC_MERGED:  value = counter[CNT_MERGED];
        REG_DESC_DROPPED: value = counter[CNT_DROPPED];
        REG_DESC_ERRORS:  value = counter[CNT_ERRORS];
        REG_XFER_SENT:    value = counter[CNT_XFER];
        REG_RSP_SENT:     value = counter[CNT_RSP];
        REG_FRAMES_CUT:   value = counter[CNT_CUT];
        REG_CMD_REJECTED: value = counter[CNT_REJECTED];
        REG_STALE_DROPPED: value = counter[CNT_STALE];
        REG_MBIST_CONTROL: value = {22'h0, mbist_select};
        REG_MBIST_STATUS:  value = {6'h0, mbist.memory_fail, 13'h0, |mbist.memory_fail, mbist_done, mbist_busy};
        REG_MBIST_FAIL:    value = mbist.fail;
        REG_MBIST_CYCLES:  value = mbist.cycles;
        default:
          if (address >= REG_MBIST_BITS && address < REG_MBIST_BITS + 16)
            value = mbist.fail_bits[32 * address[3:2] +: 32];
      endcase
      return 1'b1;
    endfunction

    // Text of a read that the model does not allow, empty for one it allows
    function string read_error(logic [11:0] address, logic [31:0] rdata);
      logic [31:0] value;
      if (!register_value(address, value) || rdata === value)
        return "";
      if (address == REG_REVISION)
        return $sformatf("REVISION reads 0x%08h (RELEASE 0x%02h, METAL 0x%02h), model 0x%08h (RELEASE 0x%02h, METAL 0x%02h)",
                         rdata, rdata[15:8], rdata[7:0], value, value[15:8], value[7:0]);
      if (address == REG_MBIST_STATUS)
        return $sformatf("MBIST_STATUS reads %s, model %s", mbist_status_text(rdata),
                         mbist_status_text(value));
      if (address == REG_MBIST_FAIL)
        return $sformatf("MBIST_FAIL reads %s, model %s", mbist_fail_text(rdata), mbist_fail_text(value));
      return $sformatf("register 0x%03h%s reads 0x%08h, model 0x%08h", address, register_name(address), rdata,
                       value);
    endfunction

    function string register_name(logic [11:0] address);
      case (address)
        REG_MBIST_CONTROL: return " (MBIST_CONTROL)";
        REG_MBIST_CYCLES:  return " (MBIST_CYCLES)";
        REG_STATUS:        return " (STATUS)";
        default:
          if (address >= REG_MBIST_BITS && address < REG_MBIST_BITS + 16)
            return $sformatf(" (MBIST_FAIL_BITS%0d)", address[3:2]);
      endcase
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // Frame check
    // ------------------------------------------------------------------------

    // A frame may carry any context of its own incarnation from the one its
    // entry was queued with to the latest, because operations accepted later
    // may pass D4 before the frame read. A template written less than
    // template_window before the frame may be seen old or new.
    // A response entry gives the response of the context that the builder
    // reads, and only from a context with its response queued.
    function bit frame_matches(int index, const ref beat_t seen[$], input realtime now,
                               input bit prefix);
      owed_frame_t entry;
      beat_t       build[$];
      int          rport;
      int          kind;
      bit          same;
      logic [3:0]  recent;
      entry = owed[index];
      for (int v = entry.version; v <= version(entry.xid); v++) begin
        context_t c;
        if (v < history_base[entry.xid])
          continue;
        c     = history[entry.xid][v - history_base[entry.xid]];
        rport = int'(c.rport);
        kind  = entry_frame_kind(entry.kind, c);
        if (c.incarnation != entry.incarnation)
          break;
        if (is_response(entry.kind) && !c.rsp_queued)
          continue;

        // each template word written lately may be seen old or new
        recent = '0;
        for (int w = 0; w < 4; w++)
          recent[w] = (now - template_time[4 * rport + w] < template_window);
        for (int mask = 0; mask < 16; mask++) begin
          logic [63:0] t[4];
          if ((4'(mask) & ~recent) != 0)
            continue;
          for (int w = 0; w < 4; w++)
            t[w] = mask[w] ? template_before[4 * rport + w] : template_word[4 * rport + w];
          build_frame(kind, entry.xid, c, t[0], t[1], t[2], t[3], build);
          same = prefix ? (seen.size() <= build.size()) : (seen.size() == build.size());
          for (int i = 0; same && i < seen.size(); i++)
            if (seen[i] != build[i])
              same = 1'b0;
          if (same) begin
            matched_kind = kind;
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    function int entry_frame_kind(int entry_kind, context_t c);
      if (!is_response(entry_kind))
        return entry_kind;
      return c.nvme ? KIND_ERSP : KIND_RSP;
    endfunction

    function string owed_diff(int index, const ref beat_t seen[$]);
      owed_frame_t entry;
      beat_t       build[$];
      context_t    c;
      int          r;
      entry = owed[index];
      c     = history[entry.xid][entry.version - history_base[entry.xid]];
      if (is_response(entry.kind))
        for (int v = version(entry.xid); v > entry.version; v--)
          if (history[entry.xid][v - history_base[entry.xid]].rsp_queued &&
              history[entry.xid][v - history_base[entry.xid]].incarnation == entry.incarnation)
            c = history[entry.xid][v - history_base[entry.xid]];
      r     = 4 * int'(c.rport);
      build_frame(entry_frame_kind(entry.kind, c), entry.xid, c, template_word[r], template_word[r + 1],
                  template_word[r + 2], template_word[r + 3], build);
      return frame_diff(seen, build);
    endfunction

    function int first_owed(int xid);
      foreach (owed[i])
        if (owed[i].xid == xid)
          return i;
      return -1;
    endfunction

    function string check_order(int index);
      if (owed[index].stream == STREAM_ANY)
        return "";
      for (int j = 0; j < index; j++)
        if (owed[j].stream == owed[index].stream)
          return $sformatf("frame for xid %0d kind %0d overtook xid %0d kind %0d queued earlier by the same %s",
                           owed[index].xid, owed[index].kind, owed[j].xid, owed[j].kind,
                           owed[index].stream == STREAM_DESC ? "descriptor stream" : "command stream");
      return "";
    endfunction

    // Checks a whole frame; returns "" when it is owed and correct
    function string check_frame(const ref beat_t seen[$], input realtime now, output int xid,
                                output int kind);
      logic [31:0] residue;
      int          index;
      string       text;

      xid  = -1;
      kind = frame_kind_of(seen);
      if (kind < 0)
        return $sformatf("frame of %0d beats with R_CTL %02h fits no frame format",
                         seen.size(), seen[0].data[63:56]);

      // a frame that fails is still taken off the owed list, to avoid a cascade
      residue = ~crc32_frame(seen, frame_crc_bytes(seen.size()) + 4);
      text    = "";
      if (residue != CRC_RESIDUE)
        text = $sformatf("CRC residue %08h, not %08h; ", residue, CRC_RESIDUE);

      xid   = int'(seen[2].data[42:32]);
      index = resolve(seen, xid, kind, now);
      if (index < 0)
        return {text, $sformatf("frame kind %0d for xid %0d is not owed", kind, xid)};
      if (!same_class(owed[index].kind, kind))
        return {text, $sformatf("frame kind %0d for xid %0d, but kind %0d is owed first", kind, xid,
                                owed[index].kind)};
      text = {text, check_order(index)};
      if (!frame_matches(index, seen, now, 1'b0))
        text = {text, (text == "") ? "" : "; ",
                $sformatf("frame kind %0d for xid %0d differs from every context of incarnation %0d%s:%s",
                          kind, xid, owed[index].incarnation,
                          replaced(index) ? $sformatf(", which incarnation %0d replaced",
                                                      ctx[xid].incarnation) : "",
                          owed_diff(index, seen))};

      // sent whole
      if (kind == KIND_XFER)
        counter[CNT_XFER]++;
      else begin
        counter[CNT_RSP]++;
        owed_completion.push_back(completion_word(xid, kind, 1'b0, 0, seen[0].port,
                                                  owed[index].incarnation % 8));
      end
      owed.delete(index);
      trim(xid);
      return text;
    endfunction

    // A cut frame, paired with its completion record
    function string check_cut(const ref beat_t seen[$], input logic [31:0] record_word);
      int xid;
      int kind;
      int index;
      xid  = int'(record_word[10:0]);
      kind = int'(record_word[12:11]);
      if (record_word[31:22] != 0 || record_word[17:14] != 0 || kind == KIND_REJECT)
        return $sformatf("cut completion malformed: %s", completion_text(record_word));
      index = first_owed(xid);
      if (index < 0)
        return $sformatf("cut completion for a frame not owed: %s", completion_text(record_word));
      if (!same_class(owed[index].kind, kind))
        return $sformatf("cut completion kind %0d, but kind %0d is owed first for xid %0d", kind,
                         owed[index].kind, xid);
      if (!frame_matches(index, seen, $realtime, 1'b1))
        return $sformatf("cut frame of %0d beats is no prefix of the frame owed to xid %0d:%s",
                         seen.size(), xid, owed_diff(index, seen));
      if (matched_kind != kind)
        return $sformatf("cut completion kind %0d, the frame is of kind %0d from the context read: %s",
                         kind, matched_kind, completion_text(record_word));
      if (record_word[18] != seen[0].port)
        return $sformatf("cut completion port %0d, frame port %0d", record_word[18], seen[0].port);
      if (record_word[21:19] != 3'(owed[index].incarnation % 8))
        return $sformatf("cut completion tag %0d, entry tag %0d", record_word[21:19],
                         owed[index].incarnation % 8);
      counter[CNT_CUT]++;
      owed.delete(index);
      trim(xid);
      return "";
    endfunction

    function bit take_completion(logic [31:0] word);
      foreach (owed_completion[i])
        if (owed_completion[i] == word) begin
          owed_completion.delete(i);
          return 1'b1;
        end
      return 1'b0;
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Self-test on known values and small hand cases
  // --------------------------------------------------------------------------

  function automatic int self_test(logic [31:0] expected_revision);
    xae_model    model;
    beat_t       beats[$];
    logic [31:0] crc;
    logic [31:0] field;
    string       text;
    int          failures;
    int          outcome;
    byte         check_string[9];
    logic [63:0] t0;
    logic [63:0] t1;
    logic [63:0] t2;
    logic [63:0] t3;
    int          xid;
    int          kind;
    logic [31:0] revision_writes[3];

    failures = 0;
    revision_writes = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A};

    // CRC of "123456789" and the residue
    check_string = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    crc = 32'hFFFF_FFFF;
    foreach (check_string[i])
      crc = crc32_byte(crc, check_string[i]);
    if (~crc != 32'hCBF4_3926) begin
      $display("ERROR model self-test: CRC-32 check value %08h", ~crc);
      failures++;
    end
    field = crc_field(crc);
    for (int i = 3; i >= 0; i--)
      crc = crc32_byte(crc, field[8 * i +: 8]);
    if (~crc != CRC_RESIDUE) begin
      $display("ERROR model self-test: residue %08h", ~crc);
      failures++;
    end

    // Merge rules and commands
    model = new(expected_revision);
    t0    = 64'h0011_2233_4455_6677;
    t1    = 64'h0800_0000_0029_0000;
    t2    = 64'h1111_2222_3333_4444;
    t3    = 64'h0800_0000_0028_0000;
    for (int w = 0; w < 4; w++) begin
      model.register_write(REG_TEMPLATE + 12'(8 * (4 * 3 + w)), 32'h1000 + w, 0.0);
      model.register_write(REG_TEMPLATE + 12'(8 * (4 * 3 + w) + 4), 32'h2000 + w, 0.0);
    end

    void'(model.apply_command(open_word(5, 1'b1, 16'hBEEF, 3, 1'b0, 1'b1, 100000)));
    if (model.ctx[5].burst_remaining != 65536 || model.ctx[5].residual != 100000 ||
        model.owed.size() != 1) begin
      $display("ERROR model self-test: OPEN");
      failures++;
    end

    outcome = model.apply_desc(desc_word(5, 0, 1'b1, 1000, 0, 16'hBEEF));
    outcome = outcome * 4 + model.apply_desc(desc_word(5, 0, 1'b1, 0, 1000, 16'hBEEF));
    outcome = outcome * 4 + model.apply_desc(desc_word(5, 0, 1'b1, 10, 5, 16'hBEEF));
    outcome = outcome * 4 + model.apply_desc(desc_word(5, 0, 1'b1, 10, 1000, 16'hBEEE));
    outcome = outcome * 4 + model.apply_desc(desc_word(5, 0, 1'b0, 10, 1000, 16'hBEEF));
    outcome = outcome * 4 + model.apply_desc(desc_word(5, 2, 1'b1, 10, 1000, 16'hBEEF));
    if (outcome != 'b00_00_10_01_01_01 || model.ctx[5].bytes_received != 1000 ||
        !model.ctx[5].offset_error ||
        !model.ctx[5].error || model.counter[CNT_MERGED] != 2 ||
        model.counter[CNT_DROPPED] != 3 || model.counter[CNT_ERRORS] != 1) begin
      $display("ERROR model self-test: rules 1 to 3, outcome %b", outcome);
      failures++;
    end

    void'(model.apply_desc(desc_word(5, 1, 1'b1, 64536, 1000, 16'hBEEF)));
    if (model.ctx[5].burst_remaining != 34464 || model.ctx[5].residual != 34464 ||
        model.owed.size() != 2) begin
      $display("ERROR model self-test: second burst");
      failures++;
    end

    if (model.apply_command(post_word(5, 8'h02)) || model.owed.size() != 2 ||
        !model.apply_command(post_word(5, 8'h00)) ||
        !model.apply_command(requeue_word(5, 1'b1))) begin
      $display("ERROR model self-test: POST_STATUS inside a burst");
      failures++;
    end
    void'(model.apply_desc(desc_word(5, 1, 1'b1, 34464, 65536, 16'hBEEF)));
    if (!model.ctx[5].rsp_queued || model.owed.size() != 3 || model.owed[2].kind != KIND_RSP ||
        model.ctx[5].bytes_received != 100000) begin
      $display("ERROR model self-test: response from the burst's last descriptor");
      failures++;
    end
    if (model.apply_desc(desc_word(5, 0, 1'b1, 0, 100000, 16'hBEEF)) != DESC_DROPPED ||
        model.apply_command(requeue_word(5, 1'b1)) || !model.apply_command(requeue_word(5, 1'b0)) ||
        !model.apply_command(open_word(6, 1'b0, 1, 0, 1'b0, 1'b1, LENGTH_MAX + 1)) ||
        !model.apply_command(command_word(9, 6)) || model.counter[CNT_REJECTED] != 5) begin
      $display("ERROR model self-test: rejections");
      failures++;
    end

    // frames owed: XFER, XFER, RSP, RSP; the first carries the OPEN context
    build_frame(KIND_XFER, 5, model.history[5][0 + 1 - model.history_base[5]],
                model.template_word[12], model.template_word[13], model.template_word[14],
                model.template_word[15], beats);
    text = model.check_frame(beats, 0.0, xid, kind);
    if (text != "" || beats[3].data != {32'd0, 32'd65536} || beats[2].data[63:48] != 16'hBEEF) begin
      $display("ERROR model self-test: first FCP_XFER_RDY: %s", text);
      failures++;
    end
    build_frame(KIND_RSP, 5, model.ctx[5], model.template_word[12], model.template_word[13],
                model.template_word[14], model.template_word[15], beats);
    text = model.check_frame(beats, 0.0, xid, kind);
    if (text == "") begin
      $display("ERROR model self-test: response accepted ahead of the second FCP_XFER_RDY");
      failures++;
    end
    if (beats.size() != 8 || beats[4].data != {16'h0, 8'h01, 8'h02, 32'h0} ||
        beats[5].data != {32'h0, 32'd8} || beats[6].data != {24'h0, 8'h03, 32'h0} || !beats[7].half ||
        ~crc32_frame(beats, 60) != CRC_RESIDUE) begin
      $display("ERROR model self-test: FCP_RSP with error, %0d beats, payload %016h %016h %016h",
               beats.size(), beats[4].data, beats[5].data, beats[6].data);
      failures++;
    end

    // FCP_RSP_INFO codes, and the ERSP's completion entry
    begin
      context_t c;
      c                = '{default: '0};
      c.error          = 1'b1;
      c.residual       = 12;
      build_frame(KIND_RSP, 7, c, t0, t1, t2, t3, beats);
      if (beats.size() != 8 || frame_kind_of(beats) != KIND_RSP || beats[4].data[47:40] != 8'h09 ||
          beats[6].data != {24'h0, 8'h01, 32'h0}) begin
        $display("ERROR model self-test: FCP_RSP with a length error");
        failures++;
      end
      c             = '{default: '0};
      c.nvme        = 1'b1;
      c.status      = 8'h02;
      c.status_high = 6'h0B;
      c.status_dnr  = 1'b1;
      c.command_id  = 16'h3A5C;
      c.sq_head     = 16'h91E7;
      build_frame(KIND_ERSP, 7, c, t0, t1, t2, t3, beats);
      if (beats.size() != 8 || frame_kind_of(beats) != KIND_ERSP ||
          beats[6].data != 64'hE791_0000_5C3A_0496 || beats[1].data != t3) begin
        $display("ERROR model self-test: ERSP completion entry %016h", beats[6].data);
        failures++;
      end
    end
    build_frame(KIND_XFER, 5, model.history[5][model.owed[0].version - model.history_base[5]],
                model.template_word[12], model.template_word[13], model.template_word[14],
                model.template_word[15], beats);
    beats[3].data[0] = ~beats[3].data[0];
    text = model.check_frame(beats, 0.0, xid, kind);
    if (text == "") begin
      $display("ERROR model self-test: corrupted frame accepted");
      failures++;
    end

    // OPEN of reads and a write: the FC-NVMe read alone reports its length
    model = new(expected_revision);
    void'(model.apply_command(open_word(7, 1'b0, 16'h0007, 3, 1'b1, 1'b0, 4096)));
    void'(model.apply_command(open_word(8, 1'b0, 16'h0008, 3, 1'b0, 1'b0, 4096)));
    void'(model.apply_command(open_word(9, 1'b0, 16'h0009, 3, 1'b1, 1'b1, 4096)));
    build_frame(KIND_ERSP, 7, model.ctx[7], t0, t1, t2, t3, beats);
    if (model.ctx[7].bytes_received != 4096 || model.ctx[7].residual != 4096 ||
        model.ctx[8].bytes_received != 0 || model.ctx[8].residual != 4096 ||
        model.ctx[9].bytes_received != 0 || beats[4].data != {32'd4096, 32'h0}) begin
      $display("ERROR model self-test: bytes_received after OPEN, ERSP beat 4 %016h", beats[4].data);
      failures++;
    end

    // Reopened exchange: frames of the replaced incarnation are whole or none
    model = new(expected_revision);
    for (int r = 3; r <= 4; r++)
      for (int w = 0; w < 4; w++) begin
        model.register_write(REG_TEMPLATE + 12'(8 * (4 * r + w)), 32'h3000 + 16 * r + w, 0.0);
        model.register_write(REG_TEMPLATE + 12'(8 * (4 * r + w) + 4), 32'h4000 + 16 * r + w, 0.0);
      end
    void'(model.apply_command(open_word(9, 1'b0, 16'h0A0A, 3, 1'b0, 1'b1, 3000)));
    void'(model.apply_command(requeue_word(9, 1'b0)));
    void'(model.apply_command(open_word(9, 1'b1, 16'h0B0B, 4, 1'b0, 1'b1, 2500)));
    begin
      context_t mixed;
      mixed       = model.ctx[9];
      mixed.port  = 1'b0;
      mixed.rport = 3;
      build_frame(KIND_XFER, 9, mixed, model.template_word[12], model.template_word[13],
                  model.template_word[14], model.template_word[15], beats);
    end
    text = model.check_frame(beats, 0.0, xid, kind);
    if (text == "") begin
      $display("ERROR model self-test: frame of old port and template with the new OX_ID accepted");
      failures++;
    end

    model = new(expected_revision);
    for (int r = 3; r <= 4; r++)
      for (int w = 0; w < 4; w++) begin
        model.register_write(REG_TEMPLATE + 12'(8 * (4 * r + w)), 32'h3000 + 16 * r + w, 0.0);
        model.register_write(REG_TEMPLATE + 12'(8 * (4 * r + w) + 4), 32'h4000 + 16 * r + w, 0.0);
      end
    void'(model.apply_command(open_word(9, 1'b0, 16'h0A0A, 3, 1'b0, 1'b1, 3000)));
    void'(model.apply_command(requeue_word(9, 1'b0)));
    build_frame(KIND_XFER, 9, model.ctx[9], model.template_word[12], model.template_word[13],
                model.template_word[14], model.template_word[15], beats);
    void'(model.apply_command(open_word(9, 1'b1, 16'h0B0B, 4, 1'b0, 1'b1, 2500)));
    text = model.check_frame(beats, 0.0, xid, kind);
    build_frame(KIND_XFER, 9, model.ctx[9], model.template_word[16], model.template_word[17],
                model.template_word[18], model.template_word[19], beats);
    text = {text, model.check_frame(beats, 0.0, xid, kind)};
    if (text != "" || model.owed.size() != 0 || model.counter[CNT_STALE] != 1) begin
      $display("ERROR model self-test: old frame, then the reopened one: %s", text);
      failures++;
    end

    // a block that does not count the drop reads 0 there
    if (!model.register_value(REG_STALE_DROPPED, field) || field == 32'h0) begin
      $display("ERROR model self-test: STALE_DROPPED of 0 would pass after a drop");
      failures++;
    end
    model.register_write(REG_STALE_DROPPED, 32'h5, 0.0);
    if (model.counter[CNT_STALE] != 0) begin
      $display("ERROR model self-test: STALE_DROPPED not cleared by a write");
      failures++;
    end

    // an idle bus resolves both entries of the replaced incarnation as dropped
    void'(model.apply_command(requeue_word(9, 1'b0)));
    void'(model.apply_command(requeue_word(9, 1'b0)));
    void'(model.apply_command(open_word(9, 1'b0, 16'h0C0C, 3, 1'b0, 1'b0, 100)));
    model.drop_replaced();
    if (model.owed.size() != 0 || model.counter[CNT_STALE] != 2) begin
      $display("ERROR model self-test: entries of a replaced incarnation not dropped");
      failures++;
    end

    // a response of the fresh context, same port and rport, is not the old one's
    model = new(expected_revision);
    for (int w = 0; w < 4; w++) begin
      model.register_write(REG_TEMPLATE + 12'(8 * (12 + w)), 32'h3000 + w, 0.0);
      model.register_write(REG_TEMPLATE + 12'(8 * (12 + w) + 4), 32'h4000 + w, 0.0);
    end
    void'(model.apply_command(open_word(11, 1'b1, 16'h1111, 3, 1'b0, 1'b0, 0)));
    void'(model.apply_command(post_word(11, 8'h02)));
    void'(model.apply_command(requeue_word(11, 1'b1)));
    void'(model.apply_command(open_word(11, 1'b1, 16'h2222, 3, 1'b0, 1'b0, 5000)));
    build_frame(KIND_RSP, 11, model.ctx[11], model.template_word[12], model.template_word[13],
                model.template_word[14], model.template_word[15], beats);
    text = model.check_frame(beats, 0.0, xid, kind);
    if (text == "") begin
      $display("ERROR model self-test: response built from a context with no status accepted");
      failures++;
    end

    // REVISION: a wrong value or a write that sticks must not pass
    model = new(expected_revision);
    if (expected_revision[31:16] != 16'h0) begin
      $display("ERROR model self-test: expected REVISION 0x%08h sets bits [31:16]", expected_revision);
      failures++;
    end
    if (model.read_error(REG_REVISION, expected_revision) != "" ||
        model.read_error(REG_REVISION, expected_revision ^ 32'h0000_0001) == "" ||
        model.read_error(REG_REVISION, expected_revision ^ 32'h0000_0100) == "" ||
        model.read_error(REG_REVISION, expected_revision | 32'h0001_0000) == "" ||
        (expected_revision != 32'h0 && model.read_error(REG_REVISION, 32'h0) == "")) begin
      $display("ERROR model self-test: REVISION read check");
      failures++;
    end
    foreach (revision_writes[i]) begin
      model.register_write(REG_REVISION, revision_writes[i], 0.0);
      if (model.read_error(REG_REVISION, expected_revision) != "" ||
          (revision_writes[i] != expected_revision &&
           model.read_error(REG_REVISION, revision_writes[i]) == "") ||
          model.read_error(REG_MAX_BURST, MAX_BURST_RESET) != "" ||
          model.read_error(REG_ID, ID_VALUE) != "" ||
          model.read_error(REG_STATUS, 32'h1) != "") begin
        $display("ERROR model self-test: write of 0x%08h to REVISION", revision_writes[i]);
        failures++;
      end
    end
    model.core_reset();
    if (model.read_error(REG_REVISION, expected_revision) != "") begin
      $display("ERROR model self-test: REVISION after a core reset");
      failures++;
    end

    // eight OPENs while an entry is owed pass the tag's span
    model = new(expected_revision);
    void'(model.apply_command(open_word(12, 1'b0, 16'h1200, 0, 1'b0, 1'b1, 100)));
    for (int k = 1; k <= 8; k++) begin
      void'(model.apply_command(open_word(12, 1'b0, 16'(16'h1200 + k), 0, 1'b0, 1'b0, 0)));
      if ((model.alarms.size() != 0) != (k == 8)) begin
        $display("ERROR model self-test: %0d alarms after %0d OPENs", model.alarms.size(), k + 1);
        failures++;
      end
    end

    // Memory test: cycles, fault-free and hand-worked failures, and reads
    model = new(expected_revision);
    clear_faults();
    model.register_write(REG_MBIST_CONTROL, MBIST_START | MBIST_ALL, 0.0);
    model.mbist_finish();
    if (model.mbist.cycles != 47364 || model.mbist.fail != 0 || model.mbist.memory_fail != 0 ||
        model.template_word[6] != 64'hAAAA_AAAA_AAAA_AAAA ||
        model.template_word[7] != 64'h5555_5555_5555_5555) begin
      $display("ERROR model self-test: fault-free memory test, %0d cycles, %s", model.mbist.cycles,
               mbist_fail_text(model.mbist.fail));
      failures++;
    end
    begin
      int          kinds[4];
      int          values[4];
      logic [31:0] expected[4];
      kinds  = '{FAULT_STUCK, FAULT_STUCK, FAULT_NO_FALL, FAULT_NO_RISE};
      values = '{0, 1, 0, 0};
      // stuck at 0 and cannot rise fail at r1 of M2, stuck at 1 at r0 of
      // M1, and cannot fall at r0 of M3 after the rise of M1
      expected[0] = mbist_fail_word(2, 2, 0, 3);
      expected[1] = mbist_fail_word(2, 1, 0, 3);
      expected[2] = mbist_fail_word(2, 3, 0, 3);
      expected[3] = mbist_fail_word(2, 2, 0, 3);
      for (int k = 0; k < 4; k++) begin
        clear_faults();
        add_fault(kinds[k], 2, 3, 5, values[k]);
        model.register_write(REG_MBIST_CONTROL, MBIST_START | 32'h0000_0004, 0.0);
        model.mbist_finish();
        if (model.mbist.fail != expected[k] || model.mbist.fail_bits != 128'h20 ||
            model.mbist.memory_fail != 10'h004 || model.mbist.cycles != 5124 || model.mbist_unknown != "") begin
          $display("ERROR model self-test: %s gives %s, bits %032h; %s expected", fault_text(0),
                   mbist_fail_text(model.mbist.fail), model.mbist.fail_bits, mbist_fail_text(expected[k]));
          failures++;
        end
      end
    end
    clear_faults();
    model.register_write(REG_MBIST_CONTROL, MBIST_START | 32'h0000_0200, 0.0);
    if (model.read_error(REG_STATUS, 32'h1) == "" || model.read_error(REG_MBIST_STATUS, 32'h2) == "" ||
        model.read_error(REG_MBIST_STATUS, 32'h1) != "" || model.read_error(REG_TEMPLATE, 32'h0) != "" ||
        model.read_error(REG_MBIST_CONTROL, 32'h0000_0200) != "") begin
      $display("ERROR model self-test: registers while the memory test is busy");
      failures++;
    end
    model.register_write(REG_MBIST_CONTROL, MBIST_START | MBIST_ALL, 0.0);
    model.mbist_finish();
    if (model.read_error(REG_MBIST_CONTROL, 32'h0000_0200) != "" || model.read_error(REG_MBIST_STATUS, 32'h2) != "" ||
        model.read_error(REG_MBIST_CYCLES, 32'd1284) != "" || model.read_error(REG_MBIST_CYCLES, 32'd1285) == "") begin
      $display("ERROR model self-test: MBIST_CONTROL written while busy, or the result");
      failures++;
    end
    model.core_reset();
    if (model.read_error(REG_MBIST_CONTROL, 32'h0000_03FF) != "" || model.read_error(REG_MBIST_STATUS, 32'h0) != "" ||
        model.read_error(REG_MBIST_CYCLES, 32'h0) != "") begin
      $display("ERROR model self-test: MBIST registers after a core reset");
      failures++;
    end

    if (failures == 0)
      $display("model self-test passed");
    return failures;
  endfunction

endpackage
