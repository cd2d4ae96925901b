# =============================================================================
# detail_route.tcl   Detailed routing on the global route guides
# =============================================================================

source flow/settings.tcl

set start [clock seconds]

read_db $flow_dir/7_1_grt.odb

set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $min_clock_route_layer-$max_route_layer

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------

# A fixed seed keeps the router's passes repeatable.
detailed_route -output_drc $report_dir/7_2_drt_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1

set violations [drt::detailed_route_num_drvs]

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set report [open $report_dir/7_2_drt.rpt w]
puts $report [format "%-24s %10d" drc_violations $violations]
puts $report [format "%-24s %10d s" runtime [expr {[clock seconds] - $start}]]
close $report

report_wire_length -summary -detailed_route

write_db $flow_dir/7_2_drt.odb
