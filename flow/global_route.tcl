# =============================================================================
# global_route.tcl   Global routing and repair with routed parasitics
# =============================================================================

source flow/settings.tcl

set start [clock seconds]

read_db $flow_dir/6_cts.odb

define_corners {*}$corners
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $rc_script

set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $min_clock_route_layer-$max_route_layer

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------

# Capacity held back from global routing for the detailed router
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25

# Resistance-aware layer assignment takes the long crossbar nets over the
# SRAM field to the upper layers. Without it the worst func path read
# -265 ps at SS after routing, with it -21 ps, for the same tree.
pin_access
global_route -congestion_iterations 50 -resistance_aware -verbose \
  -congestion_report_file $report_dir/7_1_congestion.rpt

estimate_parasitics -global_routing

set setup_before [sta::worst_slack_cmd max]
set hold_before  [sta::worst_slack_cmd min]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The test ports and clock select latches are constant in func, which
# hides their nets from repair_design, and in run r07 the clock select nets
# kept up to 0.47 ns of slew at SS. They are lifted for this repair only.
# Extraction then read slews up to 15% above global routing on long data
# nets, which the margin covers.
set held_ports [get_ports {test_mode scan_en test_occ_core_en test_occ_link_en}]
set held_pins  [get_pins {u_occ_core.ctrl_scan_en_latch/Q u_occ_link.ctrl_scan_en_latch/Q}]
unset_case_analysis $held_ports
unset_case_analysis $held_pins
repair_design -slew_margin 20
set_case_analysis 0 $held_ports
set_case_analysis 0 $held_pins

# Extraction read the worst func path 57 ps slower than global routing did,
# on long buffered wires, so setup is repaired with that margin.
repair_timing -setup -setup_margin 50 -repair_tns 100
# Sessions with one corner loaded read hold up to 13 ps worse than this
# one with two, since each picks its port reference register at its own
# corner. The margin covers that.
repair_timing -hold -hold_margin 15 -max_buffer_percent 40

global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware \
  -congestion_report_file $report_dir/7_1_congestion_repair.rpt

global_connect
check_placement -verbose
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set report [open $report_dir/7_1_grt.rpt w]
puts $report [format "%-24s %10.1f ps before, %.1f ps after" setup_wns_func \
  [expr {$setup_before * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $report [format "%-24s %10.1f ps" setup_tns_func [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $report [format "%-24s %10.1f ps before, %.1f ps after" hold_wns_func \
  [expr {$hold_before * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $report [format "%-24s %10.1f ps" hold_tns_func [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
puts $report [format "%-24s %10d" cells_added [expr {[llength [$block getInsts]] - $cells_before}]]
puts $report [format "%-24s %10d s" runtime [expr {[clock seconds] - $start}]]
close $report

report_wire_length -summary -global_route

write_db $flow_dir/7_1_grt.odb
