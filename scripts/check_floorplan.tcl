# =============================================================================
# check_floorplan.tcl   Floorplan and scan targets on a placed database
# =============================================================================

source flow/settings.tcl

set database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$flow_dir/5_1_global_place.odb"}]
if {![file exists $database]} {
  puts "FAIL database $database does not exist"
  exit 1
}
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set misses 0
set open   0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Own open items: a row of signoff/pending whose key has no colon
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  while {[gets $file line] >= 0} {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match #* $key] && [string first : $key] < 0} {
      lappend pending $key
    }
  }
  close $file
}

# Prints one figure with its limit and counts a miss. A miss listed in
# signoff/pending stays open and is printed as such, and a listed figure
# that passes is a miss, since its row must then go.
proc figure {name value ok {limit ""}} {
  set listed [expr {$name in $::pending}]
  if {$ok && !$listed} {
    set verdict pass
  } elseif {$ok} {
    set verdict FAIL
    set limit "$limit, passes but is listed in signoff/pending"
    incr ::misses
  } elseif {$listed} {
    set verdict OPEN
    incr ::open
  } else {
    set verdict FAIL
    incr ::misses
  }
  puts [format "%-4s %-30s %-14s %s" $verdict $name $value $limit]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

proc insts_of_master {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc box_um {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Mean position of the pins of one bus of a placed macro
proc pin_centre {inst prefix} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[string match $prefix* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set x [expr {$x + [um [$box xCenter]]}]
      set y [expr {$y + [um [$box yCenter]]}]
      incr count
    }
  }
  if {$count == 0} {
    error "[$inst getName] has no pins $prefix"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

set core    [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set core_mid_x  [expr {($core_lx + $core_ux) / 2}]
set core_mid_y  [expr {($core_ly + $core_uy) / 2}]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$area / ($core_width * $core_height)}]
set aspect      [expr {$core_width / $core_height}]

figure utilization [format %.3f $utilization] [near $utilization 0.46 0.01] "0.46 +- 0.01"
figure aspect_ratio [format %.3f $aspect] [near $aspect 1.6 0.02] "1.6 +- 0.02, long east-west"

# -----------------------------------------------------------------------------
# SRAM field
# -----------------------------------------------------------------------------

set row_height 0.27
set banks      [insts_of_master fakeram_256x128]
set template   [insts_of_master fakeram_256x64]
set queue      [insts_of_master fakeram7_64x28]
figure banks [llength $banks] [expr {[llength $banks] == 8}] "8 fakeram_256x128"
figure template_store [llength $template] [expr {[llength $template] == 1}] "1 fakeram_256x64"
figure ready_queue [llength $queue] [expr {[llength $queue] == 1}] "1 fakeram7_64x28"
if {[llength $banks] != 8 || [llength $template] != 1 || [llength $queue] != 1} {
  puts "FAIL macro count, floorplan checks stop here"
  exit 1
}

# Pairs are FS (MX) then S (R180), abutting back to back, flush south, with
# read data above the address at every pin column
set channels {}
for {set index 0} {$index < 8} {incr index} {
  set bank [lindex $banks $index]
  lassign [box_um $bank] lx ly ux uy
  set want [expr {$index % 2 == 0 ? "MX" : "R180"}]
  set name "bank_$index"
  figure ${name}_orient [$bank getOrient] [expr {[$bank getOrient] eq $want}] $want
  figure ${name}_south_gap [format %.3f [expr {$ly - $core_ly}]] [expr {$ly - $core_ly >= 0 && $ly - $core_ly < $row_height}] "flush, < 0.27 um"
  lassign [pin_centre $bank rd_out] read_x read_y
  lassign [pin_centre $bank addr_in] addr_x addr_y
  set side [expr {$read_x < ($lx + $ux) / 2 ? "west" : "east"}]
  set want_side [expr {$index % 2 == 0 ? "west" : "east"}]
  figure ${name}_pin_edge $side [expr {$side eq $want_side}] "$want_side, facing a channel"
  figure ${name}_read_data [expr {$read_y > $addr_y ? "north" : "south"}] [expr {$read_y > $addr_y}] "north end"
  if {$index % 2 == 1} {
    set left [lindex $banks [expr {$index - 1}]]
    set gap [expr {$lx - [um [[$left getBBox] xMax]]}]
    figure pair_[expr {$index / 2}]_abutment [format %.3f $gap] [near $gap 0 0.01] "back to back"
  } elseif {$index > 0} {
    set left [lindex $banks [expr {$index - 1}]]
    set left_ux [um [[$left getBBox] xMax]]
    set gap [expr {$lx - $left_ux}]
    lappend channels [list $left_ux $lx]
    figure channel_[llength $channels]_width [format %.2f $gap] [expr {$gap >= 9.0 && $gap <= 11.0}] "about 10 um"
  }
}
set field_lx [um [[[lindex $banks 0] getBBox] xMin]]
set field_ux [um [[[lindex $banks 7] getBBox] xMax]]
set field_uy [um [[[lindex $banks 0] getBBox] yMax]]
set central  [lindex $channels 1]
set central_mid [expr {([lindex $central 0] + [lindex $central 1]) / 2}]
figure central_channel_x [format %.2f [expr {$central_mid - $core_mid_x}]] [near $central_mid $core_mid_x 1.0] "at the outline centre"

# Template store in the south-east corner, ready queue on the field
set template [lindex $template 0]
lassign [box_um $template] lx ly ux uy
figure template_east_gap [format %.3f [expr {$core_ux - $ux}]] [expr {$core_ux - $ux >= 0 && $core_ux - $ux < 0.5}] "flush east"
figure template_south_gap [format %.3f [expr {$ly - $core_ly}]] [expr {$ly - $core_ly >= 0 && $ly - $core_ly < $row_height}] "flush south"
figure template_orient [$template getOrient] [expr {[$template getOrient] eq "MX"}] "MX, pins west"

set queue [lindex $queue 0]
lassign [box_um $queue] lx ly ux uy
figure queue_on_field [format %.3f [expr {$ly - $field_uy}]] [expr {$ly >= $field_uy - 0.01 && $ly - $field_uy < 2.0}] "north edge of the field"
figure queue_x [format %.2f $lx] [expr {$lx >= $field_lx && $ux <= $field_ux}] "within the field"

# Macros apart from each other and held in place
set macros [concat $banks $template $queue]
set overlaps 0
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    set b [$second getBBox]
    if {$first ne $second && [$a xMax] > [$b xMin] && [$b xMax] > [$a xMin]
        && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      incr overlaps
    }
  }
}
figure macro_overlaps [expr {$overlaps / 2}] [expr {$overlaps == 0}] 0
figure macro_status [lsort -unique [lmap inst $macros {$inst getPlacementStatus}]] \
  [expr {[lsort -unique [lmap inst $macros {$inst getPlacementStatus}]] in {FIRM LOCKED}}] "FIRM or LOCKED"

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# Rows must stop a halo short of every macro, and each bank channel needs a
# soft blockage over most of its height.
set halo 0.9
set rows_in_halo 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo * $dbu && [$row_box xMin] < [$box xMax] + $halo * $dbu
        && [$row_box yMax] > [$box yMin] - $halo * $dbu && [$row_box yMin] < [$box yMax] + $halo * $dbu} {
      incr rows_in_halo
    }
  }
}
figure rows_inside_macro_halos $rows_in_halo [expr {$rows_in_halo == 0}] "0 (halo 0.9 um)"

set number 0
foreach channel $channels {
  lassign $channel lx ux
  incr number
  set covered 0.0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [um [$box xMin]] >= $lx - 0.01 && [um [$box xMax]] <= $ux + 0.01} {
      set covered [expr {$covered + [um [$box getDY]]}]
    }
  }
  set share [expr {$covered / ($field_uy - $core_ly)}]
  figure channel_${number}_blocked [format %.2f $share] [expr {$share >= 0.8}] ">= 0.80 of the height"

  set inside 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED} || [$master getName] eq $tap_cell} {
      continue
    }
    lassign [centre [$inst getBBox]] x y
    if {$x > $lx && $x < $ux && $y < $field_uy - 5.0 && abs($y - $core_mid_y) > 6.0} {
      incr inside
    }
  }
  figure channel_${number}_cells $inside [expr {$inside <= 50}] "<= 50 below the mouth, clock controllers aside"
}

# -----------------------------------------------------------------------------
# Memory test collars
# -----------------------------------------------------------------------------

# Every register of a collar must stand within 20 um (Manhattan) of its
# SRAM's nearest read data pin. A bank's 138 registers fill the free sites
# within about 13 um of the north end of its pin column, and bank 3's start
# 7.6 um higher because the ready queue stands on that bank. The limit holds
# both with room for legalization. A placement that left them free had
# registers of every collar 34 to 135 um away.
set collar_limit 20.0
set collars [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {^(.*)\.u_mbist_collar\.} [$inst getName] -> owner]} {
    dict lappend collars $owner $inst
  }
}
figure collars [dict size $collars] [expr {[dict size $collars] == [llength $macros]}] "[llength $macros], one a SRAM"

foreach owner [lsort -dictionary [dict keys $collars]] {
  set macro {}
  foreach inst $macros {
    if {[string first $owner. [$inst getName]] == 0} {
      lappend macro $inst
    }
  }
  set pins {}
  if {[llength $macro] == 1} {
    foreach iterm [$macro getITerms] {
      if {[string match rd_out* [[$iterm getMTerm] getName]]} {
        lappend pins [centre [$iterm getBBox]]
      }
    }
  }
  if {[llength $pins] == 0} {
    figure collar_read_pins "no SRAM" 0 "one SRAM with read pins beside $owner"
    continue
  }

  set index [lsearch -exact $banks $macro]
  set name  [expr {$index >= 0 ? "bank_$index" : ($macro eq $template ? "template" : "ready_queue")}]

  set distances {}
  foreach flop [dict get $collars $owner] {
    lassign [centre [$flop getBBox]] x y
    set nearest Inf
    foreach pin $pins {
      lassign $pin pin_x pin_y
      set nearest [expr {min($nearest, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    lappend distances $nearest
  }
  set distances [lsort -real $distances]
  set farthest  [lindex $distances end]
  set median    [lindex $distances [expr {[llength $distances] / 2}]]
  figure collar_${name}_read_pins [format "%.1f um" $farthest] [expr {$farthest <= $collar_limit}] \
    [format "<= %.0f um, median %.1f, %d registers" $collar_limit $median [llength $distances]]
}

# -----------------------------------------------------------------------------
# Payload stages and clock controllers
# -----------------------------------------------------------------------------

proc stage_figures {name patterns target_x} {
  set flops 0
  set sum_x 0.0
  set low   0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [lindex [centre $box] 0]}]
        if {[um [$box yMin]] < $::field_uy} {
          incr low
        }
        incr flops
        break
      }
    }
  }
  figure ${name}_flops $flops [expr {$flops == 577}] 577
  if {$flops > 0} {
    set mean_x [expr {$sum_x / $flops}]
    figure ${name}_x [format %.1f $mean_x] [near $mean_x $target_x 10.0] [format "%.1f +- 10 um" $target_x]
  }
  figure ${name}_over_field $low [expr {$low == 0}] "0, north band only"
}

stage_figures payload_stage_one {u_payload_pipe.*stage1*} [expr {$core_lx + 60.0}]
stage_figures payload_stage_two {u_payload_pipe.*stage2* pld_out_*_reg} [expr {$core_ux - 60.0}]

set occ_cells 0
set occ_out   0
foreach inst [$block getInsts] {
  if {![string match {u_occ_*} [$inst getName]]} {
    continue
  }
  incr occ_cells
  lassign [centre [$inst getBBox]] x y
  if {$x < [lindex $central 0] || $x > [lindex $central 1] || abs($y - $core_mid_y) > 6.0} {
    incr occ_out
  }
}
figure occ_cells $occ_cells [expr {$occ_cells > 0}] "> 0"
figure occ_outside_centre $occ_out [expr {$occ_out == 0}] "0, central channel at mid-height"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Edge, range along the edge and port patterns of each interface
set die      [$block getDieArea]
set pin_rules [list \
  pld_in  left   [list $core_mid_y $core_uy]          {pld_in_*} \
  pld_out right  [list $core_mid_y $core_uy]          {pld_out_*} \
  desc    top    [list $core_lx $core_mid_x]          {desc_*} \
  tx      top    [list $core_mid_x $core_ux]          {tx_*} \
  clocks  top    [list [expr {$core_mid_x - 15}] [expr {$core_mid_x + 15}]] {core_clk link_clk scan_clk} \
  cmd     bottom [list $core_lx $field_lx]            {cmd_*} \
  ahb     bottom [list $field_ux $core_ux]            {ahb_* hclk} \
  test    sides  [list $core_ly $core_mid_y]          {scan_in* scan_out* scan_en test_*}]

proc pin_edge {box die} {
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  return inside
}

set unplaced 0
set bad_layer 0
foreach {name edge range patterns} $pin_rules {
  set count 0
  set wrong 0
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr count
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      incr wrong
      continue
    }
    set box  [[lindex $bpins 0] getBBox]
    set side [pin_edge $box $die]
    lassign [centre $box] x y
    set along [expr {$side in {left right} ? $y : $x}]
    lassign $range from to
    set ok_side [expr {$edge eq "sides" ? $side in {left right} : $side eq $edge}]
    if {!$ok_side || $along < $from || $along > $to} {
      incr wrong
    }
  }
  figure pins_$name "$count ports" [expr {$count > 0 && $wrong == 0}] [format "%s %.0f-%.0f um, %d outside" $edge $from $to $wrong]
}

# Signal pins on M4 and M5, supply pins on the M9 straps
set bad_supply 0
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    incr unplaced
    continue
  }
  set layers {M4 M5}
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ne "M9"} {
        incr bad_supply
      } elseif {!$supply && $layer ni {M4 M5}} {
        incr bad_layer
      }
    }
  }
}
figure unplaced_pins $unplaced [expr {$unplaced == 0}] 0
figure pins_off_m4_m5 $bad_layer [expr {$bad_layer == 0}] 0
figure supply_pins_off_m9 $bad_supply [expr {$bad_supply == 0}] 0

# -----------------------------------------------------------------------------
# Routing layers and power grid
# -----------------------------------------------------------------------------

figure signal_layers "$min_route_layer-$max_route_layer" \
  [expr {$min_route_layer eq "M2" && $max_route_layer eq "M7"}] "M2-M7 (M1 is for cell pins)"
figure clock_layers "$min_clock_route_layer-$max_route_layer" \
  [expr {$min_clock_route_layer in {M2 M3 M4 M5} && $max_route_layer eq "M7"}] "top M7"

set signal_above 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in {M8 M9}} {
        incr signal_above
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] in {M8 M9}} {
        incr signal_above
      }
    }
  }
}
figure signal_shapes_on_m8_m9 $signal_above [expr {$signal_above == 0}] "0, power only"

# M9 straps lie under the bump columns: one rail every 50 um, the other
# rail 25 um beside it
set columns [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    figure supply_$net_name missing 0 "present"
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        dict lappend columns $net_name [um [expr {([$wire xMin] + [$wire xMax]) / 2.0}]]
      }
    }
  }
  figure m9_straps_$net_name [llength [dict get $columns $net_name]] [expr {[llength [dict get $columns $net_name]] > 0}] "> 0"
}
set vdd_columns [lsort -real -unique [dict get $columns VDD]]
set off_pitch 0
if {[llength $vdd_columns] > 0} {
  set first [lindex $vdd_columns 0]
  set bumps 0
  foreach x $vdd_columns {
    set phase [expr {fmod($x - $first, 50.0)}]
    if {[near $phase 0 0.01] || [near $phase 50 0.01]} {
      incr bumps
      set partner 0
      foreach y [dict get $columns VSS] {
        if {[near [expr {abs($y - $x)}] 25.0 0.01]} {
          set partner 1
        }
      }
      if {!$partner} {
        incr off_pitch
      }
    } elseif {abs($phase - 5.0) > 0.01 && abs($phase - 45.0) > 0.01} {
      incr off_pitch
    }
  }
  figure bump_columns $bumps [expr {$bumps >= 2 && $off_pitch == 0}] "50 um pitch, VSS 25 um beside, $off_pitch off"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Spare flops stay out of the chains.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend scan_flops $inst
  }
}
figure scan_flops [llength $scan_flops] [expr {[llength $scan_flops] > 0 && [llength $scan_flops] <= 16 * 800}] "<= 12800 (16 x 800)"

# An SI net driven by a tie cell means the chains are not stitched yet
set tie_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set tie_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
set tied 0
foreach inst $scan_flops {
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL" || [dict exists $tie_nets [$net getName]]} {
    incr tied
  }
}

# Follows a net through buffers, inverters and lockup latches to the next
# SI pin or to a scan_out port
proc next_in_chain {net depth} {
  if {$depth > 6} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      return [list flop $inst]
    }
    if {[regexp {^(BUF|INV|DLL|AND2|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [next_in_chain [$out getNet] [expr {$depth + 1}]]
          if {[llength $found]} {
            return $found
          }
        }
      }
    }
  }
  return {}
}

if {$tied == [llength $scan_flops]} {
  puts [format "%-4s %-30s %-14s %s" info scan_chains "not stitched" "every SI tied low"]
} else {
  set chains 0
  set longest 0
  set visited 0
  set broken 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    incr chains
    set length 0
    set step [next_in_chain [$bterm getNet] 0]
    while {[lindex $step 0] eq "flop" && $length <= [llength $scan_flops]} {
      incr length
      set qn [[lindex $step 1] findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        set step {}
        break
      }
      set step [next_in_chain [$qn getNet] 0]
    }
    if {[lindex $step 0] ne "port"} {
      incr broken
    }
    set longest [expr {max($longest, $length)}]
    incr visited $length
  }
  figure scan_chains $chains [expr {$chains == 16}] 16
  figure scan_chain_longest $longest [expr {$longest <= 800}] "<= 800"
  figure scan_chains_broken $broken [expr {$broken == 0}] 0
  figure scan_flops_in_chains $visited [expr {$visited == [llength $scan_flops]}] [llength $scan_flops]
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$misses > 0} {
  puts "floorplan check: $misses misses in $database"
  exit 1
}
if {$open > 0} {
  puts "floorplan check: $open open in signoff/pending, no other miss, on $database"
} else {
  puts "floorplan check: pass on $database"
}
