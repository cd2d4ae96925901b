// ============================================================================
// xae_occ.sv   On-chip clock controller, two-pulse capture
// ============================================================================

module xae_occ #(
  parameter bit SYNC_START = 0
) (
  input  logic pll_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic occ_en,
  input  logic start,
  output logic done,
  output logic clk_out
);

  // --------------------------------------------------------------------------
  // Select retiming on scan_clk
  // --------------------------------------------------------------------------

  // scan_en passes a latch that is open only while scan_clk is low, so the
  // select never changes while scan_clk is high, whenever scan_en moves.
  logic scan_en_retimed;
  logic select_scan;
  logic select_capture;

  DLLx1_ASAP7_75t_R ctrl_scan_en_latch (
    .CLK (scan_clk),
    .D   (scan_en),
    .Q   (scan_en_retimed)
  );

  assign select_scan    = test_mode & scan_en_retimed;
  assign select_capture = test_mode & ~scan_en_retimed;

  // --------------------------------------------------------------------------
  // Control on the raw PLL clock
  // --------------------------------------------------------------------------

  logic scan_en_sync;
  logic start_sync;

  xae_sync #(
    .WIDTH (1)
  ) ctrl_scan_en_sync (
    .clk (pll_clk),
    .d   (scan_en_retimed),
    .q   (scan_en_sync)
  );

  // start of the link controller comes from the core controller's domain
  if (SYNC_START) begin : g_start_sync
    xae_sync #(
      .WIDTH (1)
    ) ctrl_start_sync (
      .clk (pll_clk),
      .d   (start),
      .q   (start_sync)
    );
  end else begin : g_start_direct
    assign start_sync = start;
  end

  logic       ctrl_scan_en_delay;
  logic       ctrl_armed;
  logic       ctrl_gate_enable;
  logic [1:0] ctrl_pulse_count;
  logic       ctrl_done;
  logic       scan_en_fall;
  logic       fire;

  assign scan_en_fall = ctrl_scan_en_delay & ~scan_en_sync;
  assign fire         = ctrl_armed & start_sync;

  always_ff @(posedge pll_clk) begin
    ctrl_scan_en_delay <= scan_en_sync;
  end

  // Shift clears the controller, since it has no other reset.
  always_ff @(posedge pll_clk) begin
    if (scan_en_sync) begin
      ctrl_armed       <= 1'b0;
      ctrl_gate_enable <= 1'b0;
      ctrl_pulse_count <= 2'd0;
      ctrl_done        <= 1'b0;
    end else begin
      if (scan_en_fall && occ_en) begin
        ctrl_armed <= 1'b1;
      end else if (fire) begin
        ctrl_armed <= 1'b0;
      end

      if (fire) begin
        ctrl_gate_enable <= 1'b1;
      end else if (ctrl_pulse_count == 2'd1) begin
        ctrl_gate_enable <= 1'b0;
      end

      if (ctrl_gate_enable) begin
        ctrl_pulse_count <= ctrl_pulse_count + 2'd1;
      end

      if (ctrl_gate_enable && ctrl_pulse_count == 2'd1) begin
        ctrl_done <= 1'b1;
      end
    end
  end

  assign done = ctrl_done;

  // --------------------------------------------------------------------------
  // Capture gate and output select
  // --------------------------------------------------------------------------

  logic capture_clk;

  xae_clock_gate u_capture_gate (
    .clk_in      (pll_clk),
    .enable      (ctrl_gate_enable),
    .test_enable (1'b0),
    .clk_out     (capture_clk)
  );

  xae_clock_mux u_clock_select (
    .clk_a   (pll_clk),
    .sel_a   (~test_mode),
    .clk_b   (scan_clk),
    .sel_b   (select_scan),
    .clk_c   (capture_clk),
    .sel_c   (select_capture),
    .clk_out (clk_out)
  );

  // --------------------------------------------------------------------------
  // Pulse counter checks
  // --------------------------------------------------------------------------

  // The controller has no reset and shift clears it only once scan_en has
  // passed the synchronizer, so scan_en itself also stops the checks.

  // The gate stays open for exactly two cycles.
  assert property (@(posedge pll_clk) disable iff (scan_en || scan_en_sync || !test_mode)
    !($past(ctrl_gate_enable) && !ctrl_gate_enable)
    || ($past(ctrl_gate_enable, 2) && !$past(ctrl_gate_enable, 3)));

  // The counter never passes two, and done follows the second pulse.
  assert property (@(posedge pll_clk) disable iff (scan_en || scan_en_sync || !test_mode)
    ctrl_pulse_count != 2'd3 && ctrl_done == (ctrl_pulse_count == 2'd2));

endmodule
