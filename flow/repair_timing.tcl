# =============================================================================
# repair_timing.tcl   Post-tree setup and hold repair of one mode
# =============================================================================

source flow/settings.tcl

set start [clock seconds]
set mode  $::env(MODE)

read_db $flow_dir/$::env(SOURCE_DB)

define_corners {*}$corners
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# The port budgets follow the built tree through at_mean_arrival.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

source $rc_script
set_wire_rc -clock -layer M5

set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $min_clock_route_layer-$max_route_layer

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set setup_before [sta::worst_slack_cmd max]
set hold_before  [sta::worst_slack_cmd min]

if {$mode eq "func"} {
  repair_design
}

# In capture the resets reach the registers through their test bypass, a
# wire-bound tree that lost 65 ps from here to extraction, and no later
# stage repairs capture. This session bounds them 100 ps tighter.
if {$mode eq "capture"} {
  set_max_delay 900.0 -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n hresetn}]
}

# Shift runs at 100 MHz and has no setup to repair.
if {$mode ne "shift"} {
  repair_timing -setup -setup_margin 0 -repair_tns 100
}

# Only func is repaired again after global routing. Shift lost 21 ps of
# hold to routing between the trees, but a margin of 25 ps there put hold
# buffers on 6,000 scan hops, so shift keeps 15 ps and the rest stays open.
set hold_margin [dict get {func 10 shift 15 capture 10} $mode]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set report [open $report_dir/$::env(REPORT) w]
puts $report [format "%-24s %s" mode $mode]
puts $report [format "%-24s %10.1f ps before, %.1f ps after" setup_wns \
  [expr {$setup_before * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $report [format "%-24s %10.1f ps before, %.1f ps after" hold_wns \
  [expr {$hold_before * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $report [format "%-24s %10.1f ps" setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $report [format "%-24s %10.1f ps" hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
puts $report [format "%-24s %10d" cells_added [expr {[llength [$block getInsts]] - $cells_before}]]
puts $report [format "%-24s %10d s" runtime [expr {[clock seconds] - $start}]]
close $report

write_db $flow_dir/$::env(TARGET_DB)
