# =============================================================================
# place.tcl   Electrical repair and detailed placement
# =============================================================================

source flow/settings.tcl

set start [clock seconds]

read_db $flow_dir/5_1_global_place.odb

foreach lib $slow_libs {
  read_liberty $lib
}

read_sdc constraints/func.sdc
source $rc_script

set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $min_clock_route_layer-$max_route_layer

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set si_tie [get_nets -quiet scan_si_tie]
if {[llength $si_tie]} {
  set_dont_touch $si_tie
}

# The revision bits' tie cells stay as synthesis left them, the open ones
# too, through every later repair.
foreach inst [$block getInsts] {
  if {[string match u_regs.u_revision.* [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The payload columns and clock controllers were held FIRM through global
# placement. They are released here, so that repair can resize them and
# the detailed placer can legalize around them.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] eq "FIRM" && ![$master isBlock] && [$master getName] ne $tap_cell} {
    $inst setPlacementStatus PLACED
  }
}

set cells_before [llength [$block getInsts]]

estimate_parasitics -placement
repair_design

# Buffers added here take their supplies from the rules of the power grid.
global_connect

set cells_added [expr {[llength [$block getInsts]] - $cells_before}]

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

source flow/spares.tcl

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement

set placed     0
set taps       0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $tap_cell} {
    incr taps
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr placed
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report [open $report_dir/5_place.rpt w]
puts $report [format "%-24s %10d" placed_cells $placed]
puts $report [format "%-24s %10d" tap_cells $taps]
puts $report [format "%-24s %10d" cells_added_by_repair $cells_added]
puts $report [format "%-24s %10d" spare_cells $spare_count]
puts $report [format "%-24s %10.1f um2" cell_area $cell_area]
puts $report [format "%-24s %10.3f" utilization [expr {($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-24s %10.3f ns" setup_wns_func [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $report [format "%-24s %10.3f ns" setup_tns_func [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $report [format "%-24s %10d s" runtime [expr {[clock seconds] - $start}]]
close $report

write_db $flow_dir/5_place.odb
