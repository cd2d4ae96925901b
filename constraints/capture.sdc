# =============================================================================
# capture.sdc   At-speed capture mode constraints
# =============================================================================

source [file join [file dirname [info script]] common.sdc]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# The tester holds test_mode at 1 for shift and capture.
set_case_analysis 1 [get_ports test_mode]
# scan_en is 0 for the whole capture window.
set_case_analysis 0 [get_ports scan_en]
# Both controllers take part, so every core_clk and link_clk path is timed
# at speed.
set_case_analysis 1 [get_ports test_occ_core_en]
# Both controllers take part, so every link_clk path is timed at speed.
set_case_analysis 1 [get_ports test_occ_link_en]

# The select latches hold the retimed scan_en, which is 0 here, so only the
# capture gate's leg of each clock select is live. hclk flops run on
# scan_clk through the hclk test select.
set_case_analysis 0 [get_pins u_occ_core.ctrl_scan_en_latch/Q]
# The select latches hold the retimed scan_en, which is 0 here.
set_case_analysis 0 [get_pins u_occ_link.ctrl_scan_en_latch/Q]

# -----------------------------------------------------------------------------
# Clock select legs
# -----------------------------------------------------------------------------

# Case analysis closes the PLL and scan legs of each controller's select,
# but OpenSTA finds its clock network through constants, so without these
# cuts every register would also count scan_clk as one of its clocks.
set_disable_timing [get_pins {u_occ_core.u_clock_select.u_select/A1 u_occ_core.u_clock_select.u_select/B1}]
# Link select: only the capture gate's leg drives the link registers here.
set_disable_timing [get_pins {u_occ_link.u_clock_select.u_select/A1 u_occ_link.u_clock_select.u_select/B1}]
# hclk select: the AHB registers capture on scan_clk here.
set_disable_timing [get_pins u_hclk_mux.u_select/A1]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Payload pass-through and command interface, core_clk
set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 550.0 [get_ports pld_in_*]
set_input_delay  {*}$outside -min 0.0   [get_ports pld_in_*]
set_output_delay {*}$outside -max 550.0 [get_ports pld_out_*]
set_output_delay {*}$outside -min 0.0   [get_ports pld_out_*]
set_input_delay  {*}$outside -max 400.0 [get_ports {cmd_valid cmd_data[*] cmd_cpl_ready}]
set_input_delay  {*}$outside -min 0.0   [get_ports {cmd_valid cmd_data[*] cmd_cpl_ready}]
set_output_delay {*}$outside -max 400.0 [get_ports {cmd_ready cmd_cpl_valid cmd_cpl_data[*]}]
set_output_delay {*}$outside -min 0.0   [get_ports {cmd_ready cmd_cpl_valid cmd_cpl_data[*]}]

# Descriptor ingress and transmit bus, link_clk
set outside [at_mean_arrival link_clk]
set_input_delay  {*}$outside -max 450.0 [get_ports {desc_valid desc_data[*]}]
set_input_delay  {*}$outside -min 0.0   [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$outside -max 450.0 [get_ports desc_ready]
set_output_delay {*}$outside -min 0.0   [get_ports desc_ready]
set_input_delay  {*}$outside -max 500.0 [get_ports tx_ready]
set_input_delay  {*}$outside -min 0.0   [get_ports tx_ready]
set_output_delay {*}$outside -max 500.0 [get_ports {tx_valid tx_data[*] tx_sof tx_eof tx_half tx_abort tx_port}]
set_output_delay {*}$outside -min 0.0   [get_ports {tx_valid tx_data[*] tx_sof tx_eof tx_half tx_abort tx_port}]

# AHB-Lite slave. Its flops capture on scan_clk in this mode, so the tester
# applies and strobes the bus against scan_clk.
set outside [at_mean_arrival scan_clk]
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay  {*}$outside -max 1000.0 $ahb_inputs
set_input_delay  {*}$outside -min 0.0    $ahb_inputs
set_output_delay {*}$outside -max 1000.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0    $ahb_outputs

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# core_clk to link_clk: the link controller opens only after the core
# controller's done flag has crossed, so the two capture windows never
# overlap and no core launch is captured at speed by link_clk. The
# functional synchronizers and the done flag keep the functional bound.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
# Capture windows never overlap, so there is no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

# link_clk to core_clk: the descriptor FIFO and the transmit FIFO's return
# path pass synchronizers as in functional mode, and the core window has
# ended before the link window opens.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
# Capture windows never overlap, so there is no hold relation.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]

# AHB request handshake: the hclk side runs on scan_clk in capture, and the
# request flag passes a synchronizer into core_clk as in functional mode.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks core_clk]
# Asynchronous crossing: the synchronizers, not a hold check, make it safe.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks core_clk]

# AHB response handshake and contexts_ready, core_clk to the hclk side on
# scan_clk, synchronized as in functional mode.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks scan_clk]
# Asynchronous crossing: the synchronizers, not a hold check, make it safe.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks scan_clk]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# The tester holds every reset deasserted through shift and capture, as the
# test procedure requires. The resets bypass their synchronizers in test
# modes, so without this they would reach most registers at speed.
set_case_analysis 1 [get_ports {core_rst_n link_rst_n hresetn}]
