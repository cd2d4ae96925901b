# =============================================================================
# finish.tcl   Fill, final database, netlist and parasitics
# =============================================================================

source flow/settings.tcl
source flow/gds.tcl

set start [clock seconds]

read_db $flow_dir/$::env(FINISH_DB).odb

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

set all_fill_cells [fill_masters]
filler_placement $all_fill_cells
global_connect
check_placement -verbose

set fillers 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $all_fill_cells [[$inst getMaster] getName]] >= 0} {
    incr fillers
  }
}

# -----------------------------------------------------------------------------
# Database, netlist, parasitics and GDS
# -----------------------------------------------------------------------------

set black_boxes [write_final_views $flow_dir/logs/final_gds.log]

set report [open $report_dir/final.rpt w]
puts $report [format "%-24s %10d" filler_cells $fillers]
puts $report [format "%-24s %s" gds_black_boxes [join $black_boxes ", "]]
puts $report [format "%-24s %10d s" runtime [expr {[clock seconds] - $start}]]
close $report
