# =============================================================================
# func.sdc   Functional mode constraints
# =============================================================================

source [file join [file dirname [info script]] common.sdc]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Test ports are tied off by the system in functional mode.
set_case_analysis 0 [get_ports test_mode]
# Test ports are tied off by the system in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Neither clock controller takes part outside capture.
set_case_analysis 0 [get_ports test_occ_core_en]
# Neither clock controller takes part outside capture.
set_case_analysis 0 [get_ports test_occ_link_en]

# The select latches hold the retimed scan_en, which is 0 here. With
# test_mode at 0 only the PLL leg of each clock select is live.
set_case_analysis 0 [get_pins u_occ_core.ctrl_scan_en_latch/Q]
# The select latches hold the retimed scan_en, which is 0 here.
set_case_analysis 0 [get_pins u_occ_link.ctrl_scan_en_latch/Q]

# -----------------------------------------------------------------------------
# Clock select legs
# -----------------------------------------------------------------------------

# Case analysis closes the scan and capture legs of each select, but
# OpenSTA finds its clock network through constants, so without these cuts
# every register would also count scan_clk as one of its clocks.
set_disable_timing [get_pins {u_occ_core.u_clock_select.u_select/B1 u_occ_core.u_clock_select.u_select/C1}]
# Link select: only the PLL leg drives the link registers here.
set_disable_timing [get_pins {u_occ_link.u_clock_select.u_select/B1 u_occ_link.u_clock_select.u_select/C1}]
# hclk select: only the hclk leg drives the AHB registers here.
set_disable_timing [get_pins u_hclk_mux.u_select/B1]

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

# AHB-Lite slave, hclk
set outside [at_mean_arrival hclk]
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay  {*}$outside -max 1000.0 $ahb_inputs
set_input_delay  {*}$outside -min 0.0    $ahb_inputs
set_output_delay {*}$outside -max 1000.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0    $ahb_outputs

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# Descriptor FIFO and the transmit FIFO's read pointer and done records,
# link_clk to core_clk: Gray pointers and flags pass two-flop synchronizers
# and the FIFO words are read only once their pointer has crossed. The bound
# keeps pointer bits and qualified data within one core_clk cycle.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
# Asynchronous crossing: the synchronizers, not a hold check, make it safe.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]

# Transmit FIFO and the descriptor FIFO's read pointer, core_clk to link_clk,
# synchronized and bounded in the same way.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
# Asynchronous crossing: the synchronizers, not a hold check, make it safe.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

# AHB request handshake, hclk to core_clk: the request flag passes a
# synchronizer while the address and write data are held in hclk registers.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Asynchronous crossing: the synchronizers, not a hold check, make it safe.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# AHB response handshake and contexts_ready, core_clk to hclk, synchronized
# and qualified in the same way.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Asynchronous crossing: the synchronizers, not a hold check, make it safe.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------

# Resets are asserted and released at any time and pass three-flop
# synchronizers in every domain that they reach.
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n hresetn}]
# Asynchronous inputs have no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n link_rst_n hresetn}]

# HREADYOUT is forced high by hresetn itself. At assertion the whole bus is
# in reset, and at release the slave still drives HREADYOUT high for three
# hclk cycles, so no edge of hresetn ever reaches the port while a master
# samples it.
set_false_path -from [get_ports hresetn] -to [get_ports ahb_hreadyout]
