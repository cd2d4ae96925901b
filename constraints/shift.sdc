# =============================================================================
# shift.sdc   Scan shift mode constraints
# =============================================================================

source [file join [file dirname [info script]] common.sdc]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# The tester holds test_mode at 1 for shift and capture.
set_case_analysis 1 [get_ports test_mode]
# The controllers' capture counters are idle in shift and their enables are
# static, so the link controller's start is constant.
set_case_analysis 0 [get_ports test_occ_core_en]
# The controllers' capture counters are idle in shift.
set_case_analysis 0 [get_ports test_occ_link_en]

# The select latches hold the retimed scan_en, which is 1 here, so only the
# scan_clk leg of each clock select is live and every scan flop shifts on
# scan_clk.
set_case_analysis 1 [get_pins u_occ_core.ctrl_scan_en_latch/Q]
# The select latches hold the retimed scan_en, which is 1 here.
set_case_analysis 1 [get_pins u_occ_link.ctrl_scan_en_latch/Q]

# -----------------------------------------------------------------------------
# Clock select legs
# -----------------------------------------------------------------------------

# Case analysis closes the PLL and capture legs of each select, but
# OpenSTA finds its clock network through constants, so without these cuts
# every register would also count its PLL clock as one of its clocks.
set_disable_timing [get_pins {u_occ_core.u_clock_select.u_select/A1 u_occ_core.u_clock_select.u_select/C1}]
# Link select: only the scan_clk leg drives the link registers here.
set_disable_timing [get_pins {u_occ_link.u_clock_select.u_select/A1 u_occ_link.u_clock_select.u_select/C1}]
# hclk select: only the scan_clk leg drives the AHB registers here.
set_disable_timing [get_pins u_hclk_mux.u_select/A1]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Every port, scan and functional alike, is driven and strobed by the tester
# on scan_clk.
set outside [at_mean_arrival scan_clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -max 4000.0 $data_inputs
set_input_delay  {*}$outside -min 0.0    $data_inputs
set_output_delay {*}$outside -max 4000.0 [all_outputs]
set_output_delay {*}$outside -min 0.0    [all_outputs]

# scan_en is timed here, in both directions. Capture starts four core_clk
# cycles after scan_en falls, and the next shift edge of scan_clk follows
# its rise, so its net to every scan flop and clock gate is given 4.0 ns:
# the tester changes it 6.0 ns after a scan_clk edge, which leaves four
# core_clk cycles to that clock's next rising edge.
set_input_delay  {*}$outside -max 6000.0 [get_ports scan_en]
# The tester strobes scan_out only in scan_clk cycles that begin with
# scan_en at 1 (Interface Specification 5), so the port gate's path from
# scan_en to scan_out has two cycles. The bench's scan flush asserts the
# rule at every strobe.
set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_ports scan_out*]
# The hold check stays at the launch edge.
set_multicycle_path -hold 1 -from [get_ports scan_en] -to [get_ports scan_out*]
