// ============================================================================
// check_occ_tb.sv   Clock controller pulses, netlist
// ============================================================================

`timescale 1ns/1ps

// Output nets of the two clock selects. A later netlist that renames the
// select instances passes its own paths with -D.
`ifndef CORE_SELECT_Y
`define CORE_SELECT_Y dut.\u_occ_core.u_clock_select.u_select .Y
`endif
`ifndef LINK_SELECT_Y
`define LINK_SELECT_Y dut.\u_occ_link.u_clock_select.u_select .Y
`endif

// Rising edges of scan_clk while scan_en is low in capture. Two is the
// shortest window that the interface allows. The bad-input run sets one.
`ifndef CAPTURE_SCAN_EDGES
`define CAPTURE_SCAN_EDGES 2
`endif

module check_occ_tb;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        core_clk         = 1'b0;
  logic        link_clk         = 1'b0;
  logic        hclk             = 1'b0;
  logic        scan_clk         = 1'b0;
  logic        core_rst_n       = 1'b0;
  logic        link_rst_n       = 1'b0;
  logic        hresetn          = 1'b0;
  logic        test_mode        = 1'b0;
  logic        scan_en          = 1'b0;
  logic        test_occ_core_en = 1'b0;
  logic        test_occ_link_en = 1'b0;
  wire  [15:0] scan_out;

  griffin_xae dut (
    .core_clk         (core_clk),
    .link_clk         (link_clk),
    .hclk             (hclk),
    .scan_clk         (scan_clk),
    .core_rst_n       (core_rst_n),
    .link_rst_n       (link_rst_n),
    .hresetn          (hresetn),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .test_occ_core_en (test_occ_core_en),
    .test_occ_link_en (test_occ_link_en),
    .scan_in          (16'h0),
    .scan_out         (scan_out),
    .pld_in_valid     (1'b0),
    .pld_in_data      (576'h0),
    .desc_valid       (1'b0),
    .desc_data        (96'h0),
    .tx_ready         (1'b1),
    .cmd_valid        (1'b0),
    .cmd_data         (128'h0),
    .cmd_cpl_ready    (1'b1),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (12'h0),
    .ahb_htrans       (2'b00),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'b010),
    .ahb_hwdata       (32'h0),
    .ahb_hready       (1'b1)
  );

  wire core_out = `CORE_SELECT_Y;
  wire link_out = `LINK_SELECT_Y;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real CORE_PERIOD = 1.0;
  localparam real LINK_PERIOD = 1.1111;
  localparam real SCAN_PERIOD = 10.0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  always #1.25                hclk     = ~hclk;

  // scan_clk starts high at 0.3 ns so that no edge of it meets a PLL edge
  initial begin
    #(0.3);
    forever begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2.0);
    end
  end

  initial begin
    #(20.0);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    hresetn    = 1'b1;
  end

  // ==========================================================================
  // Edge records
  // ==========================================================================

  // Every edge is recorded with its time and judged after the step, so the
  // order of events inside one time step does not matter.
  localparam int SCAN     = 0;
  localparam int CORE     = 1;
  localparam int LINK     = 2;
  localparam int CORE_OUT = 3;
  localparam int LINK_OUT = 4;
  localparam int DEPTH    = 4096;

  realtime edge_time[5][2][0:DEPTH-1];
  int      edge_count[5][2];
  int      unknown_count[5];

  function automatic void record(int signal, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown_count[signal]++;
    end else if (edge_count[signal][value] < DEPTH) begin
      edge_time[signal][value][edge_count[signal][value]] = $realtime;
      edge_count[signal][value]++;
    end
  endfunction

  always @(scan_clk) record(SCAN, scan_clk);
  always @(core_clk) record(CORE, core_clk);
  always @(link_clk) record(LINK, link_clk);
  always @(core_out) record(CORE_OUT, core_out);
  always @(link_out) record(LINK_OUT, link_out);

  // A window starts 0.2 ns after its records are cleared, so that no edge of
  // the clearing time step is judged without its source edge.
  function automatic void clear_records();
    for (int signal = 0; signal < 5; signal++) begin
      edge_count[signal][0] = 0;
      edge_count[signal][1] = 0;
      unknown_count[signal] = 0;
    end
  endfunction

  function automatic bit listed(int signal, int sense, realtime t);
    for (int i = 0; i < edge_count[signal][sense]; i++)
      if (edge_time[signal][sense][i] > t - 0.0005 && edge_time[signal][sense][i] < t + 0.0005)
        return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  int misses = 0;

  function automatic void verdict(bit good, string text);
    $display("%s %s", good ? "PASS" : "FAIL", text);
    if (!good)
      misses++;
  endfunction

  function automatic int count_in(int signal, int sense, realtime from, realtime to);
    int count;
    count = 0;
    for (int i = 0; i < edge_count[signal][sense]; i++)
      if (edge_time[signal][sense][i] >= from && edge_time[signal][sense][i] < to)
        count++;
    return count;
  endfunction

  // Edges of one output between from and to: each edge must be an edge of
  // the same sense of the clock it should pass. Returns the rising edges
  // that pass, and the edges that do not in strays.
  int strays;

  function automatic int count_passed(int out, int source, realtime from, realtime to);
    int rises;
    rises  = 0;
    strays = 0;
    for (int sense = 0; sense < 2; sense++)
      for (int i = 0; i < edge_count[out][sense]; i++)
        if (edge_time[out][sense][i] >= from && edge_time[out][sense][i] < to) begin
          if (!listed(source, sense, edge_time[out][sense][i]))
            strays++;
          else if (sense == 1)
            rises++;
        end
    return rises;
  endfunction

  // first rising edge of an output at or after a time, or -1
  function automatic realtime first_rise(int out, realtime from);
    realtime found;
    found = -1.0;
    for (int i = 0; i < edge_count[out][1]; i++)
      if (edge_time[out][1][i] >= from && (found < 0.0 || edge_time[out][1][i] < found))
        found = edge_time[out][1][i];
    return found;
  endfunction

  function automatic realtime last_fall(int out, realtime from, realtime to);
    realtime found;
    found = -1.0;
    for (int i = 0; i < edge_count[out][0]; i++)
      if (edge_time[out][0][i] >= from && edge_time[out][0][i] < to && edge_time[out][0][i] > found)
        found = edge_time[out][0][i];
    return found;
  endfunction

  // ==========================================================================
  // Modes
  // ==========================================================================

  // Each output passes its PLL clock edge for edge, with nothing else
  task automatic check_functional();
    realtime from;
    int      rises;
    int      expected;
    @(negedge scan_clk);
    test_mode        = 1'b0;
    scan_en          = 1'b0;
    test_occ_core_en = 1'b0;
    test_occ_link_en = 1'b0;
    #(3.0);
    clear_records();
    from = $realtime + 0.2;
    #(100.0);
    for (int out = CORE_OUT; out <= LINK_OUT; out++) begin
      rises    = count_passed(out, out - 2, from, $realtime);
      expected = count_in(out - 2, 1, from, $realtime);
      verdict(rises == expected && strays == 0 && unknown_count[out] == 0,
              $sformatf("func      %s select passes its PLL clock: %0d of %0d edges, %0d others, %0d unknown",
                        (out == CORE_OUT) ? "core" : "link", rises, expected, strays, unknown_count[out]));
    end
  endtask

  task automatic check_shift(int cycles);
    realtime from;
    int      rises;
    int      expected;
    @(negedge scan_clk);
    #(1.0);
    test_mode        = 1'b1;
    scan_en          = 1'b1;
    test_occ_core_en = 1'b0;
    test_occ_link_en = 1'b0;
    @(negedge scan_clk);
    clear_records();
    from = $realtime + 0.2;
    repeat (cycles) @(negedge scan_clk);
    expected = count_in(SCAN, 1, from, $realtime);
    for (int out = CORE_OUT; out <= LINK_OUT; out++) begin
      rises = count_passed(out, SCAN, from, $realtime);
      verdict(rises == expected && strays == 0 && unknown_count[out] == 0,
              $sformatf("shift     %s select passes scan_clk: %0d of %0d edges, %0d others, %0d unknown",
                        (out == CORE_OUT) ? "core" : "link", rises, expected, strays, unknown_count[out]));
    end
  endtask

  // scan_en changes 4 ns after a falling edge of scan_clk (low phase) or 4 ns
  // after a rising edge (high phase)
  task automatic scan_en_point(bit high_phase);
    if (high_phase)
      @(posedge scan_clk);
    else
      @(negedge scan_clk);
    #(4.0);
  endtask

  // The pulses of one output in a capture window: edges of its PLL clock
  // only, the expected count, and two pulses one PLL period apart
  string pulse_text;

  function automatic bit pulses_good(int out, realtime from, realtime to, real period, int expected);
    int      rises;
    realtime first;
    realtime second;
    bit      good;
    rises = count_passed(out, out - 2, from, to);
    good  = (rises == expected) && (strays == 0) && (unknown_count[out] == 0);
    pulse_text = $sformatf("%0d pulses (%0d expected), %0d edges off the PLL clock, %0d unknown", rises,
                           expected, strays, unknown_count[out]);
    if (good && expected == 2) begin
      first  = first_rise(out, from);
      second = first_rise(out, first + 0.001);
      good   = (second - first > period - 0.002) && (second - first < period + 0.002);
      pulse_text = {pulse_text, $sformatf(", %0.3f ns apart", second - first)};
    end
    return good;
  endfunction

  task automatic capture(bit core_on, bit link_on, bit fall_high, bit rise_high);
    realtime shift_from;
    realtime fall_time;
    realtime window_from;
    realtime rise_time;
    realtime next_scan;
    realtime core_last;
    realtime link_first;
    int      stray_total;
    int      late;
    int      rises;
    int      expected;
    bit      good;
    string   label;

    // shift, which also clears the controllers. The enables hold the other
    // values until one scan_clk cycle before scan_en falls, the shortest lead
    // that the interface allows.
    @(negedge scan_clk);
    #(1.0);
    test_mode        = 1'b1;
    scan_en          = 1'b1;
    test_occ_core_en = !core_on;
    test_occ_link_en = !link_on;
    repeat (3) @(negedge scan_clk);
    clear_records();
    shift_from = $realtime + 0.2;

    scan_en_point(fall_high);
    test_occ_core_en = core_on;
    test_occ_link_en = link_on;
    #(SCAN_PERIOD);

    // capture for the shortest window, then back to shift; the enables
    // change again as soon as scan_en is 1
    scan_en   = 1'b0;
    fall_time = $realtime;
    repeat (`CAPTURE_SCAN_EDGES) @(posedge scan_clk);
    if (rise_high)
      #(4.0);
    else
      scan_en_point(1'b0);
    scan_en          = 1'b1;
    rise_time        = $realtime;
    test_occ_core_en = !core_on;
    test_occ_link_en = !link_on;
    @(posedge scan_clk);
    next_scan = $realtime;
    repeat (4) @(negedge scan_clk);

    label = $sformatf("capture   core %s, link %s, scan_en falls %s, rises %s, low %4.1f ns:", core_on ? "on " : "off",
                      link_on ? "on " : "off", fall_high ? "high" : "low ", rise_high ? "high" : "low ",
                      rise_time - fall_time);

    // shift up to the fall of scan_en; a high scan_clk then ends its pulse
    stray_total = 0;
    for (int out = CORE_OUT; out <= LINK_OUT; out++) begin
      void'(count_passed(out, SCAN, shift_from, fall_time));
      stray_total += strays;
    end
    window_from = fall_time;
    if (fall_high) begin
      late = 0;
      for (int out = CORE_OUT; out <= LINK_OUT; out++) begin
        late += count_passed(out, SCAN, fall_time, fall_time + 1.001);
        stray_total += strays;
      end
      stray_total += late;
      window_from = fall_time + 1.001;
    end
    verdict(stray_total == 0, $sformatf("%s %0d edges off scan_clk in shift and at the fall of scan_en",
                                        label, stray_total));

    // the capture window: PLL pulses only
    good = pulses_good(CORE_OUT, window_from, rise_time, CORE_PERIOD, core_on ? 2 : 0);
    verdict(good, {label, " core ", pulse_text});
    good = pulses_good(LINK_OUT, window_from, rise_time, LINK_PERIOD, link_on ? 2 : 0);
    verdict(good, {label, " link ", pulse_text});

    // the link controller only after the core controller
    if (core_on && link_on) begin
      core_last  = last_fall(CORE_OUT, window_from, rise_time);
      link_first = first_rise(LINK_OUT, window_from);
      verdict(core_last > 0.0 && link_first > core_last,
              $sformatf("%s link pulses start %0.3f ns after the fall of scan_en, the core pulses end at %0.3f ns",
                        label, link_first - fall_time, core_last - fall_time));
    end

    // no edge from the rise of scan_en to the next scan_clk edge, then shift
    late        = 0;
    stray_total = 0;
    expected    = count_in(SCAN, 1, next_scan, $realtime);
    good        = 1'b1;
    for (int out = CORE_OUT; out <= LINK_OUT; out++) begin
      late  += count_in(out, 0, rise_time, next_scan) + count_in(out, 1, rise_time, next_scan);
      rises  = count_passed(out, SCAN, next_scan, $realtime);
      stray_total += strays;
      good   = good && (rises == expected) && (unknown_count[out] == 0);
    end
    verdict(good && late == 0 && stray_total == 0,
            $sformatf("%s %0d edges between the rise of scan_en and the next scan_clk edge, %0d off scan_clk after it",
                      label, late, stray_total));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    #(40.0);
    check_functional();
    check_shift(10);

    // every combination, with scan_en changing in the low phase
    capture(1'b1, 1'b1, 1'b0, 1'b0);
    capture(1'b1, 1'b0, 1'b0, 1'b0);
    capture(1'b0, 1'b1, 1'b0, 1'b0);
    capture(1'b0, 1'b0, 1'b0, 1'b0);

    // scan_en changing 4 ns after a rising edge, both ways and mixed
    capture(1'b1, 1'b1, 1'b1, 1'b1);
    capture(1'b1, 1'b1, 1'b1, 1'b0);
    capture(1'b1, 1'b1, 1'b0, 1'b1);
    capture(1'b1, 1'b0, 1'b1, 1'b1);
    capture(1'b0, 1'b1, 1'b1, 1'b1);

    // functional mode again after test mode
    check_functional();

    if (misses == 0)
      $display("CHECK PASS check_occ: every clock select check passed");
    else
      $display("CHECK FAIL check_occ: %0d misses", misses);
    $finish;
  end

  initial begin
    #(20000.0);
    $display("CHECK FAIL check_occ: watchdog at 20000 ns");
    $finish;
  end

endmodule
