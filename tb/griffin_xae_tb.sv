// ============================================================================
// griffin_xae_tb.sv   Griffin-XAE self-checking top-level testbench
// ============================================================================

module griffin_xae_tb;

  import xae_ref_pkg::*;
  import xae_sram_fault_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real SAMPLE_LEAD = 0.01;

  // REVISION of the release under test comes from the build, which defines
  // XAE_REVISION once for every run. Without it every run fails.
`ifdef XAE_REVISION
  localparam logic [31:0] EXPECTED_REVISION = `XAE_REVISION;
  localparam bit          REVISION_DEFINED  = 1'b1;
`else
  localparam logic [31:0] EXPECTED_REVISION = '0;
  localparam bit          REVISION_DEFINED  = 1'b0;
`endif

  string  test_name   = "workload";
  real    core_period = 1.0;
  real    link_period = 1.1111;
  real    hclk_period = 2.5;
  real    scan_period = 10.0;
  real    core_phase  = 0.0;
  real    link_phase  = 0.0;
  real    hclk_phase  = 0.0;
  int     seed        = 1;
  real    time_limit  = 300000.0;
  real    trace_from  = 0.0;
  real    trace_to    = 0.0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         core_clk         = 1'b0;
  logic         link_clk         = 1'b0;
  logic         hclk             = 1'b0;
  logic         scan_clk         = 1'b0;
  logic         core_rst_n       = 1'b0;
  logic         link_rst_n       = 1'b0;
  logic         hresetn          = 1'b0;
  logic         test_mode        = 1'b0;
  logic         scan_en          = 1'b0;
  logic         test_occ_core_en = 1'b0;
  logic         test_occ_link_en = 1'b0;
  logic [15:0]  scan_in          = '0;
  logic [15:0]  scan_out;

  logic         pld_in_valid     = 1'b0;
  logic [575:0] pld_in_data      = '0;
  logic         pld_out_valid;
  logic [575:0] pld_out_data;

  logic         desc_valid       = 1'b0;
  logic         desc_ready;
  logic [95:0]  desc_data        = '0;

  logic         tx_valid;
  logic         tx_ready         = 1'b0;
  logic [63:0]  tx_data;
  logic         tx_sof;
  logic         tx_eof;
  logic         tx_half;
  logic         tx_abort;
  logic         tx_port;

  logic         cmd_valid        = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data         = '0;
  logic         cmd_cpl_valid;
  logic         cmd_cpl_ready    = 1'b0;
  logic [31:0]  cmd_cpl_data;

  logic         ahb_hsel         = 1'b0;
  logic [11:0]  ahb_haddr        = '0;
  logic [1:0]   ahb_htrans       = 2'b00;
  logic         ahb_hwrite       = 1'b0;
  logic [2:0]   ahb_hsize        = 3'b010;
  logic [31:0]  ahb_hwdata       = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  griffin_xae dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Each domain is sampled SAMPLE_LEAD before its rising edge and driven on
  // its falling edge, so the bench never races the design's clock tree.
  event   core_sample;
  event   link_sample;
  event   hclk_sample;
  longint core_cycles = 0;
  longint link_cycles = 0;
  longint hclk_cycles = 0;

  task automatic run_core_clock();
    #(core_phase);
    forever begin
      #(core_period / 2.0 - SAMPLE_LEAD);
      core_cycles++;
      -> core_sample;
      #(SAMPLE_LEAD);
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  endtask

  task automatic run_link_clock();
    #(link_phase);
    forever begin
      #(link_period / 2.0 - SAMPLE_LEAD);
      link_cycles++;
      -> link_sample;
      #(SAMPLE_LEAD);
      link_clk = 1'b1;
      #(link_period / 2.0);
      link_clk = 1'b0;
    end
  endtask

  // Only the test-mode run starts scan_clk. It changes on its own edges, so
  // the bench drives test inputs at fixed offsets from them.
  task automatic run_scan_clock();
    forever begin
      #(scan_period / 2.0);
      scan_clk = 1'b1;
      #(scan_period / 2.0);
      scan_clk = 1'b0;
    end
  endtask

  task automatic run_hclk();
    #(hclk_phase);
    forever begin
      #(hclk_period / 2.0 - SAMPLE_LEAD);
      hclk_cycles++;
      -> hclk_sample;
      #(SAMPLE_LEAD);
      hclk = 1'b1;
      #(hclk_period / 2.0);
      hclk = 1'b0;
    end
  endtask

  // ==========================================================================
  // Errors
  // ==========================================================================

  int error_count = 0;
  int error_limit = 40;

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(string text);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR %s: %s", now_text(), text);
    if (error_count == error_limit) begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("%s: %s", now_text(), text);
  endfunction

  function automatic bit percent(int chance);
    return $urandom_range(99, 0) < chance;
  endfunction

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  realtime core_rise_time = -1.0e9;
  bit      judge          = 1'b0;
  bit      walk_done      = 1'b0;
  bit      core_window    = 1'b1;
  int      ahb_epoch      = 0;

  // Samples for which each reset has been low, counted by the monitors. A
  // reset takes effect, and ends, two to four cycles after its pin changes,
  // so it is taken as in effect from the fifth sample. Counting in the
  // monitors makes a reset edge in the same time step as a sample count in
  // one order only.
  int core_low_core   = 0;
  int core_low_link   = 0;
  int link_low_link   = 0;
  int link_high_link  = 0;
  bit link_reset_took = 1'b0;
  int ahb_low_hclk    = 0;
  int link_quiet      = 0;
  bit link_rst_last   = 1'b0;

  // a reset is asserted or ended within the last 20 link cycles
  function automatic bit reset_recent();
    return link_quiet < 20 || core_window;
  endfunction

  // ==========================================================================
  // Model and scoreboard state
  // ==========================================================================

  xae_model    model;
  owed_frame_t stale[$];
  int          frames_seen   = 0;
  int          frames_xfer   = 0;
  int          frames_cut    = 0;
  int          cuts_paired[3];
  int          frames_abort  = 0;
  int          records_seen  = 0;
  longint      sof_cycles[$];
  int          sof_kinds[$];
  bit          xfer_logging  = 1'b0;
  int          xfer_log_xid[$];
  logic [63:0] xfer_log_beat[$];
  longint      cmd_log_cycle[$];
  realtime     last_frame_time  = 0.0;
  realtime     last_record_time = 0.0;

  // ==========================================================================
  // Memory test as seen at the ports
  // ==========================================================================

  // The start is the first core sample with cmd_ready 0 after the start
  // write was issued, and DONE the first with cmd_ready 1 again, since the
  // block takes no command from the start until DONE.
  bit      mbist_watch        = 1'b0;
  bit      mbist_ended        = 1'b0;
  longint  mbist_start_cycle  = -1;
  realtime mbist_start_time   = 0.0;
  longint  mbist_done_cycle   = 0;
  realtime mbist_done_time    = 0.0;
  int      mbist_link_samples = 0;
  realtime mbist_poll_issued[$];
  realtime mbist_poll_ended[$];

  // OPENs waiting at the command port through a test, which the engine
  // follows from DONE on
  logic [127:0] mbist_track[$];

  // Descriptors accepted while D0 is held are counted as dropped. Those
  // accepted around a start whose D0 slot is not known are left unsettled
  // and reconciled with the counters after DONE.
  bit      desc_dropping      = 1'b0;
  bit      desc_unsettled_on  = 1'b0;
  int      desc_unsettled     = 0;

  // ==========================================================================
  // Reopened exchanges
  // ==========================================================================

  localparam int IDLE_RESOLVE = 300;

  int          tx_idle = 0;
  int          x_ignore_records[EXCHANGES];

  // frames and records logged for the directed cases
  bit          reopen_logging  = 1'b0;
  int          log_xid[$];
  int          log_kind[$];
  int          log_first[$];
  int          log_count[$];
  beat_t       log_beats[$];
  logic [31:0] log_records[$];

  // a descriptor is taken by the model at the D0 slot that the command stream shows
  bit           desc_defer      = 1'b0;
  logic [95:0]  desc_deferred[$];
  logic [127:0] defer_until     = '0;
  longint       defer_slot      = -1;
  longint       defer_open      = -1;
  int           defer_holes     = 0;

  function automatic int frame_kind(const ref beat_t seen[$]);
    int kind;
    kind = frame_kind_of(seen);
    return (kind < 0) ? KIND_ERSP : kind;
  endfunction

  // ==========================================================================
  // Payload pass-through
  // ==========================================================================

  int           pld_percent    = 50;
  bit           pld_in_seen_v[3];
  logic [575:0] pld_in_seen_d[3];
  logic [575:0] pld_out_last   = '0;
  int           pld_samples    = 0;
  int           pld_words      = 0;
  bit           test_clocks    = 1'b0;

  // In shift and capture the test-mode run drives and checks the payload
  // bus itself, because core_clk no longer clocks the stages.
  always @(negedge core_clk) begin
    if (!test_clocks) begin
      pld_in_valid <= percent(pld_percent);
      for (int i = 0; i < 18; i++)
        pld_in_data[32 * i +: 32] <= $urandom();
    end
  end

  // A word on the input before edge n+1 is at the output before edge n+3
  always @(core_sample) begin
    int slot;
    int from;
    slot = pld_samples % 3;
    from = (pld_samples + 1) % 3;
    if (test_clocks) begin
      pld_samples = 0;
    end else if (pld_samples >= 3) begin
      if (pld_in_seen_v[from]) begin
        pld_words++;
        if (pld_out_valid !== 1'b1 || pld_out_data !== pld_in_seen_d[from])
          fail($sformatf("payload word not at pld_out two cycles later (valid %b)", pld_out_valid));
      end else begin
        if (pld_out_valid !== 1'b0)
          fail("pld_out_valid without a word two cycles earlier");
        if (pld_out_data !== pld_out_last)
          fail("pld_out_data changed while pld_out_valid is 0");
      end
    end
    if (!test_clocks) begin
      pld_out_last        = pld_out_data;
      pld_in_seen_v[slot] = pld_in_valid;
      pld_in_seen_d[slot] = pld_in_data;
      pld_samples++;
    end
  end

  // ==========================================================================
  // Descriptor source
  // ==========================================================================

  logic [95:0] desc_direct[$];
  logic [95:0] desc_stream[EXCHANGES][$];
  int          desc_stream_xids[$];
  bit          desc_taken      = 1'b0;
  bit          desc_pause      = 1'b0;
  int          desc_gap        = 0;
  longint      desc_accepted   = 0;
  bit          desc_measure    = 1'b0;
  realtime     desc_times[$];
  int          desc_lost       = 0;

  function automatic bit desc_pending();
    return desc_direct.size() != 0 || desc_stream_xids.size() != 0 || desc_valid;
  endfunction

  function automatic void desc_push_stream(int xid, logic [95:0] word);
    if (desc_stream[xid].size() == 0)
      desc_stream_xids.push_back(xid);
    desc_stream[xid].push_back(word);
  endfunction

  function automatic void desc_flush();
    desc_direct.delete();
    foreach (desc_stream_xids[i])
      desc_stream[desc_stream_xids[i]].delete();
    desc_stream_xids.delete();
  endfunction

  always @(negedge link_clk) begin
    if (desc_taken)
      desc_valid <= 1'b0;
    if ((!desc_valid || desc_taken) && !desc_pause && !percent(desc_gap)) begin
      if (desc_direct.size() != 0) begin
        desc_valid <= 1'b1;
        desc_data  <= desc_direct.pop_front();
      end else if (desc_stream_xids.size() != 0) begin
        int index;
        int xid;
        index = $urandom_range(desc_stream_xids.size() - 1, 0);
        xid   = desc_stream_xids[index];
        desc_valid <= 1'b1;
        desc_data  <= desc_stream[xid].pop_front();
        if (desc_stream[xid].size() == 0)
          desc_stream_xids.delete(index);
      end
    end
    desc_taken = 1'b0;
  end

  // ==========================================================================
  // Command source
  // ==========================================================================

  logic [127:0] cmd_queue[$];
  bit           cmd_taken    = 1'b0;
  bit           cmd_pause    = 1'b0;
  int           cmd_gap      = 0;

  always @(negedge core_clk) begin
    if (cmd_taken)
      cmd_valid <= 1'b0;
    if ((!cmd_valid || cmd_taken) && !cmd_pause && !percent(cmd_gap) && cmd_queue.size() != 0) begin
      cmd_valid <= 1'b1;
      cmd_data  <= cmd_queue.pop_front();
    end
    cmd_taken = 1'b0;
  end

  // ==========================================================================
  // Sinks
  // ==========================================================================

  int tx_percent  = 100;
  bit tx_stall    = 1'b0;
  int tx_budget   = -1;
  int cpl_percent = 100;
  bit cpl_stall   = 1'b0;

  // tx_budget, when not negative, is the number of beats still to be taken
  always @(negedge link_clk)
    tx_ready <= !tx_stall && tx_budget != 0 && percent(tx_percent);

  always @(negedge core_clk)
    cmd_cpl_ready <= !cpl_stall && percent(cpl_percent);

  // ==========================================================================
  // Traffic engine: the initiators and the command processor
  // ==========================================================================

  localparam int X_FREE         = 0;
  localparam int X_WAIT_XFER    = 1;
  localparam int X_WAIT_REQUEUE = 2;
  localparam int X_DATA         = 3;
  localparam int X_DONE         = 4;
  localparam int X_POSTED       = 5;

  // xids 2040 to 2047 are never opened
  localparam int SPARE_XID = 2040;

  int          x_state[EXCHANGES];
  int unsigned x_length[EXCHANGES];
  bit          x_port[EXCHANGES];
  bit          x_nvme[EXCHANGES];
  bit          x_write[EXCHANGES];
  logic [15:0] x_ox[EXCHANGES];
  int          x_rport[EXCHANGES];
  bit          x_posted[EXCHANGES];
  realtime     x_post_time[EXCHANGES];
  int          x_resends[EXCHANGES];
  bit          x_requeued[EXCHANGES];
  int          done_list[$];
  int          engine_pool[$];
  int          engine_active   = 0;
  bit          engine_opening  = 1'b0;
  int          engine_target   = 16;
  int          opens_left      = 0;
  int          opened_total    = 0;
  bit          hold_status     = 1'b0;
  int          rports_used     = 8;
  int          p_write         = 80;
  int          p_nvme          = 40;
  int          p_zero          = 5;
  int          p_requeue_xfer  = 5;
  int          p_requeue_rsp   = 5;
  int          p_early_post    = 30;
  int          p_bad_desc      = 5;
  int          p_bad_cmd       = 2;
  int unsigned length_min      = 1;
  int unsigned length_max      = 20000;
  int unsigned chunk_min       = 1;
  int unsigned chunk_max       = 2048;
  int          post_delay_max  = 100;
  bit          engine_data     = 1'b1;
  int          p_reopen        = 0;
  int          reopens         = 0;

  initial begin
    foreach (x_state[i]) begin
      x_state[i]     = X_FREE;
      x_length[i]    = 0;
      x_port[i]      = 1'b0;
      x_nvme[i]      = 1'b0;
      x_write[i]     = 1'b0;
      x_ox[i]        = '0;
      x_rport[i]     = 0;
      x_posted[i]    = 1'b0;
      x_post_time[i] = 0.0;
      x_resends[i]   = 0;
      x_requeued[i]  = 1'b0;
    end
  end

  function automatic void engine_reset();
    foreach (x_state[i]) begin
      x_state[i]  = X_FREE;
      x_posted[i] = 1'b0;
    end
    done_list.delete();
    engine_active = 0;
  endfunction

  function automatic void engine_pool_set(int first, int last, int step);
    engine_pool.delete();
    for (int xid = first; xid <= last && xid < SPARE_XID; xid += step)
      engine_pool.push_back(xid);
  endfunction

  function automatic void engine_done(int xid);
    x_state[xid]     = X_DONE;
    x_post_time[xid] = $realtime + $urandom_range(post_delay_max, 0);
    done_list.push_back(xid);
  endfunction

  function automatic void open_exchange(int xid, bit port, logic [15:0] ox_id, int rport, bit nvme,
                                        bit write, int unsigned length);
    cmd_queue.push_back(open_word(xid, port, ox_id, rport, nvme, write, length));
    track_exchange(xid, port, ox_id, rport, nvme, write, length);
  endfunction

  // The engine follows an exchange whose OPEN is queued
  function automatic void track_exchange(int xid, bit port, logic [15:0] ox_id, int rport, bit nvme,
                                         bit write, int unsigned length);
    x_port[xid]     = port;
    x_ox[xid]       = ox_id;
    x_rport[xid]    = rport;
    x_nvme[xid]     = nvme;
    x_write[xid]    = write;
    x_length[xid]   = length;
    x_posted[xid]   = 1'b0;
    x_resends[xid]  = 0;
    x_requeued[xid] = 1'b0;
    engine_active++;
    opened_total++;
    if (write && length != 0)
      x_state[xid] = X_WAIT_XFER;
    else
      engine_done(xid);
  endfunction

  function automatic void engine_open(int xid);
    int unsigned length;
    length = percent(p_zero) ? 0 : $urandom_range(length_max, length_min);
    open_exchange(xid, 1'($urandom_range(1, 0)), 16'($urandom()), $urandom_range(rports_used - 1, 0),
                  percent(p_nvme), percent(p_write), length);
  endfunction

  // FCP exchanges get the FC-NVMe fields too, which they must ignore
  function automatic void post_status(int xid);
    cmd_queue.push_back(post_word(xid, percent(70) ? 8'h00 : 8'($urandom()), 7'($urandom()),
                                  16'($urandom()), 16'($urandom())));
    x_posted[xid] = 1'b1;
  endfunction

  // A descriptor that rule 1 drops or rule 3 flags, placed before the burst's last one
  function automatic void inject_bad_desc(int xid, int unsigned at, int unsigned remaining);
    int kind;
    kind = $urandom_range(5, 0);
    if (kind == 5 && remaining >= 65535)
      kind = 4;
    case (kind)
      0: desc_push_stream(xid, desc_word(xid, 0, x_port[xid], 4, at, x_ox[xid] ^ 16'h0100));
      1: desc_push_stream(xid, desc_word(xid, 0, !x_port[xid], 4, at, x_ox[xid]));
      2: desc_push_stream(xid, desc_word(xid, $urandom_range(3, 2), x_port[xid], 4, at, x_ox[xid]));
      3: desc_push_stream(xid, desc_word(SPARE_XID + $urandom_range(7, 0), 0, x_port[xid], 4, at,
                                         x_ox[xid]));
      4: desc_push_stream(xid, desc_word(xid, 0, x_port[xid], 4, (at == 0) ? 8 : at - 1, x_ox[xid]));
      default: desc_push_stream(xid, desc_word(xid, 0, x_port[xid], remaining + 1, at, x_ox[xid]));
    endcase
  endfunction

  // Data of one burst, as the initiator sends it after the FCP_XFER_RDY
  function automatic void send_burst(int xid, int unsigned offset, int unsigned burst);
    int unsigned remaining;
    int unsigned at;
    int unsigned length;
    bit          last_burst;
    x_state[xid] = X_DATA;
    remaining    = burst;
    at           = offset;
    last_burst   = (offset + burst == x_length[xid]);
    while (remaining > 0) begin
      length = min_u(remaining, $urandom_range(chunk_max, chunk_min));
      length = min_u(length, 65535);
      if (length != remaining) begin
        if (percent(p_bad_desc))
          inject_bad_desc(xid, at, remaining);
        if (percent(3))
          desc_push_stream(xid, desc_word(xid, 0, x_port[xid], 0, at, x_ox[xid]));
      end
      desc_push_stream(xid, desc_word(xid, (length == remaining || percent(p_bad_desc / 4)) ? 1 : 0,
                                      x_port[xid], length, at, x_ox[xid]));
      at        += length;
      remaining -= length;
    end
    if (last_burst && !hold_status && percent(p_early_post))
      post_status(xid);
  endfunction

  function automatic void engine_on_frame(int xid, int kind, const ref beat_t beats[$]);
    if (kind != KIND_XFER || xid < 0 || beats[2].data[63:48] != x_ox[xid])
      return;
    if (!engine_data) begin
      if (x_state[xid] == X_WAIT_XFER || x_state[xid] == X_WAIT_REQUEUE)
        x_state[xid] = X_DATA;
      return;
    end
    if (x_state[xid] == X_WAIT_XFER || x_state[xid] == X_DATA) begin
      if (!x_requeued[xid] && percent(p_requeue_xfer)) begin
        x_requeued[xid] = 1'b1;
        x_state[xid]    = X_WAIT_REQUEUE;
        cmd_queue.push_back(requeue_word(xid, 1'b0));
        return;
      end
      send_burst(xid, beats[3].data[63:32], beats[3].data[31:0]);
    end else if (x_state[xid] == X_WAIT_REQUEUE) begin
      send_burst(xid, beats[3].data[63:32], beats[3].data[31:0]);
    end
  endfunction

  function automatic void engine_on_desc(logic [95:0] word, int outcome);
    int xid;
    xid = int'(word[10:0]);
    if (x_state[xid] == X_DATA && outcome == DESC_MERGED && model.ctx[xid].bytes_received == x_length[xid] &&
        model.ctx[xid].burst_remaining == 0) begin
      if (x_posted[xid])
        x_state[xid] = X_POSTED;
      else
        engine_done(xid);
    end
  endfunction

  function automatic void engine_on_record(logic [31:0] word);
    int xid;
    xid = int'(word[10:0]);
    if (word[12:11] != KIND_REJECT && !word[13] && x_ignore_records[xid] > 0) begin
      x_ignore_records[xid]--;
      return;
    end
    if (word[12:11] == KIND_REJECT || word[13] || x_state[xid] != X_POSTED)
      return;
    if (x_resends[xid] == 0 && percent(p_requeue_rsp)) begin
      x_resends[xid]++;
      cmd_queue.push_back(requeue_word(xid, 1'b1));
    end else begin
      x_state[xid]  = X_FREE;
      x_posted[xid] = 1'b0;
      engine_active--;
    end
  endfunction

  function automatic void engine_on_cut(int xid, int kind);
    if (x_state[xid] == X_FREE)
      return;
    cmd_queue.push_back(requeue_word(xid, kind != KIND_XFER));
  endfunction

  // Leaves an exchange to the directed cases, off the engine's books
  function automatic void release_exchange(int xid);
    foreach (done_list[i])
      if (done_list[i] == xid) begin
        done_list.delete(i);
        break;
      end
    if (x_state[xid] != X_FREE)
      engine_active--;
    x_state[xid]  = X_FREE;
    x_posted[xid] = 1'b0;
  endfunction

  function automatic bit command_pending(int xid);
    if (cmd_valid && int'(cmd_data[14:4]) == xid)
      return 1'b1;
    foreach (cmd_queue[i])
      if (int'(cmd_queue[i][14:4]) == xid)
        return 1'b1;
    return 1'b0;
  endfunction

  // OPEN of an exchange with frames still owed. Its descriptors must all
  // have passed D0, because the model takes them at the link side and an
  // OPEN that overtakes one at D0 would drop it. The OPEN must also keep
  // every owed entry of the exchange within the tag's span.
  function automatic void engine_reopen();
    int candidates[$];
    int xid;
    bit other;
    foreach (model.owed[i]) begin
      xid = model.owed[i].xid;
      if (xid < SPARE_XID && x_state[xid] != X_FREE && desc_stream[xid].size() == 0 &&
          !(desc_valid && int'(desc_data[10:0]) == xid) && !command_pending(xid) &&
          $realtime - model.desc_time[xid] > 2000.0 &&
          model.ctx[xid].incarnation + 1 - model.oldest_owed(xid) < TAG_SPAN)
        candidates.push_back(xid);
    end
    if (candidates.size() == 0)
      return;
    xid   = candidates[$urandom_range(candidates.size() - 1, 0)];
    other = percent(50);
    release_exchange(xid);
    reopens++;
    open_exchange(xid, other ? !x_port[xid] : x_port[xid], x_ox[xid] ^ 16'($urandom_range(65535, 1)),
                  other ? (x_rport[xid] + 1) % rports_used : x_rport[xid], percent(p_nvme),
                  percent(p_write), percent(p_zero) ? 0 : $urandom_range(length_max, length_min));
  endfunction

  function automatic void inject_bad_command();
    int xid;
    xid = SPARE_XID + $urandom_range(7, 0);
    case ($urandom_range(4, 0))
      0: cmd_queue.push_back(command_word(percent(50) ? 0 : $urandom_range(15, 4), $urandom_range(2047, 0)));
      1: cmd_queue.push_back(open_word($urandom_range(2047, 0), 1'b0, 16'h1, 0, 1'b0, 1'b1,
                                       LENGTH_MAX + 1 + $urandom_range(1000, 0)));
      2: cmd_queue.push_back(post_word(xid, 8'h00));
      3: cmd_queue.push_back(requeue_word(xid, 1'b0));
      default: cmd_queue.push_back(requeue_word(xid, 1'b1));
    endcase
  endfunction

  task automatic engine_loop();
    forever begin
      repeat (4) @(core_sample);
      if (!core_rst_n || core_window)
        continue;

      // opens
      for (int tries = 0; tries < 8 && engine_opening && engine_active < engine_target &&
           opens_left != 0 && cmd_queue.size() < 8 && engine_pool.size() != 0; tries++) begin
        int xid;
        xid = engine_pool[$urandom_range(engine_pool.size() - 1, 0)];
        if (x_state[xid] == X_FREE) begin
          engine_open(xid);
          if (opens_left > 0)
            opens_left--;
        end
      end

      // status
      if (!hold_status)
        for (int i = done_list.size() - 1; i >= 0; i--) begin
          int xid;
          xid = done_list[i];
          if ($realtime >= x_post_time[xid] || x_posted[xid]) begin
            if (!x_posted[xid])
              post_status(xid);
            x_state[xid] = X_POSTED;
            done_list.delete(i);
          end
        end

      // rejected commands
      if (engine_opening && percent(p_bad_cmd))
        inject_bad_command();

      // reopened exchanges
      if (engine_opening && cmd_queue.size() < 8 && percent(p_reopen))
        engine_reopen();
    end
  endtask

  // ==========================================================================
  // Link domain monitor: descriptor acceptance and transmit bus
  // ==========================================================================

  beat_t       frame_seen[$];
  bit          in_frame        = 1'b0;
  bit          frame_ready_all = 1'b1;
  longint      frame_sof_cycle = 0;
  bit          tx_held         = 1'b0;
  beat_t       tx_last;
  bit          abort_due       = 1'b0;
  bit          eof_taken       = 1'b0;
  beat_t       cut_beats[$];
  int          cut_lengths[$];
  logic [31:0] cut_records[$];

  function automatic void on_desc_accepted(logic [95:0] word);
    int outcome;
    desc_accepted++;
    if (desc_measure)
      desc_times.push_back($realtime);
    if (!core_rst_n || core_window) begin
      desc_lost++;
      return;
    end
    if (desc_unsettled_on) begin
      desc_unsettled++;
      return;
    end
    if (model.mbist_busy || desc_dropping) begin
      model.drop_desc();
      return;
    end
    if (desc_defer) begin
      desc_deferred.push_back(word);
      return;
    end
    apply_desc(word);
  endfunction

  function automatic void apply_desc(logic [95:0] word);
    int outcome;
    outcome = model.apply_desc(word);
    engine_on_desc(word, outcome);
  endfunction

  function automatic void pair_cuts();
    while (cut_lengths.size() != 0 && cut_records.size() != 0) begin
      beat_t       partial[$];
      logic [31:0] word;
      string       text;
      int          count;
      count = cut_lengths.pop_front();
      for (int i = 0; i < count; i++)
        partial.push_back(cut_beats.pop_front());
      word = cut_records.pop_front();
      text = model.check_cut(partial, word);
      if (text != "") begin
        fail(text);
      end else begin
        cuts_paired[word[12:11]]++;
        engine_on_cut(int'(word[10:0]), int'(word[12:11]));
      end
    end
  endfunction

  function automatic void frame_done();
    string text;
    int    xid;
    int    kind;
    if (core_window) begin
      // frames already queued when a core reset began; check form and CRC only
      logic [31:0] residue;
      int          found;
      int          count;
      kind  = frame_kind(frame_seen);
      count = frame_crc_bytes(frame_seen.size()) + 4;
      if (frame_seen.size() < 5 || frame_seen.size() > 8 || frame_seen.size() == 6) begin
        fail($sformatf("frame of %0d beats during a core reset", frame_seen.size()));
        return;
      end
      residue = ~crc32_frame(frame_seen, count);
      xid     = int'(frame_seen[2].data[42:32]);
      found   = -1;
      foreach (stale[i])
        if (found < 0 && stale[i].xid == xid && same_class(stale[i].kind, kind))
          found = i;
      if (residue != CRC_RESIDUE || found < 0)
        fail($sformatf("frame for xid %0d kind %0d during a core reset was not owed or has a bad CRC",
                       xid, kind));
      else
        stale.delete(found);
      return;
    end
    text = model.check_frame(frame_seen, $realtime, xid, kind);
    if (text != "")
      fail(text);
    frames_seen++;
    last_frame_time = $realtime;
    if (reopen_logging) begin
      log_xid.push_back(xid);
      log_kind.push_back(kind);
      log_first.push_back(log_beats.size());
      log_count.push_back(frame_seen.size());
      foreach (frame_seen[i])
        log_beats.push_back(frame_seen[i]);
    end
    if (xid >= 0 && kind != KIND_XFER && x_state[xid] != X_FREE &&
        frame_seen[2].data[63:48] != x_ox[xid])
      x_ignore_records[xid]++;
    sof_cycles.push_back(frame_sof_cycle);
    sof_kinds.push_back(kind);
    if (kind == KIND_XFER)
      frames_xfer++;
    engine_on_frame(xid, kind, frame_seen);
    if (kind == KIND_XFER && xfer_logging) begin
      xfer_log_xid.push_back(xid);
      xfer_log_beat.push_back(frame_seen[3].data);
    end
  endfunction

  always @(link_sample) begin
    beat_t beat;
    bit    taken;
    bit    relaxed;

    // resets seen from the link domain
    core_low_link  = core_rst_n ? 0 : core_low_link + 1;
    link_low_link  = link_rst_n ? 0 : link_low_link + 1;
    link_high_link = link_rst_n ? link_high_link + 1 : 0;
    if (link_low_link > 4)
      link_reset_took = 1'b1;
    else if (link_high_link > 2)
      link_reset_took = 1'b0;
    link_quiet     = (!core_rst_n || !link_rst_n) ? 0 : link_quiet + 1;
    if (link_rst_n && !link_rst_last)
      link_reset_ended();
    link_rst_last = link_rst_n;

    // descriptor port
    if (judge) begin
      if (desc_ready === 1'b1 && (link_low_link > 4 || core_low_link > 4))
        fail("desc_ready is 1 while a reset is in effect");
      if (desc_ready === 1'b1 && link_reset_took && link_rst_n)
        fail("desc_ready is 1 less than two link cycles after the link reset ended");
      if (desc_ready === 1'b1 && core_rst_n && $realtime - core_rise_time < 256.0 * core_period)
        fail("desc_ready is 1 during the context walk");
      mbist_link_samples = model.mbist_busy ? mbist_link_samples + 1 : 0;
      if (desc_ready === 1'b1 && mbist_link_samples > 3)
        fail("desc_ready is 1 during the memory test");
      if (core_rst_n && !walk_done && desc_ready === 1'b1) begin
        walk_done     = 1'b1;
        walk_ended();
      end
      if (desc_valid && desc_ready === 1'b1) begin
        desc_taken = 1'b1;
        on_desc_accepted(desc_data);
      end
    end

    // transmit bus
    beat.data  = tx_data;
    beat.sof   = tx_sof;
    beat.eof   = tx_eof;
    beat.half  = tx_half & tx_eof;
    beat.abort = tx_abort & tx_eof;
    beat.port  = tx_port;
    taken      = tx_valid && tx_ready;
    relaxed    = reset_recent();

    // optional trace of the link side
    if ($realtime >= trace_from && $realtime < trace_to)
      $display("%s: link_rst_n %b core_rst_n %b desc %b/%b tx %b/%b %s", now_text(), link_rst_n,
               core_rst_n, desc_valid, desc_ready, tx_valid, tx_ready, beat_text(beat));

    if (judge) begin
      bit still_held;
      still_held = tx_held && tx_valid && beat == tx_last;

      if (tx_valid !== 1'b0 && tx_valid !== 1'b1)
        fail("tx_valid is unknown");
      if (tx_valid && link_low_link > 4)
        fail("tx_valid is 1 while the link reset is in effect");
      if (tx_valid && link_reset_took && link_rst_n)
        fail("tx_valid is 1 less than two link cycles after the link reset ended");
      if (tx_valid && core_low_link > 4 && !(tx_eof && tx_abort) && !still_held)
        fail("tx_valid is 1 during a core reset with neither the beat held from before it nor an abort beat");
      if (eof_taken && tx_valid)
        fail("no idle cycle between two frames");

      // Only a link reset may withdraw a beat, so a core reset does not relax this
      if (tx_held && link_low_link == 0 && link_high_link > 1 && !still_held)
        fail($sformatf("a beat or its controls changed before it was taken (1.4)%s: held %s, now tx_valid %b %s",
                       core_window ? " at a core reset" : "", beat_text(tx_last), tx_valid, beat_text(beat)));

      if (abort_due && core_low_link <= 4 && tx_valid && !(tx_eof && tx_abort) && !still_held)
        fail($sformatf("the frame in flight at a core reset went on without its abort beat (6): %s",
                       beat_text(beat)));
      // The builder makes a beat a core cycle and the link side starts a frame
      // on its first beat, so gaps are checked only with link_clk the slower.
      if (in_frame && !tx_valid && frame_ready_all && !relaxed && link_period > core_period)
        fail("gap inside a frame while tx_ready is 1");
      if (in_frame && !tx_ready)
        frame_ready_all = 1'b0;

      eof_taken = taken && tx_eof;
      tx_held   = tx_valid && !tx_ready;
      tx_last   = beat;

      tx_idle = (tx_valid !== 1'b0 || in_frame || core_window) ? 0 : tx_idle + 1;
      if (tx_idle >= IDLE_RESOLVE && model.owed.size() != 0)
        model.drop_replaced();

      if (taken && tx_budget > 0)
        tx_budget--;

      if (taken) begin
        if (tx_eof && tx_abort) begin
          if (tx_data != 0)
            fail("abort beat with data not 0");
          if (core_rst_n && $realtime - core_rise_time > 600.0 * core_period)
            fail("abort beat without a core reset");
          frames_abort++;
          in_frame = 1'b0;
          frame_seen.delete();
        end else begin
          if (!in_frame) begin
            if (!tx_sof) begin
              fail($sformatf("beat outside a frame: %s", beat_text(beat)));
            end else begin
              in_frame        = 1'b1;
              frame_ready_all = 1'b1;
              frame_sof_cycle = link_cycles;
              frame_seen.delete();
            end
          end else if (tx_sof) begin
            fail("tx_sof inside a frame");
          end
          if (in_frame) begin
            if (frame_seen.size() != 0 && tx_port != frame_seen[0].port)
              fail("tx_port changed inside a frame");
            frame_seen.push_back(beat);
            if (tx_eof) begin
              in_frame = 1'b0;
              frame_done();
            end else if (frame_seen.size() >= 8) begin
              fail("frame longer than eight beats");
              in_frame = 1'b0;
            end
          end
        end
      end

      // the frame on the bus when a core reset takes effect ends with the abort beat
      if (link_low_link > 4 || (taken && tx_eof))
        abort_due = 1'b0;
      else if (core_low_link == 5)
        abort_due = in_frame || (tx_valid && !taken);
    end
  end

  // A frame still open when the link reset ends was cut
  function automatic void link_reset_ended();
    if (in_frame) begin
      in_frame = 1'b0;
      if (!core_window) begin
        frames_cut++;
        cut_lengths.push_back(frame_seen.size());
        foreach (frame_seen[i])
          cut_beats.push_back(frame_seen[i]);
        pair_cuts();
      end
      frame_seen.delete();
    end
  endfunction

  // ==========================================================================
  // Core domain monitor: commands and completion records
  // ==========================================================================

  bit          cpl_held  = 1'b0;
  logic [31:0] cpl_last  = '0;
  longint      cmd_accepted = 0;

  always @(core_sample) begin
    core_low_core = core_rst_n ? 0 : core_low_core + 1;
    if (judge) begin
      // ready during reset and the walk
      if (cmd_ready === 1'b1 && core_low_core > 4)
        fail("cmd_ready is 1 while the core reset is in effect");
      if (cmd_ready === 1'b1 && core_rst_n && $realtime - core_rise_time < 256.0 * core_period)
        fail("cmd_ready is 1 during the context walk");
      if (core_rst_n && !walk_done && cmd_ready === 1'b1) begin
        walk_done     = 1'b1;
        walk_ended();
      end
      if (core_rst_n && !walk_done && $realtime - core_rise_time > 600.0 * core_period &&
          $realtime - core_rise_time < 600.0 * core_period + 1.5 * core_period)
        fail("cmd_ready still 0 600 cycles after the core reset");

      // memory test: cmd_ready falls at the start and rises at DONE
      if (mbist_watch && mbist_start_cycle < 0 && cmd_ready !== 1'b1 && core_rst_n) begin
        mbist_start_cycle = core_cycles;
        mbist_start_time  = $realtime;
      end
      if (model.mbist_busy && mbist_start_cycle >= 0 && !mbist_ended && core_rst_n && cmd_ready === 1'b1)
        mbist_done_seen();

      // a command held back while a descriptor waits: the descriptor took D0
      if (cmd_valid && cmd_ready !== 1'b1 && core_rst_n && !core_window && desc_defer) begin
        defer_holes++;
        if (desc_deferred.size() != 0 && defer_slot < 0) begin
          defer_slot = core_cycles;
          while (desc_deferred.size() != 0)
            apply_desc(desc_deferred.pop_front());
        end
      end

      // commands
      if (cmd_valid && cmd_ready === 1'b1) begin
        cmd_taken = 1'b1;
        cmd_accepted++;
        if (xfer_logging)
          cmd_log_cycle.push_back(core_cycles);
        if (core_rst_n && !core_window) begin
          void'(model.apply_command(cmd_data));
          tag_span: assert (model.alarms.size() == 0)
            else fail($sformatf("tag span: %s", model.alarms[0]));
          model.alarms.delete();
        end
        if (desc_defer && cmd_data == defer_until) begin
          defer_open = core_cycles;
          desc_defer = 1'b0;
          while (desc_deferred.size() != 0)
            apply_desc(desc_deferred.pop_front());
        end
      end

      // completion records
      if (cmd_cpl_valid === 1'b1 && core_low_core > 4)
        fail("cmd_cpl_valid is 1 while the core reset is in effect");
      if (cpl_held && core_rst_n && !core_window && (cmd_cpl_valid !== 1'b1 || cmd_cpl_data != cpl_last))
        fail("completion record changed before it was taken");
      cpl_held = cmd_cpl_valid && !cmd_cpl_ready;
      cpl_last = cmd_cpl_data;
      if (cmd_cpl_valid === 1'b1 && cmd_cpl_ready && !core_window) begin
        records_seen++;
        last_record_time = $realtime;
        if (cmd_cpl_data[13]) begin
          cut_records.push_back(cmd_cpl_data);
          pair_cuts();
        end else if (!model.take_completion(cmd_cpl_data)) begin
          if (reopen_logging)
            log_records.push_back(cmd_cpl_data);
          fail($sformatf("completion record not owed: %s", completion_text(cmd_cpl_data)));
        end else begin
          if (reopen_logging)
            log_records.push_back(cmd_cpl_data);
          engine_on_record(cmd_cpl_data);
        end
      end
    end
  end

  // ==========================================================================
  // Core reset sequencing
  // ==========================================================================

  always @(negedge core_rst_n) begin
    walk_done      = 1'b0;
    core_window    = 1'b1;
    stale = model.owed;
    model.core_reset();
    mbist_watch       = 1'b0;
    desc_dropping     = 1'b0;
    desc_unsettled_on = 1'b0;
    mbist_track.delete();
    desc_deferred.delete();
    desc_defer = 1'b0;
    engine_reset();
    cut_beats.delete();
    cut_lengths.delete();
    cut_records.delete();
    desc_flush();
    cmd_queue.delete();
  end

  always @(posedge core_rst_n)
    core_rise_time = $realtime;

  function automatic void walk_ended();
    core_window = 1'b0;
    stale.delete();
    if (in_frame && link_rst_n) begin
      fail("a frame in flight at the core reset was not ended with an abort beat");
      in_frame = 1'b0;
      frame_seen.delete();
    end
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct {
    bit          select;
    bit          write;
    logic [1:0]  trans;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
  } ahb_request_t;

  typedef struct {
    bit          error;
    logic [31:0] rdata;
    int          waits;
    bit          lost;
  } ahb_response_t;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  bit ahb_busy          = 1'b0;
  bit ahb_reset_seen    = 1'b0;

  always @(hclk_sample) begin
    if ($realtime >= trace_from && $realtime < trace_to)
      $display("%s: hresetn %b core_rst_n %b walk_done %b hsel %b htrans %b haddr %03h hreadyout %b hresp %b hrdata %08h",
               now_text(), hresetn, core_rst_n, walk_done, ahb_hsel, ahb_htrans, ahb_haddr,
               ahb_hreadyout, ahb_hresp, ahb_hrdata);
    ahb_low_hclk = hresetn ? 0 : ahb_low_hclk + 1;
    if (!hresetn)
      ahb_reset_seen = 1'b1;
    if (judge && ahb_low_hclk > 5 && ahb_hreadyout !== 1'b1)
      fail("ahb_hreadyout is not 1 while hresetn is low");
  end

  always @(negedge hresetn)
    ahb_epoch++;

  function automatic ahb_request_t ahb_single(bit write, logic [11:0] address, logic [31:0] wdata,
                                              logic [2:0] size = 3'b010);
    ahb_request_t request;
    request.select  = 1'b1;
    request.write   = write;
    request.trans   = HTRANS_NONSEQ;
    request.address = address;
    request.size    = size;
    request.wdata   = wdata;
    return request;
  endfunction

  task automatic ahb_drive_address(const ref ahb_request_t requests[$], input int index);
    if (index < requests.size()) begin
      ahb_hsel   <= requests[index].select;
      ahb_htrans <= requests[index].trans;
      ahb_haddr  <= requests[index].address;
      ahb_hwrite <= requests[index].write;
      ahb_hsize  <= requests[index].size;
    end else begin
      ahb_hsel   <= 1'b0;
      ahb_htrans <= HTRANS_IDLE;
    end
  endtask

  // Transfers are made by one process, to which ahb_run hands them in the
  // same time step. Verilator copies a task into every place that calls it,
  // and a copy of the whole transfer at each register access made the bench
  // take many minutes to compile.
  ahb_request_t  ahb_slot_requests[$];
  ahb_response_t ahb_slot_responses[$];
  bit            ahb_slot_full = 1'b0;
  bit            ahb_slot_done = 1'b0;

  task automatic ahb_run(input ahb_request_t requests[$], output ahb_response_t responses[$]);
    while (ahb_busy)
      @(negedge hclk);
    ahb_busy          = 1'b1;
    ahb_slot_requests = requests;
    ahb_slot_done     = 1'b0;
    ahb_slot_full     = 1'b1;
    wait (ahb_slot_done);
    responses = ahb_slot_responses;
    ahb_busy  = 1'b0;
  endtask

  task automatic ahb_server();
    forever begin
      wait (ahb_slot_full);
      ahb_slot_full = 1'b0;
      ahb_transfer(ahb_slot_requests, ahb_slot_responses);
      ahb_slot_done = 1'b1;
    end
  endtask

  // Pipelined transfers: the next address phase overlaps the data phase
  task automatic ahb_transfer(input ahb_request_t requests[$], output ahb_response_t responses[$]);
    int            address_index;
    int            data_index;
    bit            error_first;
    int            waits;
    int            epoch;
    bit            started;
    ahb_response_t response;

    responses.delete();
    address_index = 0;
    data_index    = -1;
    error_first   = 1'b0;
    waits         = 0;
    ahb_reset_seen = 1'b0;
    epoch         = ahb_epoch;
    @(negedge hclk);
    ahb_drive_address(requests, 0);
    while (address_index < requests.size() || data_index >= 0) begin
      @(hclk_sample);
      started = 1'b0;
      if (data_index >= 0) begin
        if (ahb_hreadyout !== 1'b1) begin
          waits++;
          if (ahb_hresp === 1'b1)
            error_first = 1'b1;
          else if (error_first)
            fail("AHB ERROR response: first cycle not followed by the second");
          if (waits > 4000) begin
            fail($sformatf("AHB transfer to 0x%03h never ended", requests[data_index].address));
            break;
          end
        end else begin
          response.error = (ahb_hresp === 1'b1);
          response.rdata = ahb_hrdata;
          response.waits = waits;
          response.lost  = (epoch != ahb_epoch) || ahb_reset_seen;
          if (response.error && !error_first && !response.lost)
            fail($sformatf("AHB ERROR response to 0x%03h without its first cycle",
                           requests[data_index].address));
          if (!response.error && error_first && !response.lost)
            fail("AHB response turned from ERROR to OKAY");
          if (requests[data_index].write && requests[data_index].trans[1] && !response.error &&
              !response.lost)
            model.register_write(requests[data_index].address, requests[data_index].wdata, $realtime);
          responses.push_back(response);
          data_index  = -1;
          error_first = 1'b0;
          waits       = 0;
        end
      end
      if (ahb_hreadyout === 1'b1 && address_index < requests.size()) begin
        data_index = address_index;
        address_index++;
        started = 1'b1;
        if (!requests[data_index].select) begin
          response = '{default: '0};
          responses.push_back(response);
          data_index = -1;
        end
      end
      @(negedge hclk);
      if (started)
        ahb_hwdata <= requests[address_index - 1].wdata;
      ahb_drive_address(requests, address_index);
    end
    ahb_hsel   <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
  endtask

  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size,
                            output ahb_response_t response);
    ahb_request_t  requests[$];
    ahb_response_t responses[$];
    requests.push_back(ahb_single(write, address, wdata, size));
    ahb_run(requests, responses);
    if (responses.size() != 0)
      response = responses[0];
    else
      response = '{default: '0, lost: 1'b1};
  endtask

  // Write that must end OKAY; the model takes it when it has ended
  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    ahb_response_t response;
    ahb_access(1'b1, address, data, 3'b010, response);
    if (response.lost)
      return;
    if (response.error)
      fail($sformatf("AHB write to 0x%03h ended with ERROR", address));
  endtask

  // Read that must end OKAY with the model's value where it is definite
  task automatic reg_check(logic [11:0] address);
    ahb_response_t response;
    string         text;
    ahb_access(1'b0, address, '0, 3'b010, response);
    if (response.lost)
      return;
    text = model.read_error(address, response.rdata);
    if (response.error)
      fail($sformatf("AHB read of 0x%03h ended with ERROR", address));
    else if (text != "")
      fail(text);
  endtask

  task automatic expect_ahb_error(bit write, logic [11:0] address, logic [31:0] data, string during);
    ahb_response_t response;
    ahb_access(write, address, data, 3'b010, response);
    if (!response.lost && !response.error)
      fail($sformatf("AHB %s of 0x%03h %s ended OKAY, ERROR expected", write ? "write" : "read",
                     address, during));
  endtask

  // One call of reg_check each, since Verilator copies a task into every
  // place that calls it
  task automatic check_registers();
    logic [11:0] addresses[$];
    addresses = '{REG_ID, REG_STATUS, REG_MAX_BURST, REG_REVISION};
    for (int i = 0; i < COUNTERS; i++)
      addresses.push_back(REG_DESC_MERGED + 12'(4 * i));
    for (int k = 0; k < 8; k++)
      addresses.push_back(REG_MBIST_CONTROL + 12'(4 * k));
    foreach (addresses[i])
      reg_check(addresses[i]);
  endtask

  task automatic check_mbist_registers();
    for (int k = 0; k < 8; k++)
      reg_check(REG_MBIST_CONTROL + 12'(4 * k));
  endtask

  task automatic read_stale(output logic [31:0] value);
    ahb_response_t response;
    ahb_access(1'b0, REG_STALE_DROPPED, '0, 3'b010, response);
    value = response.rdata;
    if (response.error)
      fail("AHB read of STALE_DROPPED ended with ERROR");
  endtask

  // Templates of remote ports, lower half first
  task automatic write_templates(int first, int count);
    ahb_request_t  requests[$];
    ahb_response_t responses[$];
    for (int r = first; r < first + count; r++)
      for (int w = 0; w < 4; w++) begin
        requests.push_back(ahb_single(1'b1, REG_TEMPLATE + 12'(8 * (4 * r + w)), $urandom()));
        requests.push_back(ahb_single(1'b1, REG_TEMPLATE + 12'(8 * (4 * r + w) + 4), $urandom()));
      end
    ahb_run(requests, responses);
    foreach (responses[i])
      if (!responses[i].lost && responses[i].error)
        fail($sformatf("template write to 0x%03h ended with ERROR", requests[i].address));
  endtask

  task automatic check_templates(int first, int count);
    ahb_request_t  requests[$];
    ahb_response_t responses[$];
    for (int r = first; r < first + count; r++)
      for (int h = 0; h < 8; h++)
        requests.push_back(ahb_single(1'b0, REG_TEMPLATE + 12'(32 * r + 4 * h), '0));
    ahb_run(requests, responses);
    foreach (responses[i]) begin
      logic [31:0] value;
      if (responses[i].lost)
        continue;
      if (model.register_value(requests[i].address, value) &&
          (responses[i].error || responses[i].rdata !== value))
        fail($sformatf("template 0x%03h reads 0x%08h (error %0d), model 0x%08h",
                       requests[i].address, responses[i].rdata, responses[i].error, value));
    end
  endtask

  // Reads for activity; counters only rise and never pass the model
  bit          ahb_background_on = 1'b0;
  logic [31:0] counter_seen[COUNTERS];

  task automatic ahb_background();
    foreach (counter_seen[i])
      counter_seen[i] = '0;
    while (ahb_background_on) begin
      int          pick;
      logic [11:0] address;
      pick = $urandom_range(9, 0);
      if (pick < 3) begin
        address = (pick == 0) ? REG_ID : (pick == 1) ? REG_STATUS : REG_MAX_BURST;
        reg_check(address);
      end else if (pick < 6) begin
        reg_check(REG_TEMPLATE + 12'(4 * $urandom_range(8 * rports_used - 1, 0)));
      end else begin
        ahb_response_t response;
        int            index;
        index = $urandom_range(COUNTERS - 1, 0);
        if (index == CNT_CUT || index == CNT_STALE)
          index = CNT_MERGED;
        ahb_access(1'b0, REG_DESC_MERGED + 12'(4 * index), '0, 3'b010, response);
        if (!response.lost && !response.error && core_rst_n && !core_window) begin
          if (response.rdata < counter_seen[index] || response.rdata > model.counter[index])
            fail($sformatf("counter 0x%03h reads %0d: before %0d, model %0d",
                           REG_DESC_MERGED + 12'(4 * index), response.rdata, counter_seen[index],
                           model.counter[index]));
          counter_seen[index] = response.rdata;
        end
      end
      repeat ($urandom_range(6, 0)) @(negedge hclk);
    end
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic wait_core(int cycles);
    repeat (cycles) @(core_sample);
  endtask

  task automatic wait_link(int cycles);
    repeat (cycles) @(link_sample);
  endtask

  // The end of the walk reaches the AHB side through a synchronizer, so a
  // transfer started within a few hclk cycles of cmd_ready may still end with
  // ERROR. The first register access waits eight hclk cycles.
  task automatic wait_walk();
    realtime start;
    start = $realtime;
    while (!walk_done || !core_rst_n) begin
      @(core_sample);
      if ($realtime - start > 5000.0) begin
        fail("the context walk did not end");
        return;
      end
    end
    repeat (8) @(hclk_sample);
  endtask

  task automatic wait_desc_sent();
    while (desc_pending())
      wait_link(1);
  endtask

  task automatic wait_state_leaves(int xid, int state);
    realtime start;
    start = $realtime;
    while (x_state[xid] == state) begin
      wait_core(1);
      if ($realtime - start > 5000.0) begin
        fail($sformatf("exchange %0d waits in state %0d", xid, state));
        return;
      end
    end
  endtask

  task automatic wait_owed_none(realtime limit);
    realtime start;
    start = $realtime;
    while (model.owed.size() != 0) begin
      wait_core(1);
      if ($realtime - start > limit) begin
        fail($sformatf("%0d frames still owed after %0.0f ns", model.owed.size(), limit));
        return;
      end
    end
  endtask

  // Sources empty, then time for the counters to cross
  task automatic settle();
    realtime start;
    start = $realtime;
    while (desc_pending() || cmd_queue.size() != 0 || cmd_valid || model.owed.size() != 0 ||
           model.owed_completion.size() != 0) begin
      wait_core(1);
      if ($realtime - start > 10000.0) begin
        fail("sources, frames or records did not settle");
        break;
      end
    end
    wait_core(100);
  endtask

  function automatic bit traffic_idle();
    return !desc_pending() && cmd_queue.size() == 0 && !cmd_valid && model.owed.size() == 0 &&
           model.owed_completion.size() == 0 && !in_frame && cut_lengths.size() == 0 &&
           cut_records.size() == 0 && engine_active == 0;
  endfunction

  task automatic drain(realtime limit);
    realtime start;
    start = $realtime;
    engine_opening = 1'b0;
    hold_status    = 1'b0;
    while (!traffic_idle()) begin
      @(core_sample);
      if ($realtime - start > limit) begin
        fail($sformatf("traffic did not drain in %0.0f ns: %0d frames and %0d records owed, %0d exchanges active, descriptors %0d, commands %0d, cut %0d/%0d",
                       limit, model.owed.size(), model.owed_completion.size(), engine_active,
                       desc_pending(), cmd_queue.size() + cmd_valid, cut_lengths.size(),
                       cut_records.size()));
        foreach (model.owed[i])
          if (i < 8)
            $display("  owed frame: xid %0d kind %0d", model.owed[i].xid, model.owed[i].kind);
        foreach (model.owed_completion[i])
          if (i < 8)
            $display("  owed record: %s", completion_text(model.owed_completion[i]));
        return;
      end
    end
    // counters cross the domains after the last event
    wait_core(100);
  endtask

  task automatic wait_frames(int count, realtime limit);
    realtime start;
    start = $realtime;
    while (frames_seen < count) begin
      @(link_sample);
      if ($realtime - start > limit) begin
        fail($sformatf("only %0d of %0d frames after %0.0f ns", frames_seen, count, limit));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic pulse_core_reset(real length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_link_reset(real length);
    link_rst_n = 1'b0;
    #(length);
    link_rst_n = 1'b1;
  endtask

  task automatic pulse_ahb_reset(real length);
    hresetn = 1'b0;
    #(length);
    hresetn = 1'b1;
  endtask

  // Start-up: resets from time 0, then the walk, ID, STATUS and templates
  task automatic start_up(real core_length, real link_length, real ahb_length);
    fork
      begin #(core_length); core_rst_n = 1'b1; core_rise_time = $realtime; end
      begin #(link_length); link_rst_n = 1'b1; end
      begin #(ahb_length);  hresetn    = 1'b1; end
      begin #(10.0);        judge      = 1'b1; end
    join
    wait_walk();
    reg_check(REG_ID);
    reg_check(REG_STATUS);
    check_registers();
    write_templates(0, rports_used);
  endtask

  // After a core reset: registers at reset values, then traffic again
  task automatic restart_after_core_reset(logic [31:0] max_burst);
    bit opening;
    opening        = engine_opening;
    engine_opening = 1'b0;
    wait_walk();
    settle();
    check_registers();
    if (max_burst != MAX_BURST_RESET)
      reg_write(REG_MAX_BURST, max_burst);
    engine_opening = opening;
  endtask

  // ==========================================================================
  // Memory test
  // ==========================================================================

  // Core cycles that an idle block may add to the run and the restore walk:
  // the wait, the hand-over to the walk and the return to traffic
  localparam int MBIST_SLACK = 32;

  // the core_clk edge before a sample
  function automatic realtime core_edge(realtime sample);
    return sample + SAMPLE_LEAD - core_period;
  endfunction

  // DONE seen at the command port. Every frame and completion owed at the
  // start must have gone in the wait phase, before the run and the walk.
  function automatic void mbist_done_seen();
    int unsigned cycles;
    realtime     run_start;
    mbist_ended      = 1'b1;
    mbist_done_cycle = core_cycles;
    mbist_done_time  = $realtime;
    cycles           = mbist_run_cycles(model.mbist_select);
    run_start        = $realtime - real'(cycles + WALK_CYCLES) * core_period;
    if (model.owed.size() != 0)
      fail($sformatf("memory test: %0d frames owed at DONE, the first for xid %0d kind %0d",
                     model.owed.size(), model.owed[0].xid, model.owed[0].kind));
    if (model.owed_completion.size() != 0)
      fail($sformatf("memory test: %0d completion records owed at DONE, the first %s",
                     model.owed_completion.size(), completion_text(model.owed_completion[0])));
    if (last_frame_time > run_start)
      fail($sformatf("memory test: a frame ended at %0.3f ns, less than the run and walk (%0d cycles) before DONE",
                     last_frame_time, cycles + WALK_CYCLES));
    if (last_record_time > run_start)
      fail($sformatf("memory test: a completion record was taken at %0.3f ns, less than the run and walk (%0d cycles) before DONE",
                     last_record_time, cycles + WALK_CYCLES));
    model.mbist_finish();
    if (model.mbist_unknown != "")
      fail({"memory test prediction: ", model.mbist_unknown});
    engine_reset();
    while (mbist_track.size() != 0) begin
      logic [127:0] word;
      word = mbist_track.pop_front();
      track_exchange(int'(word[14:4]), word[15], word[31:16], int'(word[37:32]), word[38], word[39],
                     word[95:64]);
    end
    desc_dropping     = 1'b0;
    desc_unsettled_on = 1'b0;
  endfunction

  // The start write, which must end OKAY once the block has stopped taking commands
  task automatic mbist_begin(logic [9:0] select, bit expect_fall = 1'b1);
    mbist_watch       = 1'b1;
    mbist_ended       = 1'b0;
    mbist_start_cycle = -1;
    mbist_poll_issued.delete();
    mbist_poll_ended.delete();
    reg_write(REG_MBIST_CONTROL, MBIST_START | {22'h0, select});
    if (expect_fall && mbist_start_cycle < 0)
      fail("memory test: the start write ended OKAY while cmd_ready was still 1");
    if (!model.mbist_busy)
      fail($sformatf("memory test: the start write of SELECT 0x%03h was lost", select));
  endtask

  // A read while the test may end. The model's value is taken when the read
  // is issued and when it ends, and the block's must be one of them.
  task automatic reg_check_during(logic [11:0] address);
    ahb_response_t response;
    logic [31:0]   at_issue;
    logic [31:0]   at_end;
    bit            known;
    realtime       issued;
    known  = model.register_value(address, at_issue);
    issued = $realtime;
    ahb_access(1'b0, address, '0, 3'b010, response);
    if (response.lost)
      return;
    if (address == REG_MBIST_STATUS && !mbist_ended) begin
      mbist_poll_issued.push_back(issued);
      mbist_poll_ended.push_back($realtime);
    end
    known = model.register_value(address, at_end) && known;
    if (response.error)
      fail($sformatf("AHB read of 0x%03h ended with ERROR while the memory test ran", address));
    else if (known && response.rdata !== at_issue && response.rdata !== at_end)
      fail({"during the memory test: ", model.read_error(address, response.rdata)});
  endtask

  // Polls MBIST_STATUS and STATUS until DONE
  task automatic mbist_wait_done(realtime limit);
    realtime start;
    start = $realtime;
    while (!mbist_ended && mbist_watch) begin
      for (int k = 0; k < 2; k++)
        reg_check_during((k == 0) ? REG_MBIST_STATUS : REG_STATUS);
      if ($realtime - start > limit) begin
        fail($sformatf("memory test: no DONE %0.0f ns after the start", limit));
        mbist_watch = 1'b0;
        return;
      end
    end
    mbist_watch = 1'b0;
  endtask

  // Registers after DONE, and the time from the start to DONE. With the
  // block idle it is the run and the walk and at most MBIST_SLACK cycles.
  task automatic mbist_check_done(bit idle);
    longint measured;
    longint least;
    least    = longint'(mbist_run_cycles(model.mbist_select)) + WALK_CYCLES;
    measured = mbist_done_cycle - mbist_start_cycle;
    wait_core(4);
    for (int k = 0; k < 9; k++)
      reg_check((k == 8) ? REG_STATUS : REG_MBIST_CONTROL + 12'(4 * k));
    note($sformatf("memory test of SELECT 0x%03h: DONE %0d core cycles after the start, run and walk %0d; %s, MEMORY_FAIL 0x%03h",
                   model.mbist_select, measured, least, mbist_fail_text(model.mbist.fail),
                   model.mbist.memory_fail));
    if (measured < least)
      fail($sformatf("memory test: DONE %0d core cycles after the start, the run and walk take %0d",
                     measured, least));
    if (idle && measured > least + MBIST_SLACK)
      fail($sformatf("memory test of an idle block: DONE %0d core cycles after the start, at most %0d expected",
                     measured, least + MBIST_SLACK));
  endtask

  // At least one MBIST_STATUS read lay in the restore walk, the last
  // WALK_CYCLES before DONE
  function automatic void mbist_check_walk_reads();
    int in_walk;
    in_walk = 0;
    foreach (mbist_poll_issued[i])
      if (mbist_poll_issued[i] > mbist_done_time - real'(WALK_CYCLES - 8) * core_period &&
          mbist_poll_ended[i] < mbist_done_time - 16.0 * core_period)
        in_walk++;
    if (in_walk == 0)
      fail("memory test: no MBIST_STATUS read lay in the restore walk");
    else
      note($sformatf("memory test: %0d MBIST_STATUS reads ended OKAY in the restore walk", in_walk));
  endfunction

  task automatic mbist_test(logic [9:0] select, realtime limit, bit idle = 1'b1);
    mbist_begin(select);
    mbist_wait_done(limit);
    mbist_check_done(idle);
  endtask

  // One fault in one memory, tested alone so that the fault gives the first
  // failure of the run. The model must predict a failure, so that a fault
  // the test cannot see is not taken for a pass.
  task automatic mbist_fault(int kind, int memory, int row, int column, int value = 0,
                             int other_row = 0, int other_column = 0, int rise = 2);
    string label;
    clear_faults();
    add_fault(kind, memory, row, column, value, other_row, other_column, rise);
    label = fault_text(0);
    wait_core(4);
    mbist_test(10'(1 << memory), 20000.0);
    if (!model.mbist.fail[31])
      fail($sformatf("fault %s: the model predicts no failure", label));
    note($sformatf("fault %s: %s, failing bits %032h", label, mbist_fail_text(model.mbist.fail),
                   model.mbist.fail_bits));
    clear_faults();
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  // Link cycles between the first beats of FCP_XFER_RDY frames first and first + 100
  function automatic void xfer_rate(int first);
    longint span;
    int     gaps;
    if (sof_cycles.size() < first + 101) begin
      fail($sformatf("only %0d frames for the FCP_XFER_RDY window", sof_cycles.size()));
      return;
    end
    gaps = 0;
    for (int i = first; i < first + 100; i++) begin
      if (sof_kinds[i] != KIND_XFER || sof_kinds[i + 1] != KIND_XFER)
        fail($sformatf("frame %0d of the window is not an FCP_XFER_RDY", i));
      if (sof_cycles[i + 1] - sof_cycles[i] > 6) begin
        gaps++;
        if (gaps <= 3)
          fail($sformatf("FCP_XFER_RDY frames %0d and %0d are %0d link cycles apart", i, i + 1,
                         sof_cycles[i + 1] - sof_cycles[i]));
      end
    end
    span = sof_cycles[first + 100] - sof_cycles[first];
    $display("FIGURE xfer_rdy_link_cycles %0.2f", real'(span) / 100.0);
  endfunction

  // Core cycles per 1,000 descriptors, from link-side acceptance times. In
  // steady state the crossing FIFO is full, so the link side can take a
  // descriptor only when the core side has taken one: the acceptance rate at
  // desc_ready is the merge rate. The span is averaged over 500 windows,
  // because each acceptance time is quantized to a link_clk edge.
  function automatic real merge_rate(int first, string label);
    real total;
    real worst_gap;
    real limit;
    if (desc_times.size() < first + 1500) begin
      fail($sformatf("only %0d descriptor acceptances for the %s window", desc_times.size(), label));
      return 1.0e6;
    end
    total     = 0.0;
    worst_gap = 0.0;
    limit     = 2.0 * core_period + link_period + 0.01;
    for (int i = first; i < first + 500; i++)
      total += desc_times[i + 1000] - desc_times[i];
    for (int i = first; i < first + 1500; i++)
      if (desc_times[i + 1] - desc_times[i] > worst_gap)
        worst_gap = desc_times[i + 1] - desc_times[i];
    if (worst_gap > limit)
      fail($sformatf("%s: %0.3f ns between two descriptor acceptances in the window", label,
                     worst_gap));
    note($sformatf("%s: %0.2f core cycles per 1,000 descriptors, largest gap %0.3f ns", label,
                   total / 500.0 / core_period, worst_gap));
    return total / 500.0 / core_period;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic engine_defaults();
    engine_pool_set(0, SPARE_XID - 1, 1);
    engine_target  = 24;
    opens_left     = -1;
    hold_status    = 1'b0;
    p_write        = 80;
    p_nvme         = 40;
    p_zero         = 5;
    p_requeue_xfer = 5;
    p_requeue_rsp  = 5;
    p_early_post   = 30;
    p_bad_desc     = 5;
    p_bad_cmd      = 2;
    p_reopen       = 0;
    length_min     = 1;
    length_max     = 20000;
    chunk_min      = 1;
    chunk_max      = 2048;
    post_delay_max = 100;
    engine_data    = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Sustained workload at the real clock periods
  // --------------------------------------------------------------------------

  task automatic test_workload();
    pld_percent = 90;
    start_up(40.0, 30.0, 40.0);
    reg_write(REG_MAX_BURST, 4096);
    ahb_background_on = 1'b1;
    fork ahb_background(); join_none
    xfer_stream();

    // then status, responses and a mixed second round
    hold_status    = 1'b0;
    opens_left     = 120;
    engine_target  = 60;
    p_zero         = 5;
    p_write        = 80;
    p_bad_desc     = 5;
    p_bad_cmd      = 3;
    p_requeue_xfer = 5;
    p_requeue_rsp  = 5;
    length_min     = 1;
    length_max     = 12000;
    chunk_min      = 1;
    chunk_max      = 2048;
    while (opens_left != 0)
      wait_core(100);
    drain(30000.0);
    ahb_background_on = 1'b0;
    wait (!ahb_busy);
    check_registers();
  endtask

  // 200 writes of three bursts each, status held back: a pure FCP_XFER_RDY
  // stream with MAX_BURST at 4096
  task automatic xfer_stream();
    int first;
    int base;
    first = sof_cycles.size();
    base  = frames_seen;
    engine_defaults();
    engine_target  = 200;
    opens_left     = 200;
    p_write        = 100;
    p_zero         = 0;
    p_requeue_xfer = 0;
    p_requeue_rsp  = 0;
    p_bad_desc     = 0;
    p_bad_cmd      = 0;
    length_min     = 3 * 4096;
    length_max     = 3 * 4096;
    chunk_min      = 1024;
    chunk_max      = 1024;
    hold_status    = 1'b1;
    engine_opening = 1'b1;
    wait_frames(base + 170, 20000.0);
    xfer_rate(first + 40);
  endtask

  // --------------------------------------------------------------------------
  // Merge rate: link_clk faster than core_clk
  // --------------------------------------------------------------------------

  task automatic test_merge();
    start_up(40.0, 30.0, 40.0);
    merge_streams();
  endtask

  // Descriptors of 64 exchanges over eight banks, then of one exchange, each
  // stream with the crossing FIFO kept full by a faster link_clk
  task automatic merge_streams();
    int unsigned offset[EXCHANGES];
    logic [95:0] spread_list[$];
    logic [95:0] single_list[$];
    real         spread;
    real         single;

    reg_write(REG_MAX_BURST, LENGTH_MAX);
    engine_defaults();
    engine_data = 1'b0;
    foreach (offset[i])
      offset[i] = 0;

    // streams first, so that each exchange's length is known: 64 exchanges,
    // eight in each bank, in turn, and one more on its own
    for (int k = 0; k < 2600; k++) begin
      int xid;
      xid = k % 64;
      spread_list.push_back(desc_word(xid, 0, 1'(xid % 2), 64, offset[xid], 16'(xid * 3 + 1)));
      offset[xid] += 64;
    end
    for (int k = 0; k < 2600; k++) begin
      single_list.push_back(desc_word(64, 0, 1'b0, 16 + k % 2, offset[64], 16'(64 * 3 + 1)));
      offset[64] += 16 + k % 2;
    end
    for (int xid = 0; xid <= 64; xid++)
      open_exchange(xid, 1'(xid % 2), 16'(xid * 3 + 1), xid % rports_used, 1'(xid % 3 == 0), 1'b1,
                    offset[xid] + 100);
    wait_frames(frames_seen + 65, 5000.0);

    desc_times.delete();
    desc_direct  = spread_list;
    desc_measure = 1'b1;
    wait_desc_sent();
    desc_measure = 1'b0;
    spread = merge_rate(300, "eight banks");

    desc_times.delete();
    desc_direct  = single_list;
    desc_measure = 1'b1;
    wait_desc_sent();
    desc_measure = 1'b0;
    single = merge_rate(300, "one exchange");

    $display("FIGURE merge_cycles_per_kdesc %0.2f", (spread > single) ? spread : single);

    // the last 100 bytes end each transfer, then status and responses
    for (int xid = 0; xid <= 64; xid++)
      desc_direct.push_back(desc_word(xid, 1, 1'(xid % 2), 100, offset[xid], 16'(xid * 3 + 1)));
    drain(20000.0);
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // Review cases, merge rules and commands
  // --------------------------------------------------------------------------

  task automatic test_review();
    start_up(40.0, 30.0, 40.0);
    engine_defaults();
    p_requeue_xfer = 0;
    p_requeue_rsp  = 0;
    p_bad_desc     = 0;
    p_early_post   = 0;
    frame_rule_cases();
    read_length_cases();

    // open, first FCP_XFER_RDY, data: FCP and FC-NVMe, one and several bursts
    note("first transfer-ready of FCP and FC-NVMe writes");
    open_exchange(101, 1'b0, 16'h0101, 1, 1'b0, 1'b1, 100);
    open_exchange(102, 1'b1, 16'h0102, 2, 1'b1, 1'b1, 100);
    open_exchange(103, 1'b0, 16'h0103, 3, 1'b0, 1'b1, 65536);
    open_exchange(104, 1'b1, 16'h0104, 4, 1'b1, 1'b1, 65537);
    open_exchange(105, 1'b0, 16'h0105, 5, 1'b1, 1'b1, 3 * 65536 + 7);
    open_exchange(106, 1'b1, 16'h0106, 6, 1'b0, 1'b1, 200000);
    drain(20000.0);

    // two exchanges of one remote port with different OX_IDs, and one OX_ID on both ports
    note("one remote port, several OX_IDs");
    open_exchange(200, 1'b0, 16'h1234, 5, 1'b0, 1'b1, 3000);
    open_exchange(208, 1'b0, 16'h5678, 5, 1'b0, 1'b1, 3000);
    open_exchange(216, 1'b1, 16'h1234, 5, 1'b1, 1'b1, 3000);
    open_exchange(224, 1'b0, 16'h1234, 6, 1'b1, 1'b0, 0);
    drain(10000.0);

    // POST_STATUS in every cycle around the last descriptors of the last burst
    note("POST_STATUS swept across the end of a burst");
    engine_data    = 1'b0;
    post_delay_max = 1000000;
    for (int delay = 0; delay < 28; delay++) begin
      int x;
      x = 300 + delay;
      open_exchange(x, 1'(delay % 2), 16'(x), delay % rports_used, 1'(delay % 3 == 1), 1'b1, 4096);
      wait_state_leaves(x, X_WAIT_XFER);
      for (int k = 0; k < 8; k++)
        desc_direct.push_back(desc_word(x, (k == 7) ? 1 : 0, 1'(delay % 2), 512, 512 * k, 16'(x)));
      wait_core(delay);
      post_status(x);
      drain(5000.0);
    end
    post_delay_max = 100;

    // POST_STATUS well before the end of a burst that is not the last: a
    // response with a residual, and no further transfer-ready
    note("POST_STATUS inside an earlier burst");
    reg_write(REG_MAX_BURST, 1024);
    open_exchange(400, 1'b1, 16'h0400, 2, 1'b0, 1'b1, 4096);
    wait_state_leaves(400, X_WAIT_XFER);
    x_state[400] = X_POSTED;
    desc_direct.push_back(desc_word(400, 0, 1'b1, 512, 0, 16'h0400));
    wait_core(60);
    post_status(400);
    wait_core(60);
    desc_direct.push_back(desc_word(400, 1, 1'b1, 512, 512, 16'h0400));
    drain(5000.0);
    reg_write(REG_MAX_BURST, MAX_BURST_RESET);

    // rule cases on one exchange, in descriptor order
    note("merge rules");
    open_exchange(500, 1'b0, 16'h0500, 1, 1'b1, 1'b1, 3000);
    wait_state_leaves(500, X_WAIT_XFER);
    x_state[500] = X_POSTED;
    desc_direct.push_back(desc_word(500, 0, 1'b0, 1000, 0, 16'h0500));
    desc_direct.push_back(desc_word(500, 0, 1'b0, 0, 1000, 16'h0500));
    desc_direct.push_back(desc_word(500, 0, 1'b0, 10, 1000, 16'h0501));
    desc_direct.push_back(desc_word(500, 0, 1'b1, 10, 1000, 16'h0500));
    desc_direct.push_back(desc_word(500, 2, 1'b0, 10, 1000, 16'h0500));
    desc_direct.push_back(desc_word(500, 3, 1'b0, 10, 1000, 16'h0500));
    desc_direct.push_back(desc_word(500, 0, 1'b0, 10, 999, 16'h0500));
    desc_direct.push_back(desc_word(500, 0, 1'b0, 10, 1000 | 32'h0040_0000, 16'h0500));
    desc_direct.push_back(desc_word(500, 0, 1'b0, 10, 1000 | 32'h8000_0000, 16'h0500));
    desc_direct.push_back(desc_word(500, 0, 1'b0, 2001, 1000, 16'h0500));
    desc_direct.push_back(desc_word(500, 1, 1'b0, 500, 1000, 16'h0500));
    desc_direct.push_back(desc_word(500, 0, 1'b0, 1500, 1500, 16'h0500));
    desc_direct.push_back(desc_word(SPARE_XID, 0, 1'b0, 10, 0, 16'h0));
    wait_desc_sent();
    wait_core(100);
    post_status(500);
    wait_core(100);
    desc_direct.push_back(desc_word(500, 0, 1'b0, 0, 3000, 16'h0500));
    drain(5000.0);

    // commands and rejections
    note("commands and rejections");
    for (int opcode = 0; opcode < 16; opcode++)
      if (opcode < 1 || opcode > 3)
        cmd_queue.push_back(command_word(opcode, 600 + opcode));
    cmd_queue.push_back(open_word(601, 1'b0, 16'h0601, 1, 1'b0, 1'b1, LENGTH_MAX + 1));
    cmd_queue.push_back(open_word(602, 1'b0, 16'h0602, 1, 1'b0, 1'b1, 32'hFFFF_FFFF));
    cmd_queue.push_back(post_word(SPARE_XID, 8'h00));
    cmd_queue.push_back(requeue_word(SPARE_XID, 1'b0));
    cmd_queue.push_back(requeue_word(SPARE_XID, 1'b1));
    open_exchange(603, 1'b1, 16'h0603, 3, 1'b0, 1'b1, LENGTH_MAX);
    open_exchange(604, 1'b0, 16'h0604, 4, 1'b1, 1'b1, 0);
    open_exchange(605, 1'b1, 16'h0605, 5, 1'b0, 1'b0, 5000);
    open_exchange(606, 1'b0, 16'h0606, 6, 1'b1, 1'b0, 0);
    wait_state_leaves(603, X_WAIT_XFER);
    // 603 gets no data: only its frames are followed
    x_state[603] = X_FREE;
    engine_active--;
    cmd_queue.push_back(requeue_word(603, 1'b1));
    cmd_queue.push_back(requeue_word(603, 1'b0));
    cmd_queue.push_back(post_word(603, 8'h28));
    cmd_queue.push_back(post_word(603, 8'h00));
    cmd_queue.push_back(requeue_word(603, 1'b0));
    drain(10000.0);
    cmd_queue.push_back(requeue_word(603, 1'b1));
    cmd_queue.push_back(requeue_word(604, 1'b1));
    cmd_queue.push_back(requeue_word(605, 1'b0));
    drain(10000.0);

    // OPEN of an open exchange replaces its context
    note("OPEN of an open exchange");
    open_exchange(700, 1'b0, 16'h0700, 1, 1'b0, 1'b1, 8000);
    wait_state_leaves(700, X_WAIT_XFER);
    desc_direct.push_back(desc_word(700, 0, 1'b0, 1000, 0, 16'h0700));
    wait_desc_sent();
    wait_core(100);
    engine_active--;
    engine_data = 1'b1;
    open_exchange(700, 1'b1, 16'h0701, 2, 1'b1, 1'b1, 3000);
    drain(10000.0);

    // REQUEUE of a transfer-ready before its data
    note("REQUEUE of a transfer-ready");
    engine_data = 1'b0;
    open_exchange(800, 1'b0, 16'h0800, 1, 1'b0, 1'b1, 2000);
    wait_state_leaves(800, X_WAIT_XFER);
    x_state[800] = X_WAIT_REQUEUE;
    engine_data  = 1'b1;
    cmd_queue.push_back(requeue_word(800, 1'b0));
    drain(10000.0);

    // An OPEN taken one to four cycles behind a REQUEUE of the same exchange
    // reaches D4 before the frame builder reads the context for the
    // REQUEUE's entry, because that read waits while the exchange is in D1 to
    // D4. The entry's tag then differs from the context's, so the entry is
    // dropped and counted, and only the reopened context's transfer-ready is
    // sent. Rejected commands set the gap.
    note("OPEN right behind a REQUEUE of the same exchange");
    engine_data = 1'b0;
    for (int variant = 0; variant < 2; variant++)
      for (int gap = 1; gap <= 4; gap++) begin
        int           x;
        bit           port;
        int           rport;
        string        label;
        logic [127:0] open;
        logic [31:0]  stale_before;
        context_t     owed[$];
        int           kinds[$];
        x     = 900 + 8 * variant + gap;
        port  = 1'(gap % 2);
        rport = gap % rports_used;
        label = $sformatf("REQUEUE of a transfer-ready, OPEN %0d cycles later, %s", gap,
                          sameness(variant == 1));
        open_exchange(x, port, 16'(x), rport, 1'b0, 1'b1, 3000);
        wait_state_leaves(x, X_WAIT_XFER);
        desc_direct.push_back(desc_word(x, 0, port, 1000, 0, 16'(x)));
        wait_desc_sent();
        wait_core(100);
        release_exchange(x);
        open = open_word(x, (variant == 0) ? !port : port, 16'(x) ^ 16'h8000,
                         (variant == 0) ? (rport + 3) % rports_used : rport, 1'b0, 1'b1, 2500);
        read_stale(stale_before);
        log_start();
        push_behind(requeue_word(x, 1'b0), gap, open);
        settle();
        expect_gap(gap, label);
        owed.push_back(open_context(open));
        kinds.push_back(KIND_XFER);
        expect_frames(x, owed, kinds, label);
        expect_stale(stale_before, 1, label);
        reopen_logging = 1'b0;
      end
    drain(10000.0);
    engine_data = 1'b1;

    test_reopen();

    // then random traffic with every kind of fault
    note("mixed traffic");
    engine_defaults();
    opens_left     = 150;
    engine_opening = 1'b1;
    while (opens_left != 0)
      wait_core(100);
    drain(30000.0);
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // Exchanges reopened while their frames wait
  // --------------------------------------------------------------------------

  function automatic context_t open_context(logic [127:0] word);
    context_t c;
    c          = '{default: '0};
    c.open     = 1'b1;
    c.ox_id    = word[31:16];
    c.rport    = word[37:32];
    c.port     = word[15];
    c.nvme     = word[38];
    c.write    = word[39];
    c.residual = word[95:64];
    if (c.nvme && !c.write)
      c.bytes_received = c.residual;
    if (c.write && c.residual != 0)
      c.burst_remaining = min_u(model.max_burst, c.residual);
    return c;
  endfunction

  function automatic string sameness(bit same);
    if (same)
      return "same port and rport";
    return "other port and rport";
  endfunction

  function automatic string frame_name(int kind);
    case (kind)
      KIND_XFER: return "FCP_XFER_RDY";
      KIND_RSP:  return "FCP_RSP";
      default:   return "ERSP";
    endcase
  endfunction

  function automatic int template_rport(const ref beat_t seen[$]);
    for (int r = 0; r < 64; r++)
      if (seen[0].data[55:0] == model.template_word[4 * r][55:0] &&
          seen[2].data[31:0] == model.template_word[4 * r + 2][31:0])
        return r;
    return -1;
  endfunction

  function automatic string frame_summary(const ref beat_t seen[$]);
    string text;
    int    kind;
    kind = frame_kind(seen);
    text = $sformatf("%s on port %0d, template of rport %0d, OX_ID %04h", frame_name(kind),
                     seen[0].port, template_rport(seen), seen[2].data[63:48]);
    if (kind == KIND_XFER)
      text = {text, $sformatf(", offset %0d, burst %0d", seen[3].data[63:32], seen[3].data[31:0])};
    else if (kind == KIND_RSP)
      text = {text, $sformatf(", status %02h, residual %0d", seen[4].data[39:32], seen[4].data[31:0])};
    else
      text = {text, $sformatf(", bytes received %0d, SQHD %04h, CID %04h, status %04h",
                              seen[4].data[63:32], low_first(seen[6].data[63:48]),
                              low_first(seen[6].data[31:16]), low_first(seen[6].data[15:0]))};
    return text;
  endfunction

  task automatic log_start();
    log_xid.delete();
    log_kind.delete();
    log_first.delete();
    log_count.delete();
    log_beats.delete();
    log_records.delete();
    reopen_logging = 1'b1;
  endtask

  function automatic void logged_frame(int index, ref beat_t seen[$]);
    seen.delete();
    for (int k = 0; k < log_count[index]; k++)
      seen.push_back(log_beats[log_first[index] + k]);
  endfunction

  // The frames logged for an exchange are exactly those given, in order.
  // Frames with the OX_ID skip_ox_id are left out.
  function automatic void expect_frames(int xid, context_t contexts[$], int kinds[$], string label,
                                        int skip_ox_id = -1);
    beat_t seen[$];
    beat_t owed[$];
    int    found;
    found = 0;
    foreach (log_xid[i]) begin
      if (log_xid[i] != xid)
        continue;
      logged_frame(i, seen);
      if (skip_ox_id >= 0 && int'(seen[2].data[63:48]) == skip_ox_id)
        continue;
      if (found >= contexts.size()) begin
        fail($sformatf("%s: xid %0d sent a frame that is not owed: %s", label, xid,
                       frame_summary(seen)));
      end else begin
        int r;
        r = 4 * int'(contexts[found].rport);
        build_frame(kinds[found], xid, contexts[found], model.template_word[r],
                    model.template_word[r + 1], model.template_word[r + 2],
                    model.template_word[r + 3], owed);
        if (frame_diff(seen, owed) != "")
          fail($sformatf("%s: xid %0d sent %s, owed %s", label, xid, frame_summary(seen),
                         frame_summary(owed)));
      end
      found++;
    end
    if (found < contexts.size())
      fail($sformatf("%s: xid %0d sent %0d frames, %0d owed", label, xid, found, contexts.size()));
  endfunction

  // Frames of an exchange logged with one OX_ID
  function automatic int count_frames(int xid, logic [15:0] ox_id);
    int count;
    count = 0;
    foreach (log_xid[i])
      if (log_xid[i] == xid && log_beats[log_first[i] + 2].data[63:48] == ox_id)
        count++;
    return count;
  endfunction

  function automatic void expect_no_records(int xid, string label);
    foreach (log_records[i])
      if (int'(log_records[i][10:0]) == xid && log_records[i][12:11] != KIND_REJECT)
        fail($sformatf("%s: completion record for a dropped frame: %s", label,
                       completion_text(log_records[i])));
  endfunction

  task automatic expect_stale(logic [31:0] stale_before, int dropped, string label);
    logic [31:0] stale_after;
    read_stale(stale_after);
    if (stale_after - stale_before != dropped)
      fail($sformatf("%s: STALE_DROPPED went from %0d to %0d, %0d entries dropped", label, stale_before,
                     stale_after, dropped));
  endtask

  // rejected commands as spacers, so the OPEN is taken gap cycles later
  task automatic push_behind(logic [127:0] first, int gap, logic [127:0] open);
    cmd_log_cycle.delete();
    xfer_logging = 1'b1;
    cmd_queue.push_back(first);
    for (int k = 1; k < gap; k++)
      cmd_queue.push_back(command_word(0, SPARE_XID));
    cmd_queue.push_back(open);
  endtask

  function automatic void expect_gap(int gap, string label);
    xfer_logging = 1'b0;
    if (cmd_log_cycle.size() != gap + 1 || cmd_log_cycle[$] - cmd_log_cycle[0] != gap)
      fail($sformatf("%s: the OPEN was not taken %0d cycles after the first command", label, gap));
  endfunction

  // --------------------------------------------------------------------------
  // Response contents: FCP_RSP_INFO, the ERSP's completion entry, and the kind
  // of a response entry that meets its tag in a later context
  // --------------------------------------------------------------------------

  function automatic string payload_byte_name(int kind, int index);
    if (kind == KIND_RSP)
      case (index / 4)
        2:       return (index == 10) ? "FLAGS" : (index == 11) ? "SCSI status" : "retry delay";
        3:       return "FCP_RESID";
        4:       return "FCP_SNS_LEN";
        5:       return "FCP_RSP_LEN";
        6:       return (index == 27) ? "RSP_CODE" : "FCP_RSP_INFO reserved";
        7:       return "FCP_RSP_INFO reserved";
        default: return "reserved";
      endcase
    case (index / 2)
      0, 1:    return "ERSP IU length";
      2, 3:    return "response sequence number";
      4, 5:    return "transferred length";
      12:      return "SQHD";
      13:      return "SQID";
      14:      return "CID";
      15:      return "status";
      default: return (index >= 16) ? "completion entry dwords 0 and 1" : "reserved";
    endcase
  endfunction

  // Beats 3 onwards of a response against the payload given, byte by byte,
  // then the CRC word, tx_half and the end of frame
  function automatic void check_response(const ref beat_t seen[$], input logic [63:0] payload[$],
                                         input int kind, input string label);
    string text;
    text = "";
    if (seen.size() != payload.size() + 4) begin
      fail($sformatf("%s: %s of %0d beats, %0d expected (IS 3.3)", label, frame_name(kind), seen.size(),
                     payload.size() + 4));
      return;
    end
    for (int b = 0; b < 8 * payload.size(); b++) begin
      logic [7:0] got;
      logic [7:0] want;
      got  = seen[3 + b / 8].data[63 - 8 * (b % 8) -: 8];
      want = payload[b / 8][63 - 8 * (b % 8) -: 8];
      if (got !== want)
        text = {text, $sformatf(" byte %0d (%s) %02h, %02h expected;", b, payload_byte_name(kind, b), got,
                                want)};
    end
    if (seen[$].data[31:0] != 32'h0)
      text = {text, $sformatf(" CRC beat low word %08h, 0 expected;", seen[$].data[31:0])};
    if (~crc32_frame(seen, frame_crc_bytes(seen.size()) + 4) != CRC_RESIDUE)
      text = {text, " CRC residue wrong;"};
    if (!seen[$].eof || !seen[$].half)
      text = {text, $sformatf(" last beat eof %0d half %0d, both 1 expected;", seen[$].eof, seen[$].half)};
    for (int i = 0; i < seen.size() - 1; i++)
      if (seen[i].eof)
        text = {text, $sformatf(" tx_eof on beat %0d;", i)};
    if (text != "")
      fail($sformatf("%s: %s payload against IS 3.3:%s", label, frame_name(kind), text));
  endfunction

  // Responses logged for an exchange, checked against one payload each
  function automatic void check_responses(int xid, int count, logic [63:0] payload[$], int kind,
                                          string label);
    beat_t seen[$];
    int    found;
    found = 0;
    foreach (log_xid[i]) begin
      if (log_xid[i] != xid)
        continue;
      logged_frame(i, seen);
      if (seen[0].data[63:56] != 8'h07)
        continue;
      found++;
      check_response(seen, payload, kind, $sformatf("%s, response %0d", label, found));
    end
    if (found != count)
      fail($sformatf("%s: %0d responses for xid %0d, %0d expected", label, found, xid, count));
  endfunction

  // Completion records logged for an exchange: count of them, all of one kind and tag
  function automatic void check_records(int xid, int count, int kind, int tag, string label);
    int found;
    found = 0;
    foreach (log_records[i]) begin
      if (int'(log_records[i][10:0]) != xid || log_records[i][12:11] == KIND_REJECT)
        continue;
      found++;
      if (log_records[i][12:11] != kind || log_records[i][21:19] != tag)
        fail($sformatf("%s: completion record %s, kind %0d (%s) with tag %0d expected (IS 2.4, IS 3.3)",
                       label, completion_text(log_records[i]), kind, frame_name(kind), tag));
    end
    if (found != count)
      fail($sformatf("%s: %0d completion records for xid %0d, %0d expected", label, found, xid, count));
  endfunction

  function automatic void rsp_error_payload(logic [7:0] flags, logic [7:0] status, int unsigned residual,
                                            logic [7:0] code, ref logic [63:0] payload[$]);
    payload.delete();
    payload.push_back(64'h0);
    payload.push_back({16'h0, flags, status, residual});
    payload.push_back({32'h0, 32'd8});
    payload.push_back({24'h0, code, 32'h0});
  endfunction

  function automatic void ersp_payload(int unsigned bytes_received, logic [7:0] status, logic [6:0] upper,
                                       logic [15:0] command_id, logic [15:0] sq_head,
                                       ref logic [63:0] payload[$]);
    logic [15:0] word;
    word = {upper, status, 1'b0};
    payload.delete();
    payload.push_back({32'h8, 32'h0});
    payload.push_back({bytes_received, 32'h0});
    payload.push_back(64'h0);
    payload.push_back({sq_head[7:0], sq_head[15:8], 16'h0, command_id[7:0], command_id[15:8], word[7:0],
                       word[15:8]});
  endfunction

  // FCP write exchanges whose errors select the RSP_CODE. Descriptors are
  // given as offset, length and end flag.
  task automatic rsp_error_case(int xid, int unsigned length, int unsigned descs[$], bit post_early,
                                logic [7:0] status, logic [7:0] flags, int unsigned residual,
                                logic [7:0] code, string label);
    logic [63:0] payload[$];
    note(label);
    log_start();
    cmd_queue.push_back(open_word(xid, 1'b0, 16'(xid), xid % rports_used, 1'b0, 1'b1, length));
    settle();
    if (post_early) begin
      cmd_queue.push_back(post_word(xid, status, 7'h55, 16'hA1B2, 16'hC3D4));
      settle();
    end
    for (int i = 0; i + 2 < descs.size(); i += 3)
      desc_direct.push_back(desc_word(xid, descs[i + 2], 1'b0, descs[i + 1], descs[i], 16'(xid)));
    wait_desc_sent();
    wait_core(100);
    if (!post_early)
      cmd_queue.push_back(post_word(xid, status, 7'h55, 16'hA1B2, 16'hC3D4));
    settle();
    cmd_queue.push_back(requeue_word(xid, 1'b1));
    settle();
    rsp_error_payload(flags, status, residual, code, payload);
    check_responses(xid, 2, payload, KIND_RSP, label);
    check_records(xid, 2, KIND_RSP, model.ctx[xid].incarnation % 8, label);
    reopen_logging = 1'b0;
  endtask

  task automatic ersp_case(int xid, bit write, int unsigned length, int unsigned descs[$],
                           int unsigned bytes_received, logic [7:0] status, logic [6:0] upper,
                           logic [15:0] command_id, logic [15:0] sq_head, string label);
    logic [63:0] payload[$];
    note(label);
    log_start();
    cmd_queue.push_back(open_word(xid, 1'b1, 16'(xid), xid % rports_used, 1'b1, write, length));
    settle();
    cmd_queue.push_back(post_word(xid, status, upper, command_id, sq_head));
    settle();
    for (int i = 0; i + 2 < descs.size(); i += 3)
      desc_direct.push_back(desc_word(xid, descs[i + 2], 1'b1, descs[i + 1], descs[i], 16'(xid)));
    wait_desc_sent();
    settle();
    cmd_queue.push_back(requeue_word(xid, 1'b1));
    settle();
    ersp_payload(bytes_received, status, upper, command_id, sq_head, payload);
    check_responses(xid, 2, payload, KIND_ERSP, label);
    check_records(xid, 2, KIND_ERSP, model.ctx[xid].incarnation % 8, label);
    reopen_logging = 1'b0;
  endtask

  // A response entry queued in one context meets its tag again after eight
  // OPENs, the last of the other nvme. Ten transfer-readies wait ahead on a
  // stalled bus, so the builder reads the entry from the last context, which
  // then gives both responses, each with a record of its own kind.
  task automatic tag_kind_case(int xid, bit first_nvme);
    logic [127:0] last;
    context_t     expected;
    context_t     owed[$];
    int           kinds[$];
    int           kind;
    string        label;
    kind  = first_nvme ? KIND_RSP : KIND_ERSP;
    label = $sformatf("%s entry meeting its tag in a context of the other kind, sent as %s",
                      frame_name(first_nvme ? KIND_ERSP : KIND_RSP), frame_name(kind));
    note(label);
    model.alias_allowed = 1'b1;
    tx_stall = 1'b1;
    wait_link(20);
    for (int k = 0; k < 10; k++)
      cmd_queue.push_back(open_word(100 + k, 1'b0, 16'(16'h0100 + k), k % rports_used, 1'b0, 1'b1, 1000));
    cmd_queue.push_back(open_word(xid, 1'b0, 16'(xid), 2, first_nvme, 1'b0, 0));
    cmd_queue.push_back(post_word(xid, 8'h31, 7'h2A, 16'h1C2D, 16'h3E4F));
    for (int k = 1; k <= 8; k++) begin
      last = open_word(xid, 1'(k % 2), 16'(16'h4000 + 16 * xid + k), (2 + k) % rports_used,
                       (k == 8) ? !first_nvme : first_nvme, 1'b0, 0);
      cmd_queue.push_back(last);
    end
    cmd_queue.push_back(post_word(xid, 8'h42, 7'h35, 16'h5A6B, 16'h7C8D));
    while (cmd_queue.size() != 0 || cmd_valid)
      wait_core(1);
    wait_core(100);
    log_start();
    tx_stall = 1'b0;
    settle();

    expected               = open_context(last);
    expected.incarnation   = model.ctx[xid].incarnation;
    expected.status_posted = 1'b1;
    expected.rsp_queued    = 1'b1;
    expected.status        = 8'h42;
    if (!first_nvme) begin
      expected.status_high = 6'h35;
      expected.status_dnr  = 1'b0;
      expected.command_id  = 16'h5A6B;
      expected.sq_head     = 16'h7C8D;
    end
    owed.push_back(expected);
    owed.push_back(expected);
    kinds.push_back(kind);
    kinds.push_back(kind);
    expect_frames(xid, owed, kinds, {label, " (IS 3.3: a response entry gives the response of the context it reads)"});
    check_records(xid, 2, kind, model.ctx[xid].incarnation % 8, label);
    reopen_logging      = 1'b0;
    model.alias_allowed = 1'b0;
  endtask

  // Descriptors are given as offset, length and end flag. Each case task
  // has one call site, since Verilator copies a task into each.
  task automatic frame_rule_cases();
    int unsigned descs[$];

    // FCP_RSP with error: RSP_CODE 03h when an offset error came first, else 01h
    for (int i = 0; i < 6; i++) begin
      int          xid;
      bit          post_early;
      logic [7:0]  status;
      logic [7:0]  flags;
      int unsigned residual;
      logic [7:0]  code;
      string       label;
      xid        = 30 + i;
      post_early = 1'b0;
      status     = 8'h00;
      flags      = 8'h01;
      residual   = 0;
      code       = 8'h01;
      case (i)
        0: begin
          descs = '{700, 500, 0, 0, 2000, 1};
          code  = 8'h03;
          label = "FCP_RSP with error, offset mismatch: RSP_CODE 03h";
        end
        1: begin
          descs  = '{0, 2001, 0, 0, 2000, 1};
          status = 8'h28;
          label  = "FCP_RSP with error, descriptor longer than the burst: RSP_CODE 01h";
        end
        2: begin
          descs = '{0, 1000, 1, 1000, 1000, 1};
          label = "FCP_RSP with error, end of sequence inside the burst: RSP_CODE 01h";
        end
        3: begin
          descs = '{0, 2001, 0, 300, 10, 0, 0, 2000, 1};
          label = "FCP_RSP with error, length error before an offset mismatch: RSP_CODE 01h";
        end
        4: begin
          descs  = '{300, 10, 0, 0, 2001, 0, 0, 2000, 1};
          status = 8'h02;
          code   = 8'h03;
          label  = "FCP_RSP with error, offset mismatch before a length error: RSP_CODE 03h";
        end
        default: begin
          reg_write(REG_MAX_BURST, 1024);
          descs      = '{5, 10, 0, 0, 1024, 1};
          post_early = 1'b1;
          status     = 8'h02;
          flags      = 8'h09;
          residual   = 976;
          code       = 8'h03;
          label      = "FCP_RSP with error and residual, status posted inside the burst: RSP_CODE 03h";
        end
      endcase
      rsp_error_case(xid, 2000, descs, post_early, status, flags, residual, code, label);
    end

    // ERSP completion entries, each field of distinct bytes
    for (int i = 0; i < 5; i++) begin
      bit          write;
      int unsigned length;
      int unsigned received;
      logic [7:0]  status;
      logic [6:0]  upper;
      logic [15:0] command_id;
      logic [15:0] sq_head;
      string       label;
      write    = (i >= 3);
      length   = write ? 3000 : 0;
      received = 0;
      descs.delete();
      case (i)
        0: begin
          {status, upper, command_id, sq_head} = {8'h02, 7'h4B, 16'h3A5C, 16'h91E7};
          label = "ERSP of a read exchange";
        end
        1: begin
          {status, upper, command_id, sq_head} = {8'hC5, 7'h3F, 16'h1E2D, 16'h4F60};
          label = "ERSP with DNR clear";
        end
        2: begin
          {status, upper, command_id, sq_head} = {8'h11, 7'h40, 16'hFE77, 16'h0C03};
          label = "ERSP with DNR alone";
        end
        3: begin
          {status, upper, command_id, sq_head} = {8'h0F, 7'h7F, 16'h5E4D, 16'h3B2A};
          reg_write(REG_MAX_BURST, 1024);
          descs    = '{0, 1024, 1};
          received = 1024;
          label    = "ERSP of a write exchange, status posted inside the first burst";
        end
        default: begin
          {status, upper, command_id, sq_head} = {8'h06, 7'h25, 16'h6B7A, 16'h2C1D};
          reg_write(REG_MAX_BURST, MAX_BURST_RESET);
          descs    = '{0, 1500, 0, 99, 10, 0, 1500, 1500, 1};
          received = 3000;
          label    = "ERSP of a write exchange with a bad offset, data merged after POST_STATUS";
        end
      endcase
      ersp_case(50 + i, write, length, descs, received, status, upper, command_id, sq_head, label);
    end

    // response kind from the context read
    for (int i = 0; i < 2; i++)
      tag_kind_case(40 + i, 1'(i == 0));
  endtask

  // --------------------------------------------------------------------------
  // Transferred length in the ERSP of FC-NVMe reads
  // --------------------------------------------------------------------------

  // Beat 4 of every response logged for an exchange, which for an ERSP
  // holds bytes 8 to 11, the transferred length
  function automatic void check_transferred(int xid, int unsigned transferred, string rule, string label);
    beat_t seen[$];
    int    found;
    found = 0;
    foreach (log_xid[i]) begin
      if (log_xid[i] != xid)
        continue;
      logged_frame(i, seen);
      if (seen[0].data[63:56] != 8'h07)
        continue;
      found++;
      if (seen.size() != 8 || frame_kind(seen) != KIND_ERSP)
        fail($sformatf("%s: response %0d of xid %0d is %s of %0d beats, an ERSP expected", label, found,
                       xid, frame_name(frame_kind(seen)), seen.size()));
      else if (seen[4].data !== {transferred, 32'h0})
        fail($sformatf("%s: ERSP %0d of xid %0d has beat 4 %016h, %016h expected. IS 3.3, ERSP bytes 8 to 11: the transferred length is bytes_received, %s, so %0d and not %0d",
                       label, found, xid, seen[4].data, {transferred, 32'h0}, rule, transferred,
                       seen[4].data[63:32]));
    end
  endfunction

  // ERSP of one exchange, whole payload, transferred length and records
  function automatic void check_ersp(int xid, int count, int unsigned transferred, string rule,
                                     logic [7:0] status, logic [6:0] upper, logic [15:0] command_id,
                                     logic [15:0] sq_head, string label);
    logic [63:0] payload[$];
    check_transferred(xid, transferred, rule, label);
    ersp_payload(transferred, status, upper, command_id, sq_head, payload);
    check_responses(xid, count, payload, KIND_ERSP, label);
    check_records(xid, count, KIND_ERSP, model.ctx[xid].incarnation % 8, label);
  endfunction

  task automatic read_desc_counters(output logic [31:0] values[3]);
    logic [11:0] addresses[3];
    addresses = '{REG_DESC_MERGED, REG_DESC_DROPPED, REG_DESC_ERRORS};
    for (int k = 0; k < 3; k++)
      read_counter(addresses[k], values[k]);
  endtask

  task automatic read_length_cases();
    string       read_rule;
    string       write_rule;
    string       label;
    int unsigned lengths[4];
    int unsigned fcp_lengths[2];
    logic [63:0] payload[$];
    logic [31:0] counts_before[3];
    logic [31:0] counts_after[3];

    read_rule   = "which OPEN of an FC-NVMe read sets to its length (IS 3.2)";
    write_rule  = "the data merged since the OPEN of the write (IS 3.1 rule 2, IS 3.2)";
    tx_stall    = 1'b0;
    tx_budget   = -1;
    tx_percent  = 100;
    cpl_stall   = 1'b0;
    cpl_percent = 100;
    reg_write(REG_MAX_BURST, MAX_BURST_RESET);
    settle();

    // reads of 4,096 and 0 bytes, both opened before either is posted
    label = "ERSP of FC-NVMe reads of 4,096 and 0 bytes";
    note(label);
    log_start();
    cmd_queue.push_back(open_word(60, 1'b0, 16'h0060, 1, 1'b1, 1'b0, 4096));
    cmd_queue.push_back(open_word(61, 1'b0, 16'h0061, 1, 1'b1, 1'b0, 0));
    cmd_queue.push_back(post_word(60, 8'h00));
    cmd_queue.push_back(post_word(61, 8'h00));
    settle();
    check_ersp(60, 1, 4096, read_rule, 8'h00, 7'h00, 16'h0000, 16'h0000, label);
    check_ersp(61, 1, 0, read_rule, 8'h00, 7'h00, 16'h0000, 16'h0000, label);
    reopen_logging = 1'b0;

    // the edges of the 22-bit count, one response sent again
    label = "ERSP of FC-NVMe reads of 1, 65,536, 2,097,152 and 4,194,303 bytes, the second sent again";
    note(label);
    lengths = '{1, 65536, 2097152, LENGTH_MAX};
    log_start();
    for (int i = 0; i < 4; i++) begin
      cmd_queue.push_back(open_word(62 + i, 1'(i % 2), 16'(16'h0062 + i), 2 + i, 1'b1, 1'b0, lengths[i]));
      cmd_queue.push_back(post_word(62 + i, 8'(8'h10 + i), 7'(7'h21 + i), 16'(16'hA062 + i),
                                    16'(16'hB062 + i)));
    end
    settle();
    cmd_queue.push_back(requeue_word(63, 1'b1));
    settle();
    for (int i = 0; i < 4; i++)
      check_ersp(62 + i, (i == 1) ? 2 : 1, lengths[i], read_rule, 8'(8'h10 + i), 7'(7'h21 + i),
                 16'(16'hA062 + i), 16'(16'hB062 + i), label);
    reopen_logging = 1'b0;

    // a write of 2,000 bytes, then a read of 3,000 on the same exchange
    label = "FC-NVMe write of 2,000 bytes reopened as a read of 3,000";
    note(label);
    log_start();
    cmd_queue.push_back(open_word(66, 1'b1, 16'h0066, 3, 1'b1, 1'b1, 2000));
    settle();
    desc_direct.push_back(desc_word(66, 0, 1'b1, 1500, 0, 16'h0066));
    desc_direct.push_back(desc_word(66, 1, 1'b1, 500, 1500, 16'h0066));
    wait_desc_sent();
    settle();
    cmd_queue.push_back(post_word(66, 8'h00, 7'h00, 16'h0166, 16'h0266));
    settle();
    check_ersp(66, 1, 2000, write_rule, 8'h00, 7'h00, 16'h0166, 16'h0266, {label, ", the write"});
    log_start();
    cmd_queue.push_back(open_word(66, 1'b1, 16'h1066, 3, 1'b1, 1'b0, 3000));
    cmd_queue.push_back(post_word(66, 8'h00, 7'h00, 16'h0366, 16'h0466));
    settle();
    check_ersp(66, 1, 3000, read_rule, 8'h00, 7'h00, 16'h0366, 16'h0466, {label, ", the read"});
    reopen_logging = 1'b0;

    // A read of 5,000 bytes, then a write of 3,000 posted inside its first
    // burst of 1,024. The write's ERSP reports the 1,024 merged bytes alone.
    label = "FC-NVMe read of 5,000 bytes reopened as a write that merges 1,024";
    note(label);
    log_start();
    cmd_queue.push_back(open_word(67, 1'b0, 16'h0067, 4, 1'b1, 1'b0, 5000));
    cmd_queue.push_back(post_word(67, 8'h00, 7'h00, 16'h0167, 16'h0267));
    settle();
    check_ersp(67, 1, 5000, read_rule, 8'h00, 7'h00, 16'h0167, 16'h0267, {label, ", the read"});
    reg_write(REG_MAX_BURST, 1024);
    log_start();
    cmd_queue.push_back(open_word(67, 1'b0, 16'h1067, 4, 1'b1, 1'b1, 3000));
    settle();
    cmd_queue.push_back(post_word(67, 8'h00, 7'h00, 16'h0367, 16'h0467));
    settle();
    desc_direct.push_back(desc_word(67, 1, 1'b0, 1024, 0, 16'h1067));
    wait_desc_sent();
    settle();
    check_ersp(67, 1, 1024, write_rule, 8'h00, 7'h00, 16'h0367, 16'h0467, {label, ", the write"});
    reopen_logging = 1'b0;
    reg_write(REG_MAX_BURST, MAX_BURST_RESET);

    // FCP reads keep bytes_received 0 and report their length as residual
    label = "FCP_RSP of FCP reads of 4,096 and 4,194,303 bytes";
    note(label);
    fcp_lengths = '{4096, LENGTH_MAX};
    log_start();
    for (int i = 0; i < 2; i++) begin
      cmd_queue.push_back(open_word(68 + i, 1'(i), 16'(16'h0068 + i), 5 + i, 1'b0, 1'b0, fcp_lengths[i]));
      cmd_queue.push_back(post_word(68 + i, 8'(8'h02 + 8'h20 * i), 7'h55, 16'hA1B2, 16'hC3D4));
    end
    settle();
    for (int i = 0; i < 2; i++) begin
      payload.delete();
      payload.push_back(64'h0);
      payload.push_back({16'h0, 8'h08, 8'(8'h02 + 8'h20 * i), fcp_lengths[i]});
      payload.push_back(64'h0);
      check_responses(68 + i, 1, payload, KIND_RSP,
                      {label, ": residual = length with FCP_RESID_UNDER (IS 2.3, IS 3.3)"});
      check_records(68 + i, 1, KIND_RSP, model.ctx[68 + i].incarnation % 8, label);
    end
    reopen_logging = 1'b0;

    // Data for an FC-NVMe read, one frame at offset 0 and one at the
    // length, which the context's bytes_received now equals
    label = "descriptors for an FC-NVMe read of 2,048 bytes";
    note(label);
    log_start();
    cmd_queue.push_back(open_word(70, 1'b0, 16'h0070, 6, 1'b1, 1'b0, 2048));
    settle();
    read_desc_counters(counts_before);
    desc_direct.push_back(desc_word(70, 0, 1'b0, 512, 0, 16'h0070));
    desc_direct.push_back(desc_word(70, 1, 1'b0, 100, 2048, 16'h0070));
    wait_desc_sent();
    settle();
    read_desc_counters(counts_after);
    if (counts_after[0] != counts_before[0] || counts_after[1] - counts_before[1] != 2 ||
        counts_after[2] != counts_before[2])
      fail($sformatf("%s: DESC_MERGED %0d to %0d, DESC_DROPPED %0d to %0d, DESC_ERRORS %0d to %0d; both dropped expected (IS 3.1 rule 1)",
                     label, counts_before[0], counts_after[0], counts_before[1], counts_after[1],
                     counts_before[2], counts_after[2]));
    cmd_queue.push_back(post_word(70, 8'h00, 7'h00, 16'h0170, 16'h0270));
    settle();
    check_ersp(70, 1, 2048, read_rule, 8'h00, 7'h00, 16'h0170, 16'h0270, label);
    reopen_logging = 1'b0;
  endtask

  task automatic test_reopen();
    context_t    none[$];
    int          no_kinds[$];
    logic [31:0] stale_before;
    int          slots[3];

    engine_data = 1'b0;
    hold_status = 1'b1;

    // REQUEUE of a response, then OPEN with no write data
    for (int variant = 0; variant < 2; variant++)
      for (int gap = 1; gap <= 4; gap++) begin
        int           x;
        bit           port;
        int           rport;
        bit           nvme;
        string        label;
        logic [127:0] open;
        x     = 1420 + 8 * variant + gap;
        port  = 1'(gap % 2);
        rport = (gap + 1) % rports_used;
        nvme  = 1'(gap % 2);
        label = $sformatf("REQUEUE of a response, OPEN %0d cycles later, %s", gap,
                          sameness(variant == 0));
        note(label);
        cmd_queue.push_back(open_word(x, port, 16'(x), rport, nvme, 1'b0, 0));
        cmd_queue.push_back(post_word(x, 8'(8'h20 + gap)));
        settle();
        open = open_word(x, (variant == 0) ? port : !port, 16'(x) ^ 16'h8000,
                         (variant == 0) ? rport : (rport + 3) % rports_used, nvme, 1'b0, 5000 + gap);
        read_stale(stale_before);
        log_start();
        push_behind(requeue_word(x, 1'b1), gap, open);
        settle();
        expect_gap(gap, label);
        expect_frames(x, none, no_kinds, label);
        expect_no_records(x, label);
        expect_stale(stale_before, 1, label);
        reopen_logging = 1'b0;
      end

    // POST_STATUS queues the response, then OPEN
    for (int variant = 0; variant < 2; variant++)
      for (int gap = 1; gap <= 4; gap++) begin
        int           x;
        bit           port;
        int           rport;
        bit           nvme;
        string        label;
        logic [127:0] open;
        x     = 1440 + 8 * variant + gap;
        port  = 1'(gap % 2);
        rport = (gap + 2) % rports_used;
        nvme  = 1'(gap / 3);
        label = $sformatf("POST_STATUS, OPEN %0d cycles later, %s", gap, sameness(variant == 1));
        note(label);
        cmd_queue.push_back(open_word(x, port, 16'(x), rport, nvme, 1'b0, 0));
        settle();
        open = open_word(x, (variant == 0) ? !port : port, 16'(x) ^ 16'h8000,
                         (variant == 0) ? (rport + 5) % rports_used : rport, nvme, 1'b0, 600);
        read_stale(stale_before);
        log_start();
        push_behind(post_word(x, 8'(8'h30 + gap)), gap, open);
        settle();
        expect_gap(gap, label);
        expect_frames(x, none, no_kinds, label);
        expect_no_records(x, label);
        expect_stale(stale_before, 1, label);
        reopen_logging = 1'b0;
      end

    // A descriptor ends a burst and queues a transfer-ready or, with status
    // posted, the response, while a stream of rejected commands ends in an
    // OPEN. The descriptor's D0 slot shows as the one cycle in which the
    // stream is held back, which gives the gap. The descriptor is launched
    // later each round, so that it passes the OPEN at the end.
    reg_write(REG_MAX_BURST, 1024);
    slots = '{0, 0, 0};
    for (int delay = 0; delay < 18; delay++) begin
      int           x;
      int           kind;
      bit           port;
      int           rport;
      int           gap;
      int           old_frames;
      string        label;
      logic [127:0] open;
      logic [31:0]  stale_after;
      context_t     old;
      context_t     owed[$];
      int           kinds[$];
      beat_t        seen[$];
      beat_t        build[$];
      x     = 1460 + delay;
      kind  = delay % 2;
      note($sformatf("descriptor launched %0d link cycles into a command stream that ends in an OPEN",
                     delay));
      port  = 1'(delay / 2 % 2);
      rport = delay % rports_used;
      cmd_queue.push_back(open_word(x, port, 16'(x), rport, 1'(kind), 1'b1, 3000));
      settle();
      if (kind == 1) begin
        cmd_queue.push_back(post_word(x, 8'h50));
        settle();
      end
      open = open_word(x, (delay % 4 < 2) ? !port : port, 16'(x) ^ 16'h8000,
                       (delay % 4 < 2) ? (rport + 1) % rports_used : rport, 1'(kind), 1'b1, 2500);
      read_stale(stale_before);
      log_start();
      desc_deferred.delete();
      defer_slot  = -1;
      defer_open  = -1;
      defer_holes = 0;
      defer_until = open;
      desc_defer  = 1'b1;
      @(negedge core_clk);
      for (int k = 0; k < 12; k++)
        cmd_queue.push_back(command_word(0, SPARE_XID));
      cmd_queue.push_back(open);
      wait_link(delay);
      desc_direct.push_back(desc_word(x, 1, port, 1024, 0, 16'(x)));
      settle();
      gap   = (defer_slot < 0) ? -1 : int'(defer_open - defer_slot);
      label = $sformatf("descriptor queues %s, OPEN %0d cycles later at D0, %s",
                        frame_name(kind == 0 ? KIND_XFER : KIND_ERSP), gap, sameness(delay % 4 >= 2));
      if (gap < 0)
        label = $sformatf("descriptor queues %s, OPEN first at D0, %s",
                          frame_name(kind == 0 ? KIND_XFER : KIND_ERSP), sameness(delay % 4 >= 2));
      if (defer_holes > 1)
        fail($sformatf("%s: the command stream was held back %0d times", label, defer_holes));

      // frames of the old incarnation, then the OPEN's own transfer-ready
      old                 = open_context(open_word(x, port, 16'(x), rport, 1'(kind), 1'b1, 3000));
      old.bytes_received  = 1024;
      old.residual        = (kind == 0) ? 3000 - 1024 : 3000;
      old.burst_remaining = (kind == 0) ? 1024 : 0;
      old.status          = (kind == 0) ? 8'h00 : 8'h50;
      old.status_posted   = (kind == 1);
      old.rsp_queued      = (kind == 1);
      old_frames          = 0;
      foreach (log_xid[i])
        if (log_xid[i] == x && log_beats[log_first[i] + 2].data[63:48] == 16'(x))
          old_frames++;
      read_stale(stale_after);
      if (gap < 0) begin
        slots[0]++;
        if (old_frames != 0 || stale_after != stale_before)
          fail($sformatf("%s: the descriptor came after the OPEN, yet %0d old frames and STALE_DROPPED %0d to %0d",
                         label, old_frames, stale_before, stale_after));
      end else if (gap <= 4) begin
        slots[1]++;
        if (stale_after - stale_before != 1)
          fail($sformatf("%s: STALE_DROPPED went from %0d to %0d, 1 entry dropped", label, stale_before,
                         stale_after));
      end else begin
        slots[2]++;
        if (old_frames + (stale_after - stale_before) != 1)
          fail($sformatf("%s: %0d frames of the old context and STALE_DROPPED %0d to %0d, exactly one of them expected",
                         label, old_frames, stale_before, stale_after));
      end
      if (old_frames != 0 && gap >= 0 && gap <= 4)
        fail($sformatf("%s: the entry was not dropped", label));
      if (gap >= 5 && old_frames == 1) begin
        owed.push_back(old);
        kinds.push_back((kind == 0) ? KIND_XFER : KIND_ERSP);
      end
      owed.push_back(open_context(open));
      kinds.push_back(KIND_XFER);
      expect_frames(x, owed, kinds, label);
      if (old_frames == 0 || kind == 0)
        expect_no_records(x, label);
      reopen_logging = 1'b0;
    end
    note($sformatf("descriptor and OPEN: %0d rounds with the OPEN first, %0d with a gap of 1 to 4, %0d with a larger gap",
                   slots[0], slots[1], slots[2]));
    if (slots[1] == 0)
      fail("no round put the OPEN 1 to 4 cycles behind the descriptor at D0");

    // Entries held by a stalled transmit bus, then reopened. In the second
    // round the ready queue is full, so the OPENs wait at the command port
    // and enter one at a time as frames leave. The builder can then read an
    // entry before its OPEN is taken, and that frame leaves whole from the
    // old context, which the reference model checks.
    reg_write(REG_MAX_BURST, 512);
    for (int variant = 0; variant < 2; variant++) begin
      int           base;
      int           filler;
      int           dropped;
      string        label;
      logic [127:0] first[7];
      logic [127:0] open[7];
      longint       accepted;
      base    = 1480 + 10 * variant;
      filler  = 1520 + 120 * variant;
      label   = "entries behind a stalled transmit bus";
      if (variant == 1)
        label = "entries behind a full ready queue";
      note(label);
      for (int t = 0; t < 7; t++)
        first[t] = open_word(base + t, 1'(t % 2), 16'(base + t), (t + 2) % rports_used,
                             1'(t == 1 || t == 6), 1'(t < 5), (t == 0) ? 2000 : (t == 1) ? 1024 :
                             (t == 6) ? 100 : (t == 5) ? 0 : 300);

      // two exchanges get their first transfer-ready now and their last
      // descriptor once the bus is stalled
      cmd_queue.push_back(first[0]);
      cmd_queue.push_back(first[1]);
      cmd_queue.push_back(post_word(base + 1, 8'h44));
      settle();
      tx_stall = 1'b1;
      wait_link(20);
      for (int k = 0; k < 8; k++)
        cmd_queue.push_back(open_word(filler++, 1'b0, 16'h0F00, k % rports_used, 1'b0, 1'b1, 200));
      wait_core(100);
      desc_direct.push_back(desc_word(base, 1, 1'b0, 512, 0, 16'(base)));
      desc_direct.push_back(desc_word(base + 1, 1, 1'b1, 512, 0, 16'(base + 1)));
      for (int t = 2; t < 7; t++)
        cmd_queue.push_back(first[t]);
      cmd_queue.push_back(requeue_word(base + 4, 1'b0));
      cmd_queue.push_back(post_word(base + 5, 8'h02));
      cmd_queue.push_back(post_word(base + 6, 8'h0A));
      wait_desc_sent();
      wait_core(100);
      if (variant == 0) begin
        for (int k = 0; k < 10; k++)
          cmd_queue.push_back(open_word(filler++, 1'b1, 16'h0F01, k % rports_used, 1'b0, 1'b1, 200));
        wait_core(200);
      end else begin
        for (int k = 0; k < 120; k++) begin
          accepted = cmd_accepted;
          cmd_queue.push_back(open_word(filler++, 1'(k % 2), 16'h0F02, k % rports_used, 1'b0, 1'b1,
                                        200));
          wait_core(2);
          for (int wait_cycles = 0; wait_cycles < 300 && cmd_accepted == accepted; wait_cycles++)
            wait_core(1);
          if (cmd_accepted == accepted)
            break;
        end
        if (cmd_ready !== 1'b0)
          fail($sformatf("%s: cmd_ready is %b with the ready queue full", label, cmd_ready));
      end

      read_stale(stale_before);
      log_start();
      for (int t = 0; t < 7; t++) begin
        bit other;
        other   = (t % 2 == 0);
        open[t] = open_word(base + t, other ? !first[t][15] : first[t][15], 16'(base + t) ^ 16'h4000,
                            other ? (int'(first[t][37:32]) + 1) % rports_used : int'(first[t][37:32]),
                            first[t][38], 1'(t != 1 && t < 5), 300);
        cmd_queue.push_back(open[t]);
      end
      if (variant == 0) begin
        while (cmd_queue.size() != 0 || cmd_valid)
          wait_core(1);
        wait_core(100);
      end
      tx_stall = 1'b0;
      settle();
      dropped = 8;
      for (int t = 0; t < 7; t++) begin
        context_t owed[$];
        int       kinds[$];
        int       old_frames;
        if (open[t][39]) begin
          owed.push_back(open_context(open[t]));
          kinds.push_back(KIND_XFER);
        end
        old_frames = count_frames(base + t, 16'(base + t));
        if (variant == 0 && old_frames != 0)
          fail($sformatf("%s: xid %0d sent %0d frames of the old context", label, base + t, old_frames));
        dropped -= old_frames;
        expect_frames(base + t, owed, kinds, label, (variant == 1) ? base + t : -1);
        if (old_frames == 0)
          expect_no_records(base + t, label);
      end
      if (dropped < 1)
        fail($sformatf("%s: no entry was dropped", label));
      expect_stale(stale_before, dropped, label);
      reopen_logging = 1'b0;
    end

    // Past the tag's bound: eight more OPENs of one exchange while its
    // transfer-ready waits, and of another while its response waits. The
    // tag aliases, so the transfer-ready leaves whole from the last context,
    // and the response is dropped because that context has none queued.
    note("eight OPENs behind a waiting transfer-ready and response");
    begin
      string        label;
      logic [127:0] last;
      context_t     owed[$];
      int           kinds[$];
      label = "eight OPENs behind a waiting transfer-ready and response";
      model.alias_allowed = 1'b1;
      tx_stall = 1'b1;
      wait_link(20);
      for (int k = 0; k < 4; k++)
        cmd_queue.push_back(open_word(1700 + k, 1'b0, 16'h0F03, k % rports_used, 1'b0, 1'b1, 200));
      cmd_queue.push_back(open_word(1710, 1'b0, 16'h1710, 1 % rports_used, 1'b0, 1'b1, 300));
      cmd_queue.push_back(open_word(1711, 1'b1, 16'h1711, 2 % rports_used, 1'b0, 1'b0, 0));
      cmd_queue.push_back(post_word(1711, 8'h11));
      for (int k = 0; k < 7; k++) begin
        cmd_queue.push_back(open_word(1710, 1'b0, 16'(16'h2710 + k), 1 % rports_used, 1'b0, 1'b0, 0));
        cmd_queue.push_back(open_word(1711, 1'b1, 16'(16'h2711 + k), 2 % rports_used, 1'b0, 1'b0, 0));
      end
      last = open_word(1710, 1'b1, 16'h9710, 3 % rports_used, 1'b0, 1'b0, 0);
      cmd_queue.push_back(last);
      cmd_queue.push_back(open_word(1711, 1'b0, 16'h9711, 4 % rports_used, 1'b0, 1'b0, 0));
      while (cmd_queue.size() != 0 || cmd_valid)
        wait_core(1);
      wait_core(100);
      read_stale(stale_before);
      log_start();
      tx_stall = 1'b0;
      settle();
      owed.push_back(open_context(last));
      kinds.push_back(KIND_XFER);
      expect_frames(1710, owed, kinds, label);
      owed.delete();
      kinds.delete();
      expect_frames(1711, owed, kinds, label);
      expect_no_records(1711, label);
      expect_stale(stale_before, 1, label);
      reopen_logging = 1'b0;
      model.alias_allowed = 1'b0;
    end
    reg_write(REG_MAX_BURST, MAX_BURST_RESET);
    hold_status = 1'b0;
    engine_data = 1'b1;
    drain(20000.0);
  endtask

  // --------------------------------------------------------------------------
  // Full tables and queues, back-pressure and bank conflicts
  // --------------------------------------------------------------------------

  task automatic test_full();
    int unsigned offset[EXCHANGES];
    realtime     start;
    int          base;

    pld_percent = 30;
    start_up(40.0, 30.0, 40.0);
    engine_defaults();
    engine_data = 1'b0;
    foreach (offset[i])
      offset[i] = 0;

    // in-flight table full: 40 exchanges of bank 0, each descriptor ends a
    // burst, so frame reads race merges and write-backs
    note("40 exchanges of one bank, frame reads racing merges");
    reg_write(REG_MAX_BURST, 512);
    base = frames_seen;
    for (int k = 1; k <= 40; k++)
      open_exchange(8 * k, 1'(k % 2), 16'(k), k % rports_used, 1'(k % 3 == 0), 1'b1, 8 * 512);
    wait_frames(base + 40, 5000.0);
    for (int round = 0; round < 8; round++)
      for (int k = 1; k <= 40; k++) begin
        x_state[8 * k] = X_POSTED;
        desc_direct.push_back(desc_word(8 * k, 1, 1'(k % 2), 512, offset[8 * k], 16'(k)));
        offset[8 * k] += 512;
      end
    wait_desc_sent();
    wait_owed_none(20000.0);
    for (int k = 1; k <= 40; k++)
      post_status(8 * k);
    drain(10000.0);

    // a stream that needs every in-flight entry: 24 exchanges of bank 1
    note("stream over 24 exchanges of one bank");
    reg_write(REG_MAX_BURST, LENGTH_MAX);
    base = frames_seen;
    for (int k = 0; k < 24; k++)
      open_exchange(8 * k + 1, 1'b0, 16'(k), 0, 1'b0, 1'b1, 2000);
    wait_frames(base + 24, 5000.0);
    desc_pause = 1'b1;
    for (int round = 0; round < 20; round++)
      for (int k = 0; k < 24; k++) begin
        x_state[8 * k + 1] = X_POSTED;
        desc_direct.push_back(desc_word(8 * k + 1, (round == 19) ? 1 : 0, 1'b0, 100, 100 * round,
                                        16'(k)));
      end
    start      = $realtime;
    desc_pause = 1'b0;
    wait_desc_sent();
    note($sformatf("480 descriptors over 24 exchanges of one bank took %0.1f ns", $realtime - start));
    for (int k = 0; k < 24; k++)
      post_status(8 * k + 1);
    drain(10000.0);

    // the same on every other bank, with a frame read at every burst end
    reg_write(REG_MAX_BURST, 400);
    for (int bank = 0; bank < 8; bank++) begin
      if (bank == 1)
        continue;
      note($sformatf("stream over 24 exchanges of bank %0d", bank));
      base = frames_seen;
      for (int k = 0; k < 24; k++)
        open_exchange(8 * k + bank, 1'(k % 2), 16'(k + bank), k % rports_used, 1'(k % 3 == 0), 1'b1, 2000);
      wait_frames(base + 24, 5000.0);
      desc_pause = 1'b1;
      for (int round = 0; round < 20; round++)
        for (int k = 0; k < 24; k++) begin
          x_state[8 * k + bank] = X_POSTED;
          desc_direct.push_back(desc_word(8 * k + bank, (round == 19) ? 1 : 0, 1'(k % 2), 100, 100 * round,
                                          16'(k + bank)));
        end
      desc_pause = 1'b0;
      wait_desc_sent();
      wait_owed_none(20000.0);
      for (int k = 0; k < 24; k++)
        post_status(8 * k + bank);
      drain(10000.0);
    end
    reg_write(REG_MAX_BURST, LENGTH_MAX);

    // Transfer-ready frames read while later requeues of the same exchanges
    // pass D1 to D4. Eight exchanges take turns, so a requeue that misses the
    // table often lands in an entry that another exchange has just left.
    note("frame reads racing requeues of their exchanges");
    base = frames_seen;
    for (int k = 0; k < 8; k++)
      open_exchange(1300 + k, 1'(k % 2), 16'(1300 + k), k % rports_used, 1'b0, 1'b1, 5000 + k);
    wait_frames(base + 8, 5000.0);
    for (int k = 0; k < 8; k++) begin
      x_state[1300 + k] = X_FREE;
      engine_active--;
    end
    cmd_gap = 60;
    for (int round = 0; round < 24; round++)
      for (int k = 0; k < 8; k++)
        cmd_queue.push_back(requeue_word(1300 + k, 1'b0));
    drain(20000.0);
    cmd_gap = 0;

    // ready queue and crossing FIFOs full, from descriptors and commands at once
    note("ready queue full");
    reg_write(REG_MAX_BURST, 256);
    base = frames_seen;
    for (int k = 0; k < 30; k++)
      open_exchange(1000 + k, 1'(k % 2), 16'(k), k % rports_used, 1'b0, 1'b1, 4 * 256);
    wait_frames(base + 30, 5000.0);
    tx_stall = 1'b1;
    wait_link(20);
    for (int k = 0; k < 30; k++) begin
      x_state[1000 + k] = X_POSTED;
      for (int b = 0; b < 3; b++) begin
        desc_direct.push_back(desc_word(1000 + k, 1, 1'(k % 2), 256, offset[1000 + k], 16'(k)));
        offset[1000 + k] += 256;
      end
    end
    engine_data = 1'b1;
    for (int k = 0; k < 80; k++)
      open_exchange(1100 + k, 1'(k % 2), 16'(k), k % rports_used, 1'(k % 2), 1'b1, 300);
    wait_core(2000);
    if (cmd_ready !== 1'b0 || desc_ready !== 1'b0)
      fail($sformatf("with the transmit bus stalled, cmd_ready %b and desc_ready %b, 0 expected",
                     cmd_ready, desc_ready));
    tx_stall = 1'b0;
    wait_desc_sent();
    wait_owed_none(20000.0);
    for (int k = 0; k < 30; k++) begin
      desc_direct.push_back(desc_word(1000 + k, 1, 1'(k % 2), 256, offset[1000 + k], 16'(k)));
      post_status(1000 + k);
    end
    drain(30000.0);
    reg_write(REG_MAX_BURST, MAX_BURST_RESET);

    // back-pressure on both sinks, with bank conflicts: one bank only
    note("back-pressure and one-bank traffic");
    engine_defaults();
    engine_pool_set(2, 1500, 8);
    engine_target     = 30;
    opens_left        = 120;
    length_max        = 6000;
    tx_percent        = 60;
    cpl_percent       = 40;
    ahb_background_on = 1'b1;
    fork ahb_background(); join_none
    engine_opening = 1'b1;
    for (int i = 0; i < 6; i++) begin
      wait_core(700);
      cpl_stall = 1'b1;
      wait_core(400);
      cpl_stall = 1'b0;
    end
    while (opens_left != 0)
      wait_core(100);
    drain(30000.0);
    ahb_background_on = 1'b0;
    wait (!ahb_busy);
    tx_percent  = 100;
    cpl_percent = 100;
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // AHB slave and registers
  // --------------------------------------------------------------------------

  task automatic test_ahb();
    ahb_request_t  requests[$];
    ahb_response_t responses[$];
    ahb_response_t response;
    logic [11:0]   unlisted[9];
    logic [31:0]   revision_writes[3];

    start_up(40.0, 30.0, 40.0);
    engine_defaults();
    reg_check(REG_REVISION);

    // reset values and unlisted offsets
    note("reset values and unlisted offsets");
    unlisted = '{12'h010, 12'h014, 12'h018, 12'h01C, 12'h060, 12'h064, 12'h100, 12'h400, 12'h7FC};
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], $urandom());
      reg_check(unlisted[i]);
    end
    ahb_access(1'b1, REG_ID, 32'h0, 3'b010, response);
    ahb_access(1'b1, REG_STATUS, 32'h0, 3'b010, response);
    check_registers();
    reg_check(REG_REVISION);

    // REVISION: word writes end OKAY and byte writes ERROR, and neither has
    // an effect. MAX_BURST is first moved off its reset value to show a
    // write that lands there.
    note("REVISION");
    reg_write(REG_MAX_BURST, 32'h0000_0300);
    revision_writes = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A};
    foreach (revision_writes[i]) begin
      reg_write(REG_REVISION, revision_writes[i]);
      reg_check(REG_REVISION);
      reg_check(REG_ID);
      reg_check(REG_STATUS);
      reg_check(REG_MAX_BURST);
      for (int lane = 0; lane < 4; lane++) begin
        ahb_access(1'b1, REG_REVISION + 12'(lane), revision_writes[i], 3'b000, response);
        if (!response.error)
          fail($sformatf("byte write to 0x%03h ended OKAY", REG_REVISION + 12'(lane)));
      end
      reg_check(REG_REVISION);
      reg_check(REG_ID);
      reg_check(REG_STATUS);
      reg_check(REG_MAX_BURST);
    end

    // sub-word reads of REVISION end with ERROR, as for every other register
    for (int lane = 0; lane < 4; lane++) begin
      ahb_access(1'b0, REG_REVISION + 12'(lane), '0, 3'b000, response);
      if (!response.error)
        fail($sformatf("byte read of 0x%03h ended OKAY", REG_REVISION + 12'(lane)));
      if (lane % 2 == 0) begin
        ahb_access(1'b0, REG_REVISION + 12'(lane), '0, 3'b001, response);
        if (!response.error)
          fail($sformatf("halfword read of 0x%03h ended OKAY", REG_REVISION + 12'(lane)));
      end
    end

    // write and reads back to back in one pipelined burst
    requests.delete();
    requests.push_back(ahb_single(1'b1, REG_REVISION, 32'h5A5A_A5A5));
    requests.push_back(ahb_single(1'b0, REG_REVISION, '0));
    requests.push_back(ahb_single(1'b0, REG_MAX_BURST, '0));
    requests.push_back(ahb_single(1'b0, REG_REVISION, '0));
    requests.push_back(ahb_single(1'b0, 12'h010, '0));
    for (int i = 1; i < requests.size(); i++)
      requests[i].trans = HTRANS_SEQ;
    ahb_run(requests, responses);
    foreach (responses[i]) begin
      string text;
      text = requests[i].write ? "" : model.read_error(requests[i].address, responses[i].rdata);
      if (responses[i].error)
        fail($sformatf("pipelined access to 0x%03h ended with ERROR", requests[i].address));
      else if (text != "")
        fail({"pipelined read: ", text});
    end
    reg_write(REG_MAX_BURST, MAX_BURST_RESET);
    check_registers();

    // MAX_BURST
    note("MAX_BURST");
    reg_write(REG_MAX_BURST, 32'h0000_1234);
    reg_check(REG_MAX_BURST);
    reg_write(REG_MAX_BURST, 32'h0);
    reg_check(REG_MAX_BURST);
    reg_write(REG_MAX_BURST, LENGTH_MAX);
    reg_check(REG_MAX_BURST);
    reg_write(REG_MAX_BURST, 32'h0000_0300);
    open_exchange(10, 1'b0, 16'h000A, 0, 1'b0, 1'b1, 1000);
    drain(5000.0);

    // sizes other than 32 bits
    note("transfer sizes");
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_access(1'b1, REG_MAX_BURST, 32'h0000_0777, 3'(size), response);
      if (!response.error)
        fail($sformatf("write with hsize %0d ended OKAY", size));
      ahb_access(1'b0, REG_ID, '0, 3'(size), response);
      if (!response.error)
        fail($sformatf("read with hsize %0d ended OKAY", size));
      ahb_access(1'b1, REG_TEMPLATE + 12'h010, 32'h0BAD_0BAD, 3'(size), response);
      reg_check(REG_MAX_BURST);
    end
    reg_check(REG_TEMPLATE + 12'h010);

    // IDLE, BUSY, an unselected transfer and a pipelined burst
    note("IDLE, BUSY, unselected and pipelined transfers");
    requests.delete();
    requests.push_back(ahb_single(1'b0, REG_ID, '0));
    requests[0].trans = HTRANS_IDLE;
    requests.push_back(ahb_single(1'b1, REG_MAX_BURST, 32'h0000_0555));
    requests[1].select = 1'b0;
    requests.push_back(ahb_single(1'b0, REG_ID, '0));
    requests[2].trans = HTRANS_BUSY;
    ahb_run(requests, responses);
    foreach (responses[i])
      if (requests[i].select && (responses[i].error || responses[i].waits != 0))
        fail($sformatf("IDLE or BUSY transfer %0d: error %0d, %0d wait states", i,
                       responses[i].error, responses[i].waits));
    reg_check(REG_MAX_BURST);
    requests.delete();
    for (int h = 0; h < 16; h++) begin
      requests.push_back(ahb_single(1'b1, REG_TEMPLATE + 12'(8 * 4 * 20 + 4 * h), $urandom()));
      if (h != 0)
        requests[h].trans = HTRANS_SEQ;
    end
    ahb_run(requests, responses);
    foreach (responses[i])
      if (responses[i].error)
        fail("pipelined template write ended with ERROR");
    requests.delete();
    for (int h = 0; h < 16; h++) begin
      requests.push_back(ahb_single(1'b0, REG_TEMPLATE + 12'(8 * 4 * 20 + 4 * h), '0));
      if (h != 0)
        requests[h].trans = (h == 5) ? HTRANS_BUSY : HTRANS_SEQ;
    end
    ahb_run(requests, responses);
    foreach (responses[i]) begin
      logic [31:0] value;
      void'(model.register_value(requests[i].address, value));
      if (requests[i].trans == HTRANS_BUSY)
        continue;
      if (responses[i].error || responses[i].rdata !== value)
        fail($sformatf("pipelined read of 0x%03h: 0x%08h, model 0x%08h", requests[i].address,
                       responses[i].rdata, value));
    end

    // the staging register is shared: lower half of one entry, upper of another
    note("template staging");
    reg_write(REG_TEMPLATE + 12'(8 * 200), 32'hA5A5_0001);
    reg_write(REG_TEMPLATE + 12'(8 * 201) + 4, 32'h5A5A_0002);
    reg_check(REG_TEMPLATE + 12'(8 * 201));
    reg_check(REG_TEMPLATE + 12'(8 * 201) + 4);

    // two writes to one register in one pipelined burst land in bus order
    note("two pipelined writes to one register");
    requests.delete();
    requests.push_back(ahb_single(1'b1, REG_MAX_BURST, 32'h0000_0123));
    requests.push_back(ahb_single(1'b1, REG_MAX_BURST, 32'h0000_0456));
    requests.push_back(ahb_single(1'b1, REG_TEMPLATE + 12'(8 * 210), 32'h1111_0001));
    requests.push_back(ahb_single(1'b1, REG_TEMPLATE + 12'(8 * 210) + 4, 32'h2222_0002));
    requests.push_back(ahb_single(1'b1, REG_TEMPLATE + 12'(8 * 210), 32'h3333_0003));
    requests.push_back(ahb_single(1'b1, REG_TEMPLATE + 12'(8 * 210) + 4, 32'h4444_0004));
    for (int i = 1; i < requests.size(); i++)
      requests[i].trans = HTRANS_SEQ;
    ahb_run(requests, responses);
    foreach (responses[i])
      if (responses[i].error)
        fail("pipelined write to one register ended with ERROR");
    ahb_access(1'b0, REG_MAX_BURST, '0, 3'b010, response);
    if (response.error || response.rdata !== 32'h0000_0456)
      fail($sformatf("MAX_BURST reads 0x%08h after two pipelined writes, 0x00000456 expected",
                     response.rdata));
    ahb_access(1'b0, REG_TEMPLATE + 12'(8 * 210), '0, 3'b010, response);
    if (response.error || response.rdata !== 32'h3333_0003)
      fail($sformatf("template 210 lower half reads 0x%08h, 0x33330003 expected", response.rdata));
    ahb_access(1'b0, REG_TEMPLATE + 12'(8 * 210) + 4, '0, 3'b010, response);
    if (response.error || response.rdata !== 32'h4444_0004)
      fail($sformatf("template 210 upper half reads 0x%08h, 0x44440004 expected", response.rdata));

    // A frame queued by a command taken after a template write has ended
    // must carry the new word, so the model takes no old word here.
    note("frames queued after a template write");
    engine_data = 1'b0;
    open_exchange(1700, 1'b0, 16'h1700, 5, 1'b0, 1'b1, 4000);
    open_exchange(1708, 1'b1, 16'h1708, 5, 1'b1, 1'b1, 4000);
    wait_state_leaves(1700, X_WAIT_XFER);
    wait_state_leaves(1708, X_WAIT_XFER);
    for (int w = 0; w < 4; w++) begin
      reg_write(REG_TEMPLATE + 12'(8 * (4 * 5 + w)), $urandom());
      reg_write(REG_TEMPLATE + 12'(8 * (4 * 5 + w)) + 4, $urandom());
      cmd_queue.push_back(requeue_word(1700, 1'b0));
      cmd_queue.push_back(requeue_word(1708, 1'b0));
      settle();
    end
    x_state[1700] = X_FREE;
    x_state[1708] = X_FREE;
    engine_active -= 2;
    drain(5000.0);
    engine_data = 1'b1;

    // DESC_MERGED cleared while descriptors merge about once a cycle. The
    // clear wins over a merge in its cycle, so the count read afterwards is
    // at least the merges accepted after the write ended and at most those
    // accepted after it began, plus the 8 in the crossing FIFO, the 5 in D1
    // to D5 and the counter's event register.
    note("DESC_MERGED cleared during a merge stream");
    reg_write(REG_MAX_BURST, LENGTH_MAX);
    engine_data = 1'b0;
    open_exchange(1800, 1'b0, 16'h1800, 1, 1'b0, 1'b1, 3 * 700 * 16 + 16);
    wait_state_leaves(1800, X_WAIT_XFER);
    for (int round = 0; round < 3; round++) begin
      realtime     write_start;
      realtime     write_end;
      int          after_start;
      int          after_end;
      desc_times.delete();
      desc_measure = 1'b1;
      for (int k = 0; k < 700; k++)
        desc_direct.push_back(desc_word(1800, 0, 1'b0, 16, 16 * (700 * round + k), 16'h1800));
      wait_link(150 + 150 * round);
      write_start = $realtime;
      ahb_access(1'b1, REG_DESC_MERGED, $urandom(), 3'b010, response);
      write_end = $realtime;
      wait_desc_sent();
      wait_core(50);
      desc_measure = 1'b0;
      after_start = 0;
      after_end   = 0;
      foreach (desc_times[i]) begin
        if (desc_times[i] > write_start)
          after_start++;
        if (desc_times[i] > write_end)
          after_end++;
      end
      ahb_access(1'b0, REG_DESC_MERGED, '0, 3'b010, response);
      if (response.error || response.rdata < after_end || response.rdata > after_start + 14)
        fail($sformatf("DESC_MERGED reads %0d after a clear during merges, %0d to %0d expected",
                       response.rdata, after_end, after_start + 14));
      else
        note($sformatf("DESC_MERGED reads %0d, %0d merges after the write began and %0d after it ended",
                       response.rdata, after_start, after_end));
    end
    reg_write(REG_DESC_MERGED, 32'h0);
    x_state[1800] = X_DATA;
    desc_direct.push_back(desc_word(1800, 1, 1'b0, 16, 16 * 2100, 16'h1800));
    drain(10000.0);
    engine_data = 1'b1;
    reg_write(REG_MAX_BURST, 32'h0000_0300);
    check_registers();

    // every template entry
    note("all 256 template entries");
    write_templates(0, 64);
    check_templates(0, 64);

    // counters: traffic with faults, then clear each one
    note("counters");
    engine_defaults();
    opens_left     = 40;
    engine_opening = 1'b1;
    while (opens_left != 0)
      wait_core(100);
    drain(20000.0);
    check_registers();
    for (int i = 0; i < COUNTERS; i++) begin
      reg_write(REG_DESC_MERGED + 12'(4 * i), $urandom());
      check_registers();
    end

    // templates rewritten while frames are built
    note("template writes during frames");
    model.template_window = 400.0;
    engine_defaults();
    rports_used    = 4;
    opens_left     = 60;
    p_bad_cmd      = 0;
    engine_opening = 1'b1;
    while (opens_left != 0) begin
      write_templates($urandom_range(3, 0), 1);
      wait_core(50);
    end
    drain(20000.0);
    model.template_window = 0.0;
    rports_used = 8;
    check_registers();
    test_ahb_mbist();
  endtask

  task automatic test_ahb_mbist();
    ahb_response_t response;

    // SELECT alone, START with SELECT 0, a byte write and the read-only registers
    note("memory test registers");
    check_mbist_registers();
    reg_write(REG_MBIST_CONTROL, 32'h0000_0155);
    reg_check(REG_MBIST_CONTROL);
    reg_check(REG_MBIST_STATUS);
    reg_write(REG_MBIST_CONTROL, MBIST_START);
    reg_check(REG_MBIST_CONTROL);
    reg_check(REG_MBIST_STATUS);
    reg_check(REG_STATUS);
    ahb_access(1'b1, REG_MBIST_CONTROL + 12'h003, MBIST_START | 32'h3FF, 3'b000, response);
    if (!response.error)
      fail("byte write to MBIST_CONTROL ended OKAY");
    for (int k = 1; k < 8; k++)
      reg_write(REG_MBIST_CONTROL + 12'(4 * k), 32'hFFFF_FFFF);
    check_mbist_registers();
    reg_check(REG_STATUS);

    // Accesses while the test runs: all end OKAY, MBIST_CONTROL and the
    // template store take no write, a template reads 0, and the other
    // registers work as usual
    note("AHB accesses during a memory test");
    mbist_begin(10'h103);
    reg_check_during(REG_MBIST_STATUS);
    reg_check_during(REG_STATUS);
    reg_write(REG_MBIST_CONTROL, MBIST_START | MBIST_ALL);
    reg_check_during(REG_MBIST_CONTROL);
    reg_check_during(REG_MBIST_STATUS);
    reg_write(REG_TEMPLATE + 12'(8 * 5), 32'h1234_5678);
    reg_write(REG_TEMPLATE + 12'(8 * 5) + 4, 32'h9ABC_DEF0);
    reg_check_during(REG_TEMPLATE + 12'(8 * 5));
    reg_check_during(REG_TEMPLATE + 12'(8 * 5) + 4);
    reg_check_during(REG_TEMPLATE + 12'h7FC);
    reg_write(REG_MAX_BURST, 32'h0000_0777);
    reg_check_during(REG_MAX_BURST);
    reg_check_during(REG_ID);
    reg_check_during(REG_REVISION);
    for (int i = 0; i < COUNTERS; i++)
      reg_check_during(REG_DESC_MERGED + 12'(4 * i));
    reg_write(REG_CMD_REJECTED, 32'h0);
    reg_check_during(REG_CMD_REJECTED);
    reg_write(12'h060, 32'hFFFF_FFFF);
    reg_check_during(12'h060);
    for (int k = 2; k < 8; k++)
      reg_check_during(REG_MBIST_CONTROL + 12'(4 * k));
    if (mbist_ended)
      fail("the memory test of banks 0 and 1 and the template store ended within the AHB accesses");
    mbist_wait_done(30000.0);
    mbist_check_done(1'b1);
    mbist_check_walk_reads();

    // the template written during the test holds the test's pattern
    reg_check(REG_TEMPLATE + 12'(8 * 5));
    reg_check(REG_TEMPLATE + 12'(8 * 5) + 4);
    expect_word(REG_TEMPLATE + 12'(8 * 5), 32'h5555_5555, "template entry 5 written during the test");
    write_templates(0, rports_used);
    reg_write(REG_MAX_BURST, MAX_BURST_RESET);
    engine_defaults();
    opens_left     = 30;
    engine_opening = 1'b1;
    while (opens_left != 0)
      wait_core(100);
    drain(20000.0);
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // A beat held by tx_ready across a core reset
  // --------------------------------------------------------------------------

  function automatic beat_t bus_beat();
    beat_t beat;
    beat.data  = tx_data;
    beat.sof   = tx_sof;
    beat.eof   = tx_eof;
    beat.half  = tx_half;
    beat.abort = tx_abort;
    beat.port  = tx_port;
    return beat;
  endfunction

  // The sink takes position beats of the frame and holds the next one with
  // tx_ready at 0. Three link cycles later core_rst_n falls for 20 ns, and
  // tx_ready rises again release_after link cycles after the hold began. The held
  // beat must stay on the bus unchanged until it is taken, and the next beat
  // taken must be the abort beat, unless the held beat ended its frame.
  task automatic held_beat_case(int kind, int position, int release_after);
    int      x;
    int      samples;
    int      withdrawn;
    bit      taken;
    bit      ended;
    beat_t   held;
    beat_t   beat;
    realtime start;
    string   label;

    x     = 10;
    label = $sformatf("%s beat %0d held by tx_ready across a core reset, released after %0d link cycles",
                      frame_name(kind), position, release_after);
    note(label);
    settle();
    tx_budget = position;
    wait_link(2);
    cmd_queue.push_back(open_word(x, 1'(position % 2), 16'h0A10 + 16'(position), position % rports_used,
                                  kind == KIND_ERSP, kind == KIND_XFER, (kind == KIND_XFER) ? 100 : 0));
    if (kind != KIND_XFER)
      cmd_queue.push_back(post_word(x, 8'h02, 7'h15, 16'h2B3C, 16'h4D5E));

    // the beat at position, offered and held
    start = $realtime;
    while (!(tx_valid === 1'b1 && tx_ready === 1'b0 && tx_budget == 0 &&
             (position == 0 ? (!in_frame && tx_sof) : (in_frame && frame_seen.size() == position)))) begin
      wait_link(1);
      if ($realtime - start > 3000.0) begin
        fail($sformatf("%s: the beat was never offered", label));
        tx_budget = -1;
        return;
      end
    end
    held = bus_beat();

    fork
      begin
        wait_link(3);
        pulse_core_reset(20.0);
      end
      begin
        samples   = 0;
        withdrawn = 0;
        taken     = 1'b0;
        ended     = 1'b0;
        while (!ended && samples < 600) begin
          @(link_sample);
          samples++;
          if (samples == release_after)
            tx_budget = -1;
          beat = bus_beat();
          if (!taken) begin
            if (tx_valid !== 1'b1 || beat != held) begin
              withdrawn++;
              if (withdrawn == 1)
                fail($sformatf("%s: the held beat was withdrawn or changed %0d link cycles into the hold, against IS 1.4 (held until taken) and IS 6 (a frame in flight is ended with an abort beat): held %s, now tx_valid %b %s",
                               label, samples, beat_text(held), tx_valid, beat_text(beat)));
            end
            taken = (tx_valid === 1'b1 && tx_ready === 1'b1 && beat == held);
          end else if (held.eof) begin
            if (tx_valid === 1'b1 && tx_eof && tx_abort)
              fail($sformatf("%s: an abort beat followed the held beat that ended its frame (IS 6)",
                             label));
            ended = samples >= release_after + 40;
          end else if (tx_valid === 1'b1 && tx_ready === 1'b1) begin
            ended = 1'b1;
            if (!(tx_eof && tx_abort && tx_data == 64'h0))
              fail($sformatf("%s: the beat taken after the held one is %s, the abort beat expected (IS 6)",
                             label, beat_text(beat)));
          end
        end
        if (withdrawn != 0)
          ;
        else if (!taken)
          fail($sformatf("%s: the held beat was never taken (IS 1.4)", label));
        else if (!ended)
          fail($sformatf("%s: no beat followed the held one, the abort beat expected (IS 6)", label));
      end
    join
    tx_budget = -1;
    restart_after_core_reset(MAX_BURST_RESET);
  endtask

  // Every beat of an FCP_RSP, the first and last of an FCP_XFER_RDY and the
  // last of an ERSP. One call site, since Verilator copies a task into each.
  task automatic held_beat_cases();
    int kinds[10];
    int positions[10];
    int release_times[10];
    kinds         = '{KIND_RSP, KIND_RSP, KIND_RSP, KIND_RSP, KIND_RSP, KIND_RSP, KIND_RSP, KIND_XFER,
                      KIND_XFER, KIND_ERSP};
    positions     = '{0, 1, 2, 3, 4, 5, 6, 0, 4, 7};
    release_times = '{6, 14, 24, 40, 70, 100, 140, 180, 24, 70};
    for (int i = 0; i < 10; i++)
      held_beat_case(kinds[i], positions[i], release_times[i]);
  endtask

  // --------------------------------------------------------------------------
  // AHB writes caught by a core reset
  // --------------------------------------------------------------------------

  localparam int CAUGHT_LOWER     = 0;
  localparam int CAUGHT_UPPER     = 1;
  localparam int CAUGHT_MAX_BURST = 2;

  // Two pipelined transfers, the second a write caught by a 20 ns core reset
  // quarters/4 hclk cycles after its address phase. A write that ends with
  // ERROR must have had no effect, one that ends OKAY must have taken effect
  // (IS 1.6). The template store and its staging register have no reset
  // (IS 4.3), MAX_BURST returns to its reset value.
  task automatic caught_write_case(int target, int quarters, int entry, ref int errors);
    ahb_request_t  requests[$];
    ahb_response_t responses[$];
    ahb_response_t response;
    logic [11:0]   lower;
    logic [11:0]   upper;
    logic [31:0]   old_lower;
    logic [31:0]   old_upper;
    logic [31:0]   new_lower;
    logic [31:0]   new_upper;
    logic [31:0]   probe;
    logic [31:0]   staged;
    logic [63:0]   expected;
    logic [63:0]   seen;
    bit            first_error;
    bit            caught_error;
    string         label;

    lower     = REG_TEMPLATE + 12'(8 * entry);
    upper     = lower + 12'h4;
    old_lower = $urandom();
    old_upper = $urandom();
    new_lower = ~old_lower;
    new_upper = ~old_upper;
    probe     = $urandom();
    if (target != CAUGHT_MAX_BURST) begin
      reg_write(lower, old_lower);
      reg_write(upper, old_upper);
    end

    case (target)
      CAUGHT_UPPER: begin
        requests.push_back(ahb_single(1'b1, lower, new_lower));
        requests.push_back(ahb_single(1'b1, upper, new_upper));
      end
      CAUGHT_LOWER: begin
        requests.push_back(ahb_single(1'b0, REG_ID, '0));
        requests.push_back(ahb_single(1'b1, lower, new_lower));
      end
      default: begin
        requests.push_back(ahb_single(1'b0, REG_ID, '0));
        requests.push_back(ahb_single(1'b1, REG_MAX_BURST, 32'h0000_0300 + 32'(quarters)));
      end
    endcase

    fork
      ahb_run(requests, responses);
      begin
        int cycles;
        cycles = 0;
        do begin
          @(hclk_sample);
          cycles++;
        end while (!(ahb_hsel && ahb_htrans == HTRANS_NONSEQ && ahb_hwrite &&
                     ahb_haddr == requests[1].address && ahb_hreadyout === 1'b1) && cycles < 5000);
        #(SAMPLE_LEAD + real'(quarters) * hclk_period / 4.0);
        pulse_core_reset(20.0);
      end
    join
    wait_walk();
    if (responses.size() != 2) begin
      fail($sformatf("caught write %0d: %0d AHB responses for 2 transfers", target, responses.size()));
      return;
    end
    first_error  = responses[0].error;
    caught_error = responses[1].error;
    if (caught_error)
      errors++;
    label = $sformatf("%s write %s at a core reset %0.2f hclk cycles after its address phase",
                      (target == CAUGHT_UPPER) ? "upper-half template" :
                      (target == CAUGHT_LOWER) ? "lower-half template" : "MAX_BURST",
                      caught_error ? "ended with ERROR" : "ended OKAY", real'(quarters) / 4.0);

    if (target == CAUGHT_MAX_BURST) begin
      ahb_access(1'b0, REG_MAX_BURST, '0, 3'b010, response);
      if (response.error)
        fail($sformatf("%s: the MAX_BURST read after the walk ended with ERROR", label));
      else if (caught_error && response.rdata !== MAX_BURST_RESET)
        fail($sformatf("%s: MAX_BURST reads 0x%08h, the reset value 0x%08h expected since an ERROR write has no effect (IS 1.6)",
                       label, response.rdata, MAX_BURST_RESET));
      else if (!caught_error && response.rdata !== MAX_BURST_RESET && response.rdata !== requests[1].wdata)
        fail($sformatf("%s: MAX_BURST reads 0x%08h, the reset value or 0x%08h expected", label,
                       response.rdata, requests[1].wdata));
      reg_write(REG_MAX_BURST, MAX_BURST_RESET);
      return;
    end

    // entry after the walk
    if (target == CAUGHT_UPPER) begin
      staged   = first_error ? old_lower : new_lower;
      expected = caught_error ? {old_upper, old_lower} : {new_upper, staged};
    end else begin
      staged   = caught_error ? old_lower : new_lower;
      expected = {old_upper, old_lower};
    end
    for (int h = 0; h < 2; h++) begin
      ahb_access(1'b0, h ? upper : lower, '0, 3'b010, response);
      seen[32 * h +: 32] = response.rdata;
      if (response.error)
        fail($sformatf("%s: the template read after the walk ended with ERROR", label));
    end
    if (seen !== expected)
      fail($sformatf("%s: entry %0d reads 0x%016h, 0x%016h expected (IS 1.6: ERROR means no effect, OKAY the write done; the store has no reset)",
                     label, entry, seen, expected));

    // staging register, committed by an upper-half write
    reg_write(upper, probe);
    ahb_access(1'b0, lower, '0, 3'b010, response);
    if (response.rdata !== staged)
      fail($sformatf("%s: an upper-half write after the walk committed the lower half 0x%08h, 0x%08h expected (IS 1.6, IS 4.3: the staging register holds the last lower half that ended OKAY)",
                     label, response.rdata, staged));
  endtask

  // Each caught write is swept from 0 to 14 hclk cycles in quarter steps
  task automatic caught_write_cases();
    int errors;
    for (int target = 0; target < 3; target++) begin
      errors = 0;
      note($sformatf("%s write caught by a core reset, swept over 14 hclk cycles",
                     (target == CAUGHT_UPPER) ? "upper-half template" :
                     (target == CAUGHT_LOWER) ? "lower-half template" : "MAX_BURST"));
      for (int quarters = 0; quarters <= 56; quarters += (target == CAUGHT_MAX_BURST) ? 2 : 1)
        caught_write_case(target, quarters, 64 + (57 * target + quarters) % 192, errors);
      if (errors == 0)
        fail($sformatf("caught write %0d: no point of the sweep ended the write with ERROR", target));
      note($sformatf("caught write %0d: %0d points of the sweep ended with ERROR", target, errors));
    end
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // Core reset alone
  // --------------------------------------------------------------------------

  task automatic test_reset_core();
    start_up(40.0, 30.0, 40.0);
    engine_defaults();
    caught_write_cases();
    held_beat_cases();
    engine_opening = 1'b1;

    for (int round = 0; round < 6; round++) begin
      real length;
      length = (round < 4) ? 20.0 : 20.0 + 15.0 * round;

      // into the middle of a frame, a beat later each round
      wait_core(600);
      while (!in_frame)
        wait_link(1);
      wait_link(round);
      note($sformatf("core reset of %0.1f ns, %0d beats into a frame", length, frame_seen.size()));
      fork
        pulse_core_reset(length);
        begin
          // accesses while the core is in reset: ERROR, and no effect
          repeat (5) @(negedge hclk);
          if (!core_rst_n)
            expect_ahb_error(1'b1, REG_TEMPLATE + 12'h00C, 32'hDEAD_BEEF, "in core reset");
        end
      join
      // accesses in the first cycle after the reset, served once ready is 1
      cmd_queue.push_back(open_word(1900 + round, 1'b1, 16'h1900, 2, 1'b0, 1'b1, 1000));
      desc_direct.push_back(desc_word(SPARE_XID, 0, 1'b0, 10, 0, 16'h0));
      expect_ahb_error(1'b0, REG_ID, '0, "in the context walk");
      restart_after_core_reset(MAX_BURST_RESET);
      reg_check(REG_REVISION);
      reg_check(REG_TEMPLATE + 12'h008);
      reg_check(REG_TEMPLATE + 12'h00C);
    end

    // An abort beat held by tx_ready, and an AHB read caught waiting for the
    // core when the reset falls. The read may end either way, but it must end.
    for (int round = 0; round < 6; round++) begin
      ahb_response_t response;
      wait_core(400);
      while (!in_frame)
        wait_link(1);
      note($sformatf("core reset during an AHB read, %0.1f ns into its data phase", 1.25 + 0.7 * round));
      tx_stall = 1'b1;
      fork
        begin
          ahb_access(1'b0, REG_ID, '0, 3'b010, response);
          if (!response.lost && !response.error && response.rdata !== ID_VALUE)
            fail($sformatf("ID read across a core reset returned 0x%08h", response.rdata));
        end
        begin
          @(negedge hclk);
          #(hclk_period + 0.7 * round);
          pulse_core_reset(20.0);
        end
      join
      wait_link(8);
      tx_stall = 1'b0;
      restart_after_core_reset(MAX_BURST_RESET);
      reg_check(REG_REVISION);
    end

    // A core reset in the run phase of a memory test, and one in its wait
    // phase while the link reset holds frames back. Each stops the test,
    // leaves the MBIST registers at their reset values and the block as
    // after any core reset.
    note("core reset in the run phase of a memory test");
    drain(30000.0);
    mbist_begin(10'h20F);
    for (int k = 0; k < 100; k++)
      reg_check_during(REG_MBIST_STATUS);
    if (mbist_ended || !model.mbist_busy)
      fail("the memory test of banks 0 to 3 ended within 100 status reads");
    pulse_core_reset(20.0);
    restart_after_core_reset(MAX_BURST_RESET);
    reg_check(REG_REVISION);
    engine_opening = 1'b1;
    wait_core(3000);

    note("core reset in the wait phase of a memory test, link in reset with frames queued");
    drain(30000.0);
    link_rst_n = 1'b0;
    wait_link(10);
    for (int k = 0; k < 12; k++)
      cmd_queue.push_back(open_word(1950 + k, 1'(k % 2), 16'h1950, k % rports_used, 1'(k % 3 == 0), 1'b1,
                                    600));
    wait_core(300);
    mbist_begin(10'h200);
    for (int k = 0; k < 60; k++)
      reg_check_during(REG_MBIST_STATUS);
    if (mbist_ended || !model.mbist_busy)
      fail("the memory test ended with frames held by the link reset");
    pulse_core_reset(20.0);
    restart_after_core_reset(MAX_BURST_RESET);
    link_rst_n = 1'b1;
    wait_link(20);
    reg_check(REG_REVISION);
    engine_opening = 1'b1;
    wait_core(3000);
    drain(30000.0);
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // Link reset alone
  // --------------------------------------------------------------------------

  task automatic test_reset_link();
    start_up(40.0, 30.0, 40.0);
    engine_defaults();
    p_requeue_xfer = 0;
    engine_opening = 1'b1;

    // across the beats of a frame
    for (int beat = 0; beat < 9; beat++) begin
      wait_core($urandom_range(600, 200));
      while (!in_frame)
        wait_link(1);
      wait_link(beat);
      note($sformatf("link reset %0d beats into a frame", frame_seen.size()));
      fork
        pulse_link_reset((beat % 3 == 0) ? 10.0 : 10.0 + 7.3 * beat);
        reg_check((beat % 2 == 0) ? REG_MAX_BURST : REG_TEMPLATE + 12'(8 * beat));
      join
      reg_check(REG_REVISION);
    end

    // across the phases of a descriptor acceptance
    for (int step = 0; step < 24; step++) begin
      wait_core($urandom_range(300, 100));
      while (!(desc_valid && desc_ready === 1'b1))
        wait_link(1);
      @(link_clk);
      #(step * link_period / 4.0);
      pulse_link_reset(10.0);
    end

    // link resets in the run phase of a memory test, which runs on and passes
    note("link resets in the run phase of a memory test");
    drain(30000.0);
    mbist_begin(10'h220);
    for (int k = 0; k < 30; k++)
      reg_check_during(REG_MBIST_STATUS);
    pulse_link_reset(10.0);
    for (int k = 0; k < 30; k++)
      reg_check_during(REG_MBIST_STATUS);
    pulse_link_reset(37.0);
    mbist_wait_done(20000.0);
    mbist_check_done(1'b1);
    engine_opening = 1'b1;
    wait_core(3000);
    drain(30000.0);
    check_registers();
    if (cuts_paired[KIND_XFER] == 0 || cuts_paired[KIND_RSP] + cuts_paired[KIND_ERSP] == 0)
      fail($sformatf("cut frames: %0d FCP_XFER_RDY, %0d responses; both kinds must be cut",
                     cuts_paired[KIND_XFER], cuts_paired[KIND_RSP] + cuts_paired[KIND_ERSP]));
  endtask

  // --------------------------------------------------------------------------
  // AHB reset alone
  // --------------------------------------------------------------------------

  task automatic reset_ahb_rounds();
    ahb_response_t response;
    engine_defaults();
    reg_write(REG_MAX_BURST, 8000);
    engine_opening = 1'b1;

    for (int round = 0; round < 12; round++) begin
      int entry;
      entry = 200 + round;
      wait_core($urandom_range(400, 100));

      // a write in flight when hresetn falls, swept across its crossing
      fork
        ahb_access(1'b1, REG_TEMPLATE + 12'(8 * entry), 32'hC0DE_0000 + round, 3'b010, response);
        begin
          @(negedge hclk);
          #(hclk_period * (0.5 + 0.7 * round));
          pulse_ahb_reset(20.0 + ((round % 4 == 3) ? 25.0 : 0.0));
        end
      join

      // the first cycle after the reset
      reg_check(REG_MAX_BURST);
      reg_check(REG_REVISION);
      reg_write(REG_TEMPLATE + 12'(8 * entry), 32'h600D_0000 + round);
      reg_write(REG_TEMPLATE + 12'(8 * entry) + 4, 32'h600D_1000 + round);
      reg_check(REG_TEMPLATE + 12'(8 * entry));
      reg_check(REG_TEMPLATE + 12'(8 * entry) + 4);

      // an access while hresetn is low has no effect
      fork
        pulse_ahb_reset(30.0);
        begin
          repeat (2) @(negedge hclk);
          ahb_access(1'b1, REG_MAX_BURST, 32'h0000_0100, 3'b010, response);
        end
      join
      reg_check(REG_MAX_BURST);
    end
    drain(30000.0);
    check_registers();

    // an AHB reset, with a status read in flight, leaves a memory test running
    note("AHB reset in a memory test");
    mbist_begin(10'h201);
    for (int k = 0; k < 20; k++)
      reg_check_during(REG_MBIST_STATUS);
    fork
      reg_check_during(REG_MBIST_STATUS);
      begin
        repeat (3) @(negedge hclk);
        pulse_ahb_reset(20.0);
      end
    join
    mbist_wait_done(20000.0);
    mbist_check_done(1'b1);
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // Resets at their minimum lengths, alone and together
  // --------------------------------------------------------------------------

  task automatic test_reset_min();
    start_up(20.0, 10.0, 20.0);
    engine_defaults();
    engine_opening = 1'b1;

    // core reset swept across a descriptor crossing
    for (int step = 0; step < 12; step++) begin
      wait_core($urandom_range(300, 150));
      while (!(desc_valid && desc_ready === 1'b1))
        wait_link(1);
      @(link_clk);
      #(step * 0.47);
      pulse_core_reset(20.0);
      restart_after_core_reset(MAX_BURST_RESET);
      reg_check(REG_REVISION);
    end

    // link reset swept across a frame and a descriptor
    for (int step = 0; step < 10; step++) begin
      wait_core($urandom_range(300, 100));
      while (!in_frame)
        wait_link(1);
      #(step * 0.61);
      pulse_link_reset(10.0);
    end

    // AHB reset across a read
    for (int step = 0; step < 8; step++) begin
      ahb_response_t response;
      fork
        ahb_access(1'b0, REG_MAX_BURST, '0, 3'b010, response);
        begin
          @(negedge hclk);
          #(step * 0.9);
          pulse_ahb_reset(20.0);
        end
      join
      reg_check(REG_MAX_BURST);
      reg_check(REG_REVISION);
    end

    // all three together
    for (int round = 0; round < 3; round++) begin
      wait_core(500);
      fork
        pulse_core_reset(20.0);
        begin #(0.3 * round); pulse_link_reset(10.0); end
        begin #(0.7 * round); pulse_ahb_reset(20.0); end
      join
      restart_after_core_reset(MAX_BURST_RESET);
      reg_check(REG_REVISION);
    end
    drain(30000.0);
    check_registers();

    // the AHB reset alone, at its minimum length and longer
    reset_ahb_rounds();
  endtask

  // --------------------------------------------------------------------------
  // Random traffic
  // --------------------------------------------------------------------------

  task automatic test_random();
    start_up(40.0, 30.0, 40.0);
    engine_defaults();
    engine_target  = $urandom_range(60, 4);
    opens_left     = 300;
    p_bad_desc     = 8;
    p_bad_cmd      = 4;
    tx_percent     = $urandom_range(100, 50);
    cpl_percent    = $urandom_range(100, 50);
    desc_gap       = $urandom_range(30, 0);
    cmd_gap        = $urandom_range(30, 0);
    p_reopen       = 4;
    ahb_background_on = 1'b1;
    fork ahb_background(); join_none
    engine_opening = 1'b1;
    while (opens_left != 0)
      wait_core(100);
    drain(30000.0);
    ahb_background_on = 1'b0;
    wait (!ahb_busy);
    check_registers();

    // another MAX_BURST
    reg_write(REG_MAX_BURST, $urandom_range(4096, 16));
    opens_left     = 100;
    engine_opening = 1'b1;
    while (opens_left != 0)
      wait_core(100);
    drain(30000.0);
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // Memory test
  // --------------------------------------------------------------------------

  task automatic test_mbist();
    realtime     run_start;
    realtime     run_end;
    realtime     bank_start;
    int unsigned bank_cycles;

    // the test program: resets, STATUS, then all ten memories
    start_up(40.0, 30.0, 40.0);
    engine_defaults();
    clear_faults();
    note("all ten memories, fault-free");
    mbist_test(MBIST_ALL, 60000.0);
    mbist_check_walk_reads();

    // Power windows. The run is taken from the fall of cmd_ready for
    // MBIST_CYCLES, so it opens the few cycles of an idle block's wait
    // early. Bank 7 follows from the schedule, and the walk ends at DONE.
    bank_cycles = 2 * 10 * memory_words(7);
    run_start   = core_edge(mbist_start_time);
    run_end     = run_start + real'(model.mbist.cycles) * core_period;
    bank_start  = run_start + real'(7 * bank_cycles) * core_period;
    $display("FIGURE mbist_start_ns %0.3f", run_start);
    $display("FIGURE mbist_end_ns %0.3f", run_end);
    $display("FIGURE mbist_bank_start_ns %0.3f", bank_start);
    $display("FIGURE mbist_bank_end_ns %0.3f", bank_start + real'(bank_cycles) * core_period);
    $display("FIGURE mbist_restore_start_ns %0.3f", run_end);
    $display("FIGURE mbist_restore_end_ns %0.3f", core_edge(mbist_done_time));

    // the templates hold the checkerboard that the last element read
    note("templates after the test");
    check_templates(0, 2);
    check_templates(62, 2);
    expect_word(REG_TEMPLATE + 12'(8 * 6), 32'hAAAA_AAAA, "template entry 6 after the test");
    expect_word(REG_TEMPLATE + 12'(8 * 7) + 4, 32'h5555_5555, "template entry 7 after the test");
    write_templates(0, rports_used);

    mbist_frames_queued();
    mbist_merged_before();
    mbist_link_held();
    mbist_faults();

    // the workload after a test and a core reset, at the same rates
    note("workload after the tests and a core reset");
    pulse_core_reset(20.0);
    restart_after_core_reset(MAX_BURST_RESET);
    write_templates(0, rports_used);
    reg_write(REG_MAX_BURST, 4096);
    xfer_stream();
    opens_left = 0;
    drain(30000.0);
    link_period = 0.8;
    wait_link(100);
    merge_streams();
  endtask

  task automatic expect_word(logic [11:0] address, logic [31:0] value, string label);
    ahb_response_t response;
    ahb_access(1'b0, address, '0, 3'b010, response);
    if (response.error || response.rdata !== value)
      fail($sformatf("%s: 0x%03h reads 0x%08h (error %0d), 0x%08h expected", label, address,
                     response.rdata, response.error, value));
  endtask

  // Frames queued with the ready queue full, so that D0 is held, and eight
  // descriptors of an open exchange waiting in the ingress FIFO. The frames
  // must leave whole before the run, the descriptors are dropped, and an
  // OPEN of that exchange with its old OX_ID, waiting at the command port,
  // must see none of them.
  task automatic mbist_frames_queued();
    localparam int XID = 1500;
    logic [127:0] reopen;
    note("start with the ready queue full, frames held and descriptors in the ingress FIFO");
    reg_write(REG_MAX_BURST, 512);
    engine_data = 1'b0;
    cmd_queue.push_back(open_word(XID, 1'b1, 16'h1500, 3, 1'b1, 1'b1, 3000));
    settle();
    tx_stall = 1'b1;
    wait_link(20);
    for (int k = 0; k < 80; k++)
      cmd_queue.push_back(open_word(1520 + k, 1'(k % 2), 16'h0F00, k % rports_used, 1'b0, 1'b1, 200));
    wait_core(1500);
    if (cmd_ready !== 1'b0 || !cmd_valid)
      fail($sformatf("the ready queue did not fill: cmd_ready %b, cmd_valid %b", cmd_ready, cmd_valid));
    desc_dropping = 1'b1;
    for (int k = 0; k < 8; k++)
      desc_direct.push_back(desc_word(XID, 0, 1'b1, 100, 100 * k, 16'h1500));
    wait_link(60);
    if (desc_ready !== 1'b0 || desc_pending())
      fail($sformatf("eight descriptors did not fill the ingress FIFO behind the held D0: desc_ready %b",
                     desc_ready));
    note($sformatf("%0d frames owed at the start", model.owed.size()));
    mbist_begin(10'h208, 1'b0);

    // the OPEN waits behind the command at the port
    reopen = open_word(XID, 1'b1, 16'h1500, 3, 1'b1, 1'b1, 1000);
    cmd_queue.push_front(reopen);
    mbist_track.push_back(reopen);
    engine_data = 1'b1;
    for (int k = 0; k < 20; k++) begin
      reg_check_during(REG_MBIST_STATUS);
      reg_check_during(REG_STATUS);
    end
    if (mbist_ended)
      fail("the memory test ended with frames held by tx_ready");
    tx_stall = 1'b0;
    mbist_wait_done(30000.0);
    mbist_check_done(1'b0);
    mbist_check_walk_reads();

    // exchanges opened before the start are closed
    for (int k = 0; k < 4; k++) begin
      cmd_queue.push_back(post_word(1520 + k, 8'h00));
      desc_direct.push_back(desc_word(1520 + k, 0, 1'(k % 2), 100, 0, 16'h0F00));
    end
    drain(30000.0);
    check_registers();
    reg_write(REG_MAX_BURST, MAX_BURST_RESET);
  endtask

  // A start in a merge stream over 24 exchanges of bank 1, whose entries sit
  // dirty in the in-flight table. Bank 1 is tested, so that a write-back
  // reaching it in the run fails the test. Which descriptors merged before
  // the start is read from the counters, and every exchange must read
  // closed.
  task automatic mbist_merged_before();
    logic [31:0] merged;
    logic [31:0] dropped;
    logic [31:0] errors;
    int          merged_new;
    int          dropped_new;
    longint      accepted;
    note("start in a merge stream over 24 exchanges of one bank");
    reg_write(REG_MAX_BURST, LENGTH_MAX);
    for (int k = 0; k < 24; k++)
      cmd_queue.push_back(open_word(8 * k + 1, 1'b0, 16'(k), 0, 1'b0, 1'b1, 1000000));
    settle();
    desc_pause = 1'b1;
    for (int round = 0; round < 20; round++)
      for (int k = 0; k < 24; k++)
        desc_direct.push_back(desc_word(8 * k + 1, 0, 1'b0, 100, 100 * round, 16'(k)));
    desc_unsettled    = 0;
    desc_unsettled_on = 1'b1;
    accepted          = desc_accepted;
    desc_pause        = 1'b0;
    while (desc_accepted < accepted + 150)
      wait_link(1);
    mbist_begin(10'h202);
    mbist_wait_done(30000.0);
    mbist_check_done(1'b0);

    // the rest of the stream waited at the port and is dropped by rule 1
    wait_desc_sent();
    wait_core(100);
    read_counter(REG_DESC_MERGED, merged);
    read_counter(REG_DESC_DROPPED, dropped);
    read_counter(REG_DESC_ERRORS, errors);
    merged_new  = int'(merged - model.counter[CNT_MERGED]);
    dropped_new = int'(dropped - model.counter[CNT_DROPPED]);
    note($sformatf("%0d descriptors accepted around the start: %0d merged before it, %0d dropped",
                   desc_unsettled, merged_new, dropped_new));
    if (merged_new < 1 || dropped_new < 1 || merged_new + dropped_new != desc_unsettled ||
        errors != model.counter[CNT_ERRORS])
      fail($sformatf("descriptors around the start: %0d accepted, DESC_MERGED %0d and DESC_DROPPED %0d more than the model, DESC_ERRORS %0d (model %0d)",
                     desc_unsettled, merged_new, dropped_new, errors, model.counter[CNT_ERRORS]));
    model.counter[CNT_MERGED]  += merged_new;
    model.counter[CNT_DROPPED] += dropped_new;

    for (int k = 0; k < 24; k++)
      cmd_queue.push_back(post_word(8 * k + 1, 8'h00));
    drain(10000.0);
    check_registers();
    reg_write(REG_MAX_BURST, MAX_BURST_RESET);
  endtask

  task automatic read_counter(logic [11:0] address, output logic [31:0] value);
    ahb_response_t response;
    ahb_access(1'b0, address, '0, 3'b010, response);
    value = response.rdata;
    if (response.error)
      fail($sformatf("AHB read of 0x%03h ended with ERROR", address));
  endtask

  // A response queued while the link is in reset holds the wait phase. Its
  // completion must come before the run, and a new OPEN after DONE starts
  // again from tag 1.
  task automatic mbist_link_held();
    note("start with a response queued and the link in reset");
    link_rst_n = 1'b0;
    wait_link(10);
    cmd_queue.push_back(open_word(1600, 1'b0, 16'h1600, 2, 1'b0, 1'b0, 0));
    cmd_queue.push_back(post_word(1600, 8'h00));
    wait_core(200);
    if (model.owed.size() != 1)
      fail($sformatf("%0d frames owed with the link in reset, one response expected", model.owed.size()));
    mbist_begin(10'h200);
    for (int k = 0; k < 40; k++)
      reg_check_during(REG_MBIST_STATUS);
    if (mbist_ended)
      fail("the memory test ended with a response held by the link reset");
    link_rst_n = 1'b1;
    mbist_wait_done(30000.0);
    mbist_check_done(1'b0);
    open_exchange(1600, 1'b0, 16'h1601, 2, 1'b0, 1'b0, 0);
    drain(10000.0);
  endtask

  // One fault of each class in every geometry, spread over the eight banks,
  // and faults in three memories at once. Columns: kind, memory, row,
  // column, value, other row, other column, rise. A coupling within a word
  // that acts on one transition only and forces the aggressor's new value is
  // seen only by the checkerboard, so two such faults test BACKGROUND.
  task automatic mbist_faults();
    int faults[$][8];
    faults = '{
      '{FAULT_ADDRESS_OTHER, 0,  45,   0, 0,  46,  0, 2},
      '{FAULT_BITS_FORCE,    1,  40,  10, 1,   0, 11, 1},
      '{FAULT_STUCK,         2,  17, 100, 0,   0,  0, 2},
      '{FAULT_NO_FALL,       2, 200, 127, 0,   0,  0, 2},
      '{FAULT_WORDS_INVERT,  3, 128,  64, 0, 129,  0, 1},
      '{FAULT_BITS_FORCE,    3, 255,   0, 0,   0,  1, 2},
      '{FAULT_WORDS_FORCE,   4,  10, 127, 1,  11,  0, 0},
      '{FAULT_STUCK,         5,   0,   0, 1,   0,  0, 2},
      '{FAULT_NO_RISE,       5,  99,  63, 0,   0,  0, 2},
      '{FAULT_BITS_FORCE,    6,  77,  77, 1,   0, 76, 2},
      '{FAULT_ADDRESS_NONE,  7, 255,   0, 0,   0,  0, 2},
      '{FAULT_STUCK,         8,   5,  63, 1,   0,  0, 2},
      '{FAULT_NO_RISE,       8, 254,   0, 0,   0,  0, 2},
      '{FAULT_ADDRESS_BOTH,  8,   7,   0, 0, 200,  0, 2},
      '{FAULT_WORDS_FORCE,   8,  64,  32, 0,  65,  0, 1},
      '{FAULT_WORDS_FORCE,   8, 150,  40, 1,  20,  0, 0},
      '{FAULT_BITS_FORCE,    8,  33,  31, 0,   0, 32, 2},
      '{FAULT_STUCK,         9,  63,  27, 0,   0,  0, 2},
      '{FAULT_NO_FALL,       9,   1,  13, 0,   0,  0, 2},
      '{FAULT_ADDRESS_OTHER, 9,   0,   0, 0,  63,  0, 2},
      '{FAULT_ADDRESS_NONE,  9,  31,   0, 0,   0,  0, 2},
      '{FAULT_WORDS_INVERT,  9,  62,   5, 0,  63,  0, 0},
      '{FAULT_BITS_FORCE,    9,  20,  27, 1,   0, 26, 2},
      '{FAULT_BITS_FORCE,    9,  33,   4, 0,   0,  3, 0}
    };
    note("one fault of each class in the banks, the template store and the ready queue");
    foreach (faults[i])
      mbist_fault(faults[i][0], faults[i][1], faults[i][2], faults[i][3], faults[i][4], faults[i][5],
                  faults[i][6], faults[i][7]);

    // The template store is not selected, so its fault is not seen, and
    // bank 6 passes
    note("faults in bank 1, the template store and the ready queue; banks 1 and 6 and the ready queue tested");
    clear_faults();
    add_fault(FAULT_STUCK, 1, 30, 9, 1);
    add_fault(FAULT_ADDRESS_NONE, 9, 12, 0);
    add_fault(FAULT_STUCK, 8, 3, 3, 0);
    wait_core(4);
    mbist_test(10'h242, 30000.0);
    if (model.mbist.memory_fail != 10'h202 || model.mbist.fail[27:24] != 4'd1)
      fail($sformatf("faults in three memories: the model gives MEMORY_FAIL 0x%03h and %s",
                     model.mbist.memory_fail, mbist_fail_text(model.mbist.fail)));
    clear_faults();
  endtask

  // --------------------------------------------------------------------------
  // Shift and capture through the clock controllers
  // --------------------------------------------------------------------------

  logic [575:0] scan_words[$];
  bit           scan_valids[$];

  // Scan chains, found by the flush at the first entry into shift
  localparam int CHAIN_LIMIT  = 800;
  localparam int FLUSH_CYCLES = CHAIN_LIMIT + 64;

  bit chains_checked = 1'b0;
  bit chains_present = 1'b0;
  int chain_length[16];
  bit chain_inverts[16];

  // scan_out is strobed only in scan_clk cycles that begin with scan_en at 1,
  // the rule that the shift SDC's multicycle from scan_en to scan_out rests on.
  logic scan_en_at_edge = 1'b0;

  always @(posedge scan_clk)
    scan_en_at_edge = scan_en;

  // Random bits on every scan_in for FLUSH_CYCLES scan_clk cycles. scan_out
  // is sampled in the low phase before each new input, so a chain of n flops
  // gives back the input of n cycles before, or its inverse. The RTL has no
  // chains, and every scan_out must then stay 0. Either all 16 outputs are
  // chains or none is.
  task automatic scan_flush();
    logic [15:0] sent[$];
    logic [15:0] seen[$];
    int          quiet;
    for (int cycle = 0; cycle < FLUSH_CYCLES; cycle++) begin
      @(negedge scan_clk);
      #(1.0);
      if (scan_en_at_edge !== 1'b1)
        fail("scan flush: scan_out strobed in the scan_clk cycle in which scan_en rose (IS 5)");
      seen.push_back(scan_out);
      sent.push_back(16'($urandom()));
      scan_in = sent[$];
    end
    @(negedge scan_clk);
    #(1.0);
    scan_in = '0;

    quiet = 0;
    for (int chain = 0; chain < 16; chain++) begin
      bit all_zero;
      all_zero = 1'b1;
      foreach (seen[cycle])
        if (seen[cycle][chain] !== 1'b0)
          all_zero = 1'b0;
      chain_length[chain] = 0;
      if (all_zero) begin
        quiet++;
        continue;
      end
      for (int lag = 1; lag <= CHAIN_LIMIT && chain_length[chain] == 0; lag++) begin
        bit inverts;
        bit match;
        inverts = seen[lag][chain] ^ sent[0][chain];
        match   = 1'b1;
        for (int cycle = lag; cycle < FLUSH_CYCLES && match; cycle++)
          if (seen[cycle][chain] !== (sent[cycle - lag][chain] ^ inverts))
            match = 1'b0;
        if (match) begin
          chain_length[chain]  = lag;
          chain_inverts[chain] = inverts;
        end
      end
      if (chain_length[chain] == 0) begin
        fail($sformatf("scan flush: scan_out[%0d] is not scan_in[%0d] delayed by 1 to %0d cycles",
                       chain, chain, CHAIN_LIMIT));
      end else begin
        string polarity;
        polarity = chain_inverts[chain] ? "inverting" : "not inverting";
        note($sformatf("scan chain %0d: %0d flops, %s", chain, chain_length[chain], polarity));
      end
    end
    if (quiet == 16)
      note($sformatf("scan flush: no scan chains, every scan_out 0 for %0d cycles", FLUSH_CYCLES));
    else if (quiet != 0)
      fail($sformatf("scan flush: %0d scan_out bits stay 0 while %0d others are not", quiet,
                     16 - quiet));
    chains_present = (quiet != 16);
    chains_checked = 1'b1;
    if (chains_present)
      note({"scan chains present: pld_out and desc_ready are not checked in shift, where the ",
            "flops take their scan inputs, and the design is reset on leaving test mode"});
  endtask

  // scan_out is 0 while scan_en is 0. The first sample after a change of
  // scan_en is skipped, so the gate at the port has settled, and each stretch
  // with scan_en at 0 gives one error at most.
  bit scan_en_low_last = 1'b0;
  bit scan_out_failed  = 1'b0;

  always @(core_sample) begin
    if (scan_en === 1'b0 && scan_en_low_last && scan_out !== '0 && !scan_out_failed) begin
      fail($sformatf("scan_out is %04h while scan_en is 0", scan_out));
      scan_out_failed = 1'b1;
    end
    if (scan_en !== 1'b0)
      scan_out_failed = 1'b0;
    scan_en_low_last = (scan_en === 1'b0);
  end

  // One shift cycle: a new payload word in the low phase, then the edge. In
  // shift every flop takes scan_clk, so the word of two edges before must be
  // at pld_out.
  task automatic shift_word(logic [575:0] word);
    @(negedge scan_clk);
    #(1.0);
    if (!chains_present && scan_words.size() >= 2 &&
        (pld_out_valid !== scan_valids[$ - 1] || pld_out_data !== scan_words[$ - 1]))
      fail($sformatf("shift: pld_out is not the word of two scan_clk edges before (valid %b)",
                     pld_out_valid));
    pld_in_valid = 1'b1;
    pld_in_data  = word;
    scan_in      = 16'($urandom());
    scan_words.push_back(word);
    scan_valids.push_back(1'b1);
  endtask

  function automatic logic [575:0] random_word();
    logic [575:0] word;
    for (int i = 0; i < 18; i++)
      word[32 * i +: 32] = $urandom();
    return word;
  endfunction

  // From functional mode into shift, in the low phase of scan_clk
  task automatic enter_shift();
    drain(20000.0);
    judge       = 1'b0;
    test_clocks = 1'b1;
    cpl_stall   = 1'b1;
    @(negedge scan_clk);
    #(2.0);
    scan_en   = 1'b1;
    test_mode = 1'b1;
    if (!chains_checked)
      scan_flush();
    scan_words.delete();
    scan_valids.delete();
  endtask

  // With scan chains the flops hold scan data after test mode, so all three
  // resets are asserted for four scan_clk edges first, which fills the reset
  // synchronizers, and held across the return to functional mode. The
  // monitors mark the end of the walk only while they judge, so judging
  // starts once the resets have acted on the functional clocks.
  task automatic leave_test_mode();
    if (chains_present) begin
      @(negedge scan_clk);
      #(2.0);
      core_rst_n = 1'b0;
      link_rst_n = 1'b0;
      hresetn    = 1'b0;
      repeat (4) @(negedge scan_clk);
    end
    @(negedge scan_clk);
    #(2.0);
    test_mode        = 1'b0;
    scan_en          = 1'b0;
    test_occ_core_en = 1'b0;
    test_occ_link_en = 1'b0;
    if (chains_present) begin
      #(40.0);
      judge      = 1'b1;
      core_rst_n = 1'b1;
      link_rst_n = 1'b1;
      hresetn    = 1'b1;
      wait_walk();
    end
    wait_core(20);
    test_clocks = 1'b0;
    judge       = 1'b1;
    cpl_stall   = 1'b0;
    if (chains_present)
      write_templates(0, rports_used);
  endtask

  // scan_en changes in the low phase of scan_clk, or 4 ns after its rising edge
  task automatic scan_en_point(bit high_phase);
    if (high_phase) begin
      @(posedge scan_clk);
      #(4.0);
    end else begin
      @(negedge scan_clk);
      #(1.0);
    end
  endtask

  // One capture with the given controllers enabled. Before it, the payload
  // stages hold words one and two, and word three waits at pld_in. A rejected
  // command waits at the command port and a descriptor of an exchange that is
  // never opened at the descriptor port, so each core pulse takes one command
  // and each link pulse one descriptor. A disabled controller's ready and
  // valid outputs must hold.
  task automatic capture_round(bit core_on, bit link_on, bit high_phase);
    logic [575:0] first;
    logic [575:0] second;
    logic [575:0] third;
    logic [575:0] after;
    logic [127:0] command;
    logic [95:0]  descriptor;
    logic [1:0]   core_outputs;
    logic [1:0]   link_outputs;
    string        when;

    when = high_phase ? "4 ns after the rising edge" : "in the low phase";
    note($sformatf("capture: core controller %0d, link controller %0d, scan_en changed %s", core_on,
                   link_on, when));
    test_occ_core_en = core_on;
    test_occ_link_en = link_on;
    first  = random_word();
    second = random_word();
    third  = random_word();
    for (int i = 0; i < 4; i++)
      shift_word(random_word());
    shift_word(first);
    shift_word(second);
    command    = command_word(0, SPARE_XID + 1);
    descriptor = desc_word(SPARE_XID + 2, 0, 1'b0, 16, 0, 16'h0);

    // With chains the stages hold scan data instead. Shifting goes on until
    // stage two holds a valid word, so that one stray core edge changes
    // pld_out whatever stage one holds.
    scan_en_point(high_phase);
    if (chains_present) begin
      for (int extra = 0; pld_out_valid !== 1'b1 && extra < FLUSH_CYCLES; extra++) begin
        scan_in = 16'($urandom());
        scan_en_point(high_phase);
      end
      if (pld_out_valid !== 1'b1)
        fail($sformatf("before capture: pld_out_valid still 0 after %0d more shift cycles",
                       FLUSH_CYCLES));
      first = pld_out_data;
    end else if (pld_out_valid !== 1'b1 || pld_out_data !== first) begin
      fail("before capture: pld_out is not the first word");
    end

    // capture
    core_outputs = {cmd_ready, cmd_cpl_valid};
    link_outputs = {desc_ready, tx_valid};
    scan_en      = 1'b0;
    pld_in_valid = 1'b1;
    pld_in_data  = third;
    cmd_valid    = 1'b1;
    cmd_data     = command;
    desc_valid   = 1'b1;
    desc_data    = descriptor;
    #(5.0 * scan_period);
    after = core_on ? third : first;
    if (pld_out_valid !== 1'b1 || pld_out_data !== after) begin
      string moved;
      moved = (pld_out_data === first) ? "no stage" :
              (pld_out_data === second && !chains_present) ? "one stage" :
              (pld_out_data === third) ? "two stages" : "an unknown count";
      fail($sformatf("capture: the payload moved by %s, %0d stages expected (valid %b)", moved,
                     core_on ? 2 : 0, pld_out_valid));
    end
    if (!core_on && {cmd_ready, cmd_cpl_valid} !== core_outputs)
      fail($sformatf("capture: cmd_ready, cmd_cpl_valid went from %b to %b, core controller disabled",
                     core_outputs, {cmd_ready, cmd_cpl_valid}));
    if (!link_on && {desc_ready, tx_valid} !== link_outputs)
      fail($sformatf("capture: desc_ready, tx_valid went from %b to %b, link controller disabled",
                     link_outputs, {desc_ready, tx_valid}));
    cmd_valid  = 1'b0;
    desc_valid = 1'b0;

    // back to shift; the change of scan_en must add no edge
    scan_en_point(high_phase);
    scan_en = 1'b1;
    if (high_phase)
      @(negedge scan_clk);
    #(1.0);
    if (pld_out_valid !== 1'b1 || pld_out_data !== after)
      fail("scan_en rising added a clock edge before the next scan_clk edge");

    // What the pulses took, checked in functional mode by the counters. With
    // chains the counters hold scan data and are reset on the way out.
    leave_test_mode();
    if (chains_present && (core_on || link_on)) begin
      string domains;
      domains = (core_on && link_on) ? "core and link" : core_on ? "core" : "link";
      note($sformatf("capture: %s pulses not counted, the counters were reset after test mode",
                     domains));
    end
    if (core_on && !chains_present)
      repeat (2) void'(model.apply_command(command));
    if (link_on && !chains_present)
      repeat (2) void'(model.apply_desc(descriptor));
    settle();
    check_registers();
  endtask

  task automatic test_capture();
    start_up(40.0, 30.0, 40.0);
    engine_defaults();
    fork run_scan_clock(); join_none

    // a little traffic first, so test mode starts from a used state
    opens_left     = 20;
    engine_opening = 1'b1;
    while (opens_left != 0)
      wait_core(100);
    enter_shift();

    // shift passes scan_clk to every domain
    note("shift");
    for (int i = 0; i < 12; i++)
      shift_word(random_word());

    // the link reset acts at once in test modes
    note("link reset in shift");
    @(negedge scan_clk);
    #(1.0);
    if (!chains_present && desc_ready !== 1'b1)
      fail($sformatf("shift: desc_ready is %b with no reset, 1 expected", desc_ready));
    link_rst_n = 1'b0;
    #(1.0);
    if (desc_ready !== 1'b0 || tx_valid !== 1'b0)
      fail($sformatf("shift: desc_ready %b and tx_valid %b 1 ns after link_rst_n fell, 0 expected",
                     desc_ready, tx_valid));
    repeat (2) @(negedge scan_clk);
    #(1.0);
    if (desc_ready !== 1'b0)
      fail("shift: desc_ready rose while link_rst_n is low");
    link_rst_n = 1'b1;
    #(1.0);
    if (!chains_present && desc_ready !== 1'b1)
      fail($sformatf("shift: desc_ready is %b 1 ns after link_rst_n rose, 1 expected", desc_ready));
    scan_words.delete();
    scan_valids.delete();

    // every combination of the controllers, then both with late scan_en changes
    capture_round(1'b1, 1'b1, 1'b0);
    enter_shift();
    capture_round(1'b1, 1'b0, 1'b0);
    enter_shift();
    capture_round(1'b0, 1'b1, 1'b0);
    enter_shift();
    capture_round(1'b0, 1'b0, 1'b0);
    enter_shift();
    capture_round(1'b1, 1'b1, 1'b1);

    // functional traffic again
    note("functional traffic after test mode");
    opens_left     = 30;
    engine_opening = 1'b1;
    while (opens_left != 0)
      wait_core(100);
    drain(30000.0);
    check_registers();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int failures;
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "mbist")
      time_limit = 700000.0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("link_ns=%f", link_period));
    void'($value$plusargs("limit_ns=%f", time_limit));
    void'($value$plusargs("trace_from=%f", trace_from));
    void'($value$plusargs("trace_to=%f", trace_to));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($urandom(seed));
    core_phase = 0.05 + 0.001 * $urandom_range(400, 0);
    link_phase = 0.05 + 0.001 * $urandom_range(500, 0);
    hclk_phase = 0.05 + 0.001 * $urandom_range(1200, 0);
    model = new(EXPECTED_REVISION);
    foreach (cuts_paired[i])
      cuts_paired[i] = 0;
    $display("test %s, seed %0d, core_clk %0.4f ns, link_clk %0.4f ns, hclk %0.4f ns", test_name, seed,
             core_period, link_period, hclk_period);

    if (!REVISION_DEFINED)
      fail("no expected REVISION: the bench must be built with XAE_REVISION defined");
    failures = self_test(EXPECTED_REVISION);
    if (failures != 0)
      fail("reference model self-test");

    fork
      run_core_clock();
      run_link_clock();
      run_hclk();
      ahb_server();
      engine_loop();
      begin
        #(time_limit);
        $display("BENCH FAIL: watchdog at %0.0f ns in test %s", time_limit, test_name);
        $finish;
      end
    join_none

    case (test_name)
      "workload":   test_workload();
      "merge":      test_merge();
      "review":     test_review();
      "full":       test_full();
      "ahb":        test_ahb();
      "reset_core": test_reset_core();
      "reset_link": test_reset_link();
      "reset_min":  test_reset_min();
      "random":     test_random();
      "mbist":      test_mbist();
      "capture":    test_capture();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d frames (%0d FCP_XFER_RDY, %0d cut, %0d aborted), %0d records, %0d descriptors (%0d lost in core resets), %0d commands, %0d payload words, %0d reopens, %0d stale entries dropped",
             test_name, frames_seen, frames_xfer, frames_cut, frames_abort, records_seen,
             desc_accepted, desc_lost, cmd_accepted, pld_words, reopens, model.counter[CNT_STALE]);
    if (error_count != 0)
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
