# =============================================================================
# bad_func.sdc   Resolved func budgets for the bad port models
# =============================================================================

create_clock -name core_clk -period 1000.0 [get_ports {core_clk}]
set_clock_uncertainty -setup 30.0 core_clk
set_clock_uncertainty -hold 8.0 core_clk
set_propagated_clock [get_clocks {core_clk}]

set_input_delay 0.0 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {ref_reg/CLK}] [get_ports {cmd_valid}]
set_input_delay 400.0 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {ref_reg/CLK}] [get_ports {cmd_valid}]
set_input_delay 0.0 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {ref_reg/CLK}] [get_ports {cmd_cpl_ready}]
set_input_delay 400.0 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {ref_reg/CLK}] [get_ports {cmd_cpl_ready}]
set_input_delay 0.0 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {ref_reg/CLK}] [get_ports {cmd_data[0]}]
set_input_delay 400.0 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {ref_reg/CLK}] [get_ports {cmd_data[0]}]
set_output_delay 0.0 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {ref_reg/CLK}] [get_ports {cmd_ready}]
set_output_delay 400.0 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {ref_reg/CLK}] [get_ports {cmd_ready}]
set_load -pin_load 10.0 [get_ports {cmd_ready}]
