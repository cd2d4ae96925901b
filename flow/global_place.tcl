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

# Each stage two flop drives its pld_out pin, about 58 um east, through one
# inverter. Synthesis gives an INVx1, which reached 321 to 350 ps of slew at
# SS on eight bits in run r19 (limit 320), and the ECO leaves nets that long
# alone, so every such inverter starts at twice the drive.
set port_inverter INVx2_ASAP7_75t_L
set port_inverters 0
foreach bterm [$block getBTerms] {
  if {![string match pld_out_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set driver [driver_of [$bterm getNet]]
  if {$driver eq "NULL"} {
    continue
  }
  set inverter [$driver getInst]
  if {[string match INVx1_* [[$inverter getMaster] getName]]} {
    $inverter swapMaster [[ord::get_db] findMaster $port_inverter]
    incr port_inverters
  }
}
puts "payload port inverters upsized: $port_inverters"

# -----------------------------------------------------------------------------
# Held registers
# -----------------------------------------------------------------------------

# The registers below are put on the free sites nearest to a target and
# held FIRM through global placement, as the payload stages are, and the
# logic between them follows. place.tcl releases them for repair and
# legalization.
set row_sites {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_sites [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}

# Taps and every cell held so far take their sites. Sites under a soft
# blockage stay free, so the bank channels and their mouths keep their room.
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set keep_out {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Returns the right edge of whatever takes the site span, or -1 if it is free
proc site_clash {x y width height} {
  set clash -1
  if {[dict exists $::taken $y]} {
    foreach span [dict get $::taken $y] {
      lassign $span lx ux
      if {$x < $ux && $x + $width > $lx} {
        set clash [expr {max($clash, $ux)}]
      }
    }
  }
  foreach box $::keep_out {
    lassign $box lx ly ux uy
    if {$x < $ux && $x + $width > $lx && $y < $uy && $y + $height > $ly} {
      set clash [expr {max($clash, $ux)}]
    }
  }
  return $clash
}

# Puts the cells, in the given order, on the free sites inside a window
# that lie nearest (Manhattan, from the cell centre) to a target box.
proc hold_near {insts target window} {
  lassign $target tx0 ty0 tx1 ty1
  lassign $window wx0 wy0 wx1 wy1
  set width  0
  set height 0
  foreach inst $insts {
    set width  [expr {max($width, [[$inst getMaster] getWidth])}]
    set height [expr {max($height, [[$inst getMaster] getHeight])}]
  }

  set places {}
  foreach row $::row_sites {
    lassign $row y row_lx row_ux site orient
    if {$y < $wy0 || $y + $height > $wy1} {
      continue
    }
    set x    [expr {$row_lx + max(0, int(ceil(double($wx0 - $row_lx) / $site))) * $site}]
    set last [expr {min($row_ux, $wx1) - $width}]
    while {$x <= $last} {
      set clash [site_clash $x $y $width $height]
      if {$clash >= 0} {
        set x [expr {$row_lx + int(ceil(double($clash - $row_lx) / $site)) * $site}]
        continue
      }
      set cx [expr {$x + $width / 2.0}]
      set cy [expr {$y + $height / 2.0}]
      set dx [expr {$cx < $tx0 ? $tx0 - $cx : ($cx > $tx1 ? $cx - $tx1 : 0.0)}]
      set dy [expr {$cy < $ty0 ? $ty0 - $cy : ($cy > $ty1 ? $cy - $ty1 : 0.0)}]
      lappend places [list [expr {$dx + $dy}] $x $y $orient]
      set x [expr {$x + $width}]
    }
  }
  if {[llength $places] < [llength $insts]} {
    error "[llength $insts] cells, but only [llength $places] free sites in the window"
  }

  set places [lrange [lsort -real -index 0 $places] 0 [expr {[llength $insts] - 1}]]
  set farthest 0.0
  foreach inst $insts place $places {
    lassign $place distance x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend ::taken $y [list $x [expr {$x + $width}]]
    set farthest [expr {max($farthest, $distance)}]
  }
  return [expr {$farthest / $::dbu}]
}

proc by_name {insts} {
  set named [dict create]
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  return [lmap name [lsort -dictionary [dict keys $named]] {dict get $named $name}]
}

# -----------------------------------------------------------------------------
# Memory test collars
# -----------------------------------------------------------------------------

# A collar registers its SRAM's read data and compares it, so its registers
# stand at the north end of the read data pins and the compare and selects
# follow them. A bank's collar stays over its own bank, north of the field,
# and leaves the pin channel to the crossbar's buffers. The template store's
# and the ready queue's gather round their pins.
set collars [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {^(.*)\.u_mbist_collar\.} [$inst getName] -> owner]} {
    dict lappend collars $owner $inst
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[dict size $collars] != [llength $macros]} {
  error "found [dict size $collars] memory test collars for [llength $macros] SRAMs"
}

set reach [expr {round(40.0 * $dbu)}]
set collar_flops 0
foreach owner [lsort -dictionary [dict keys $collars]] {
  set beside {}
  foreach inst $macros {
    if {[string first $owner. [$inst getName]] == 0} {
      lappend beside $inst
    }
  }
  if {[llength $beside] != 1} {
    error "collar $owner.u_mbist_collar has [llength $beside] SRAMs beside it"
  }
  set macro [lindex $beside 0]

  set pins {}
  foreach iterm [$macro getITerms] {
    if {[string match rd_out* [[$iterm getMTerm] getName]]} {
      lappend pins [$iterm getBBox]
    }
  }
  if {[llength $pins] == 0} {
    error "[$macro getName] has no read data pins"
  }
  set target [list [tcl::mathfunc::min {*}[lmap box $pins {$box xMin}]] \
    [tcl::mathfunc::min {*}[lmap box $pins {$box yMin}]] \
    [tcl::mathfunc::max {*}[lmap box $pins {$box xMax}]] \
    [tcl::mathfunc::max {*}[lmap box $pins {$box yMax}]]]
  lassign $target tx0 ty0 tx1 ty1

  set box [$macro getBBox]
  if {[[$macro getMaster] getName] eq "fakeram_256x128"} {
    set window [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]]
  } else {
    set window [list [expr {$tx0 - $reach}] [expr {$ty0 - $reach}] [expr {$tx1 + $reach}] [expr {$ty1 + $reach}]]
  }

  set flops [by_name [dict get $collars $owner]]
  set farthest [hold_near $flops $target $window]
  incr collar_flops [llength $flops]
  puts [format "collar %-40s %4d registers, farthest %.1f um from its read pins" $owner [llength $flops] $farthest]
}

# -----------------------------------------------------------------------------
# Stage IDs and in-flight tags
# -----------------------------------------------------------------------------

# The frame builder's context request compares its slot's exchange ID with
# the IDs of stages D1 to D4 and is answered in the same cycle. Left free,
# the stage IDs and the in-flight tags that are compared with them went west
# with the command port and the ingress FIFO, and the frame slots east with
# the template store and the transmit FIFO, so in run r18 the path ran
# 380 um. The IDs and tags are held at the centre of the north band, and the
# compare, the slots and the table's contexts are left to the placer.
set field_top 0
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set field_top [expr {max($field_top, [[$inst getBBox] yMax])}]
  }
}
set core     [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {($field_top + [$core yMax]) / 2}]

set tags {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isSequential]
      && ([string match u_exchange.stage_xid* $name] || [string match u_exchange.u_inflight.entry_xid* $name])} {
    lappend tags $inst
  }
}
if {[llength $tags] == 0} {
  error "no stage ID or in-flight tag registers found"
}
set farthest [hold_near [by_name $tags] [list $centre_x $centre_y $centre_x $centre_y] \
  [list [$core xMin] $field_top [$core xMax] [$core yMax]]]
puts [format "stage IDs and tags: %d registers, farthest %.1f um from the band centre" [llength $tags] $farthest]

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
puts $report [format "%-24s %8d" collar_registers_held $collar_flops]
puts $report [format "%-24s %8d" tag_registers_held [llength $tags]]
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

