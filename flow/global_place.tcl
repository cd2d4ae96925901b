# =============================================================================
# global_place.tcl   Timing- and routability-driven global placement
# =============================================================================

source flow/settings.tcl

set start [clock seconds]

read_db $flow_dir/4_pdn.odb

# Placement works at the slow corner alone. Hold is repaired at the fast
# corner once the clock tree is built.
foreach lib $slow_libs {
  read_liberty $lib
}

read_sdc constraints/func.sdc
source $rc_script

set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $min_clock_route_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Target density
# -----------------------------------------------------------------------------

# The macros take two thirds of the 46% utilization, so the cells fill only
# about a quarter of the rows. Placing them at that density would spread
# the logic over the whole north band and lengthen every path, so the
# target sits 20 points above it.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set blocked_area 0.0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    set blocked_area [expr {$blocked_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set row_util [expr {$cell_area / ($row_area - $blocked_area)}]
set density  [format %.2f [expr {min(0.70, $row_util + 0.20)}]]
puts [format "row utilization %.3f, target density %s" $row_util $density]

# -----------------------------------------------------------------------------
# Payload repeaters
# -----------------------------------------------------------------------------

# Each stage two flop is fed through an inverter from its stage one flop,
# about 125 um away across the north band. Every bit gets the same wire:
# the inverter beside the stage one flop, and two repeaters a third and two
# thirds of the way across at the bit's height, all held in place like the
# stages. No bit is then left to post-route repair, which in run r08 left
# one of them over the slew limit.
set payload_inverter INVx3_ASAP7_75t_L
set payload_repeater BUFx4f_ASAP7_75t_L
set payload_bits     0

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

foreach stage_two [$block getInsts] {
  set name [$stage_two getName]
  if {[$stage_two getPlacementStatus] ne "FIRM" || ![string match SDF* [[$stage_two getMaster] getName]] \
      || !([string match {pld_out_*_reg} $name] || [string match {u_payload_pipe.*stage2*} $name])} {
    continue
  }
  set inverter [[driver_of [[$stage_two findITerm D] getNet]] getInst]
  set source   [driver_of [[$inverter findITerm A] getNet]]
  if {![string match INV* [[$inverter getMaster] getName]] || $source eq "NULL" \
      || [[$source getInst] getPlacementStatus] ne "FIRM"} {
    error "payload bit $name is not fed by an inverter from a stage one flop"
  }
  set stage_one [$source getInst]
  lassign [$stage_one getLocation] x_start y
  set x_start [expr {$x_start + [[$stage_one getMaster] getWidth]}]
  set x_end   [lindex [$stage_two getLocation] 0]

  $inverter swapMaster [[ord::get_db] findMaster $payload_inverter]
  $inverter setLocation $x_start $y
  $inverter setPlacementStatus FIRM

  set load [$stage_two findITerm D]
  incr payload_bits
  foreach third {2 1} {
    set x [expr {($x_start + ($x_end - $x_start) * $third / 3.0) / $dbu}]
    insert_buffer -buffer_cell $payload_repeater -load_pins [list "[[$load getInst] getName]/[[$load getMTerm] getName]"] -buffer_name payload_repeater_${third}_$payload_bits -location [list $x [expr {$y / double($dbu)}]]
    set repeater [[driver_of [$load getNet]] getInst]
    $repeater setPlacementStatus FIRM
    set load [$repeater findITerm A]
  }
}
puts "payload bits repeated: $payload_bits"

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# Every SI pin sits on one tie net until the chains are stitched. The net is
# left out of repair, since stitching takes it apart again.
set si_tie [get_nets -quiet scan_si_tie]
if {[llength $si_tie]} {
  set_dont_touch $si_tie
}

set cells_before [llength [$block getInsts]]

global_placement -timing_driven -routability_driven -density $density \
  -pad_left 1 -pad_right 1

# Buffers added here take their supplies from the rules of the power grid.
global_connect

set cells_added [expr {[llength [$block getInsts]] - $cells_before}]

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement

set report [open $report_dir/5_1_global_place.rpt w]
puts $report [format "%-24s %8.3f" row_utilization $row_util]
puts $report [format "%-24s %8s" target_density $density]
puts $report [format "%-24s %8d" cells_added_by_placer $cells_added]
puts $report [format "%-24s %8.3f ns" setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $report [format "%-24s %8.3f ns" setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $report [format "%-24s %8d s" runtime [expr {[clock seconds] - $start}]]
close $report

write_db $flow_dir/5_1_global_place.odb

# -----------------------------------------------------------------------------
# Gate
# -----------------------------------------------------------------------------

# The stage fails on what later stages cannot mend: a macro off the core or
# the manufacturing grid, or a supply pin left open. A constraint that
# matched nothing is caught from this log by flow.mk, since read_sdc only
# warns. Unconstrained endpoints are judged in every mode by the sign-off
# tool's early run on this database.
set misses 0

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
      && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    if {!$inside || !$on_grid || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      puts "GATE macro [$inst getName]: inside $inside, on grid $on_grid, [$inst getPlacementStatus]"
      incr misses
    }
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "GATE open supply [$inst getName]/[[$iterm getMTerm] getName]"
      incr misses
    }
  }
}

if {$misses > 0} {
  puts "GATE global placement: $misses misses"
  exit 1
}
puts "GATE global placement: pass"

