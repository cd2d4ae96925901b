# =============================================================================
# spares.tcl   Spare cell clusters for metal-only changes
# =============================================================================

# Sourced by place.tcl after repair and before detailed placement, with
# $block and $dbu set. Every cluster holds one unit of the mix below, and
# its inputs sit on the unit's own tie-low net. The mix is in settings.tcl.

set spare_share  0.02
set spare_growth 1.27
set spare_pitch  20.0
set spare_margin 2.0
set spare_unit_cells [tcl::mathop::+ {*}[lmap {kind master copies} $spare_mix {set copies}]]

# Logic cells grew by 27% from placement to routing, spares aside, in run
# r15 (39,341 to 50,177) and again in run r18 (39,261 to 49,996), so the
# count is sized on the routed design's logic cells.
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getName] ne $tap_cell} {
    incr logic_cells
  }
}
set spare_units [expr {int(round($spare_share * $logic_cells * $spare_growth / $spare_unit_cells))}]

# -----------------------------------------------------------------------------
# Sites
# -----------------------------------------------------------------------------

# Sites form a staggered lattice, rows $spare_pitch apart and every second
# row shifted by half a period, so that no point of the core is more than
# $spare_pitch (Manhattan) from a site. A site over a macro or its channel
# edge is dropped, and so is one whose lattice cell holds no register.
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set macro_boxes {}
set registers   {}
set weighted    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  if {[$master isBlock]} {
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $spare_margin}] \
      [expr {[$box yMin] / double($dbu) - $spare_margin}] \
      [expr {[$box xMax] / double($dbu) + $spare_margin}] \
      [expr {[$box yMax] / double($dbu) + $spare_margin}]]
  } elseif {[$master isSequential]} {
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend registers [list $x $y]

    # The memory-test collars of the template store and the ready queue are
    # named under u_frame and u_sched but stand beside their SRAMs. They
    # count for reach and draw no extra units.
    if {[regexp {^u_exchange\.u_(merge|inflight|sched)|^u_frame\.} [$inst getName]]
        && ![string match *.u_mbist_collar.* [$inst getName]]} {
      lappend weighted [list $x $y]
    }
  }
}

# A site over a macro moves sideways to the nearest free point, since the
# macros stand as tall columns with channels between them.
proc over_macro {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc off_macro {x y boxes} {
  for {set step 0.0} {$step < 100.0} {set step [expr {$step + 0.5}]} {
    foreach candidate [list [expr {$x - $step}] [expr {$x + $step}]] {
      if {![over_macro $candidate $y $boxes]} {
        return $candidate
      }
    }
  }
  return $x
}

proc points_near {x y points radius} {
  set count 0
  foreach point $points {
    lassign $point px py
    if {abs($px - $x) + abs($py - $y) <= $radius} {
      incr count
    }
  }
  return $count
}

set sites {}
set row 0
for {set y [expr {$core_y0 + $spare_pitch / 2}]} {$y < $core_y1 - $spare_margin} {set y [expr {$y + $spare_pitch}]} {
  set shift [expr {($row % 2) * $spare_pitch}]
  for {set x [expr {$core_x0 + $spare_pitch / 2 + $shift}]} {$x < $core_x1 - $spare_margin} {set x [expr {$x + 2 * $spare_pitch}]} {
    set site_x [off_macro $x $y $macro_boxes]
    if {$site_x < $core_x0 + $spare_margin || $site_x > $core_x1 - $spare_margin} {
      continue
    }
    set near [points_near $site_x $y $registers $spare_pitch]
    if {$near == 0} {
      continue
    }
    set score [expr {$near + 4 * [points_near $site_x $y $weighted $spare_pitch]}]
    lappend sites [list $site_x $y $score 1]
  }
  incr row
}
set lattice_sites [llength $sites]

# A register that no lattice site reaches, as in the channels between the
# banks, gets a site at its own place.
foreach register $registers {
  lassign $register x y
  set reached 0
  foreach site $sites {
    if {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y) <= $spare_pitch} {
      set reached 1
      break
    }
  }
  if {!$reached} {
    set score [expr {[points_near $x $y $registers $spare_pitch] + 4 * [points_near $x $y $weighted $spare_pitch]}]
    lappend sites [list $x $y $score 1]
  }
}

# Units beyond one a site go to the sites with the most merge, in-flight,
# scheduler and frame builder registers, one more at a time.
set extra [expr {$spare_units - [llength $sites]}]
set ranked {}
for {set position 0} {$position < [llength $sites]} {incr position} {
  lappend ranked [list $position [lindex $sites $position 2]]
}
set order [lmap entry [lsort -integer -decreasing -index 1 $ranked] {lindex $entry 0}]
set index 0
while {$extra > 0 && [llength $order] > 0} {
  set position [lindex $order [expr {$index % [llength $order]}]]
  set site [lindex $sites $position]
  lset sites $position 3 [expr {[lindex $site 3] + 1}]
  incr extra -1
  incr index
}

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

set db          [ord::get_db]
set tie_master  [$db findMaster [lindex $spare_mix [expr {[lsearch -exact $spare_mix tielo] + 1}]]]
set row_height  0.27
set spare_count 0
set site_index  0
foreach site $sites {
  lassign $site x y score units
  for {set unit 0} {$unit < $units} {incr unit} {
    set prefix [format "spare_s%02d_u%d" $site_index $unit]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo]
    set net [odb::dbNet_create $block ${prefix}_tie]
    odb::dbITerm_connect [$tie findITerm L] $net
    set cells [list $tie]
    foreach {kind master_name copies} $spare_mix {
      if {$kind eq "tielo"} {
        continue
      }
      set master [$db findMaster $master_name]
      for {set copy 0} {$copy < $copies} {incr copy} {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$copy]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            odb::dbITerm_connect $iterm $net
          }
        }
        lappend cells $inst
      }
    }

    # two rows of cells centred on the site, each further unit four rows higher
    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    set left   [expr {int($x * $dbu - $width / 4)}]
    set cell_x $left
    set cell_y [expr {int(($y + 4 * $unit * $row_height) * $dbu)}]
    foreach inst $cells {
      if {$cell_x - $left >= $width / 2} {
        set cell_x $left
        set cell_y [expr {$cell_y + int($row_height * $dbu)}]
      }
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus PLACED
      incr cell_x [[$inst getMaster] getWidth]
      incr spare_count
    }
  }
  incr site_index
}

# -----------------------------------------------------------------------------
# Revision bits
# -----------------------------------------------------------------------------

# Each bit's open tie cell goes beside the one that drives the bit, so that
# a later metal revision moves the net by a few tracks.
set revision_bits 0
foreach high [$block getInsts] {
  if {![regexp {^(u_regs\.u_revision\.g_bit\\\[\d+\\\])\.u_high$} [$high getName] -> bit]} {
    continue
  }
  set low [$block findInst $bit.u_low]
  set high_net [[$high findITerm H] getNet]
  set low_net  [[$low findITerm L] getNet]
  set high_loads [expr {$high_net eq "NULL" ? 0 : [llength [$high_net getITerms]] - 1}]
  set low_loads  [expr {$low_net eq "NULL" ? 0 : [llength [$low_net getITerms]] - 1}]
  if {$high_loads + $low_loads != 1} {
    error "revision bit $bit has $high_loads loads on its tie-high and $low_loads on its tie-low cell"
  }
  set used [expr {$high_loads ? $high : $low}]
  set open [expr {$high_loads ? $low : $high}]
  lassign [$used getLocation] used_x used_y
  $open setLocation [expr {$used_x + [[$used getMaster] getWidth]}] $used_y
  $open setPlacementStatus PLACED
  incr revision_bits
}
if {$revision_bits != 8} {
  error "$revision_bits revision bits found, 8 expected"
}

# Spares take their supplies from the power grid's rules, and only then
# become dont_touch, since global_connect skips a dont_touch cell.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

puts [format "spares: %d sites (%d on the lattice), %d units, %d cells, %d logic cells before" \
  [llength $sites] $lattice_sites [expr {$spare_count / $spare_unit_cells}] $spare_count $logic_cells]
