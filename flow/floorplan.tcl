# =============================================================================
# floorplan.tcl   Core outline, macros, taps, keep-outs and pins
# =============================================================================

source flow/settings.tcl

read_db $flow_dir/2_scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc insts_of_master {master_name} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

# -----------------------------------------------------------------------------
# Core size from the scan netlist
# -----------------------------------------------------------------------------

set target_util  0.46
set aspect       1.6
set row_height   0.270
set site_width   0.054
set core_margin  2.16

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Taps are not in the netlist yet. Each row gets two end caps and one tap
# every 25 um, so the first outline gives their count.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area   [expr {[um [$tap_master getWidth]] * [um [$tap_master getHeight]]}]
set core_area  [expr {($cell_area + $macro_area) / $target_util}]
set rows       [expr {sqrt($core_area / $aspect) / $row_height}]
set taps       [expr {$rows * (2 + sqrt($core_area * $aspect) / 25.0)}]
set core_area  [expr {($cell_area + $taps * $tap_area + $macro_area) / $target_util}]

set derived_width  [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set derived_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]

# The outline was fixed at the RTL freeze of release 1.0 (4,659 sites by 582
# rows), so that a later RTL change keeps the die, pins and macro places that
# the chip has. The size derived above is only reported.
set core_width  [expr {4659 * $site_width}]
set core_height [expr {582 * $row_height}]
set core_lx     $core_margin
set core_ly     $core_margin
set core_ux     [expr {$core_lx + $core_width}]
set core_uy     [expr {$core_ly + $core_height}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $tracks_script

# -----------------------------------------------------------------------------
# SRAM field
# -----------------------------------------------------------------------------

# Eight banks in four back-to-back pairs along the south edge. The left bank
# of a pair is mirrored (FS) and the right one rotated (S), so both pin
# columns face a shared channel and read data leaves at their north end.
set banks [insts_of_master fakeram_256x128]
if {[llength $banks] != 8} {
  error "expected 8 fakeram_256x128 banks, found [llength $banks]"
}
set bank_width   [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height  [um [[[lindex $banks 0] getMaster] getHeight]]
set channel      [expr {round(10.0 / $site_width) * $site_width}]
set pair_width   [expr {2 * $bank_width}]
set field_width  [expr {4 * $pair_width + 3 * $channel}]
set core_mid_x   [expr {($core_lx + $core_ux) / 2}]
set core_mid_y   [expr {($core_ly + $core_uy) / 2}]
set field_lx     [expr {$core_mid_x - $channel / 2 - 2 * $pair_width - $channel}]
set field_ux     [expr {$field_lx + $field_width}]
set field_uy     [expr {$core_ly + $bank_height}]

for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$field_lx + $pair * ($pair_width + $channel)}]
  place_macro -macro_name [[lindex $banks [expr {2 * $pair}]] getName] \
    -location [list $x $core_ly] -orientation MX
  place_macro -macro_name [[lindex $banks [expr {2 * $pair + 1}]] getName] \
    -location [list [expr {$x + $bank_width}] $core_ly] -orientation R180
}

# Template store in the south-east corner, pins facing the last bank
set template [insts_of_master fakeram_256x64]
if {[llength $template] != 1} {
  error "expected one fakeram_256x64, found [llength $template]"
}
set template_width [um [[$template getMaster] getWidth]]
set template_lx    [expr {$core_ux - $template_width}]
place_macro -macro_name [$template getName] \
  -location [list $template_lx $core_ly] -orientation MX

# Ready queue on top of the bank west of the central channel. Two rows
# clear of the bank, since the bank's top read data pin ends flush with its
# north-east corner, and a queue standing on the bank broke M4 spacing there.
set ready_queue [insts_of_master fakeram7_64x28]
if {[llength $ready_queue] != 1} {
  error "expected one fakeram7_64x28, found [llength $ready_queue]"
}
set queue_width [um [[$ready_queue getMaster] getWidth]]
set queue_x     [expr {$core_mid_x - $channel / 2 - $queue_width}]
set queue_y     [expr {$field_uy + 2 * $row_height}]
place_macro -macro_name [$ready_queue getName] \
  -location [list $queue_x $queue_y] -orientation MX

foreach inst [concat $banks $template $ready_queue] {
  $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Taps and macro halos
# -----------------------------------------------------------------------------

# The platform script cuts the rows around each macro by the halo, so the
# halo is the keep-out for cells as well.
set macro_halo 1.0
set ::env(TAP_CELL_NAME)      $tap_cell
set ::env(MACRO_ROWS_HALO_X)  $macro_halo
set ::env(MACRO_ROWS_HALO_Y)  $macro_halo
source $tapcell_script

# -----------------------------------------------------------------------------
# Channel keep-outs
# -----------------------------------------------------------------------------

# Soft blockages keep global placement out of the bank channels and their
# mouths above the field, where every bank's pins leave. Repair buffers may
# still be legalized there. A partial blockage would serve the mouths better,
# but the detailed placer treats it as hard and rejects the taps under it.
set mouth_depth   8.0
set occ_height    8.0
set occ_ly        [expr {min($core_mid_y, $field_uy - $occ_height / 2) - $occ_height / 2}]
set occ_uy        [expr {$occ_ly + $occ_height}]

set channels {}
for {set pair 1} {$pair < 4} {incr pair} {
  set x [expr {$field_lx + $pair * ($pair_width + $channel) - $channel}]
  lappend channels [list $x [expr {$x + $channel}]]
}
set central [lindex $channels 1]

foreach edges $channels {
  lassign $edges lx ux
  if {$edges eq $central} {
    create_blockage -soft -region [list $lx $core_ly $ux $occ_ly]
    create_blockage -soft -region [list $lx $occ_uy $ux $field_uy]
  } else {
    create_blockage -soft -region [list $lx $core_ly $ux $field_uy]
  }
  create_blockage -soft \
    -region [list [expr {$lx - $macro_halo}] $field_uy [expr {$ux + $macro_halo}] [expr {$field_uy + $mouth_depth}]]
}

# -----------------------------------------------------------------------------
# Payload stages and clock controllers
# -----------------------------------------------------------------------------

# These cells are placed here in rows and held FIRM through global
# placement, because the placer's fences diverge on this layout (GPL-0304).

proc insts_named {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc by_name {insts} {
  set named [dict create]
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $named]] {
    lappend sorted [dict get $named $name]
  }
  return $sorted
}

# Fills the rows inside a box evenly with the cells in the given order,
# from the lowest row up, stepping over the taps.
proc place_in_rows {insts lx ly ux uy} {
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set row_lx [expr {max([$box xMin], [dbu $lx])}]
    set row_ux [expr {min([$box xMax], [dbu $ux])}]
    if {[$box yMin] >= [dbu $ly] && [$box yMax] <= [dbu $uy] && $row_ux - $row_lx >= [dbu 2.0]} {
      lappend rows [list [$box yMin] $row $row_lx $row_ux]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  if {[llength $rows] == 0} {
    error "no rows inside ($lx $ly) ($ux $uy)"
  }

  set taps {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::tap_cell} {
      set box [$inst getBBox]
      if {[$box xMax] > [dbu $lx] && [$box xMin] < [dbu $ux]
          && [$box yMin] >= [dbu $ly] && [$box yMax] <= [dbu $uy]} {
        lappend taps [list [$box yMin] [$box xMin] [$box xMax]]
      }
    }
  }

  set site     [dbu $::site_width]
  set per_row  [expr {int(ceil(double([llength $insts]) / [llength $rows]))}]
  set index    0
  foreach entry $rows {
    lassign $entry row_y row row_lx row_ux
    set x [expr {int(ceil(double($row_lx) / $site)) * $site}]
    for {set count 0} {$count < $per_row && $index < [llength $insts]} {incr count} {
      set inst  [lindex $insts $index]
      set width [[$inst getMaster] getWidth]
      foreach tap $taps {
        lassign $tap tap_y tap_lx tap_ux
        if {$tap_y == $row_y && $x < $tap_ux && $x + $width > $tap_lx} {
          set x [expr {int(ceil(double($tap_ux) / $site)) * $site}]
        }
      }
      if {$x + $width > $row_ux} {
        error "cells do not fit in the rows of ($lx $ly) ($ux $uy)"
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      set x [expr {$x + $width}]
      incr index
    }
  }
  if {$index < [llength $insts]} {
    error "[expr {[llength $insts] - $index}] cells left over in ($lx $ly) ($ux $uy)"
  }
  puts [format "placed %4d cells in (%.2f %.2f) (%.2f %.2f)" [llength $insts] $lx $ly $ux $uy]
}

# Each payload stage is a column across the north half, 60 um in from its
# edge, with bit i at the height of its pin. The clock gate and the valid
# flop go to the middle of the column.
proc stage_order {insts} {
  set data  {}
  set other {}
  foreach inst [by_name $insts] {
    if {[string match {*_data*} [$inst getName]]} {
      lappend data $inst
    } else {
      lappend other $inst
    }
  }
  set middle [expr {[llength $data] / 2}]
  return [concat [lrange $data 0 [expr {$middle - 1}]] $other [lrange $data $middle end]]
}

set stage_inset 60.0
set stage_ly    [expr {$field_uy + $mouth_depth}]
set stage_uy    [expr {$core_uy - 1.0}]
set stage_one   [stage_order [insts_named {u_payload_pipe.*stage1*}]]

# Synthesis names the second stage's flops after the output ports that
# they drive.
set stage_two   [stage_order [insts_named {u_payload_pipe.*stage2* pld_out_*_reg}]]

foreach stage [list $stage_one $stage_two] {
  set flops 0
  foreach inst $stage {
    if {[string match {SDF*} [[$inst getMaster] getName]] || [string match {DFF*} [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops != 577} {
    error "expected 577 flops in each payload stage, found $flops"
  }
}

set cell_width 0.0
foreach inst $stage_one {
  set cell_width [expr {max($cell_width, [um [[$inst getMaster] getWidth]])}]
}
set stage_rows  [expr {floor(($stage_uy - $stage_ly) / $row_height)}]
set per_row     [expr {ceil([llength $stage_one] / $stage_rows)}]
set stage_width [expr {ceil(($per_row * $cell_width + 0.6) / $site_width) * $site_width}]

place_in_rows $stage_one [expr {$core_lx + $stage_inset}] $stage_ly \
  [expr {$core_lx + $stage_inset + $stage_width}] $stage_uy
place_in_rows $stage_two [expr {$core_ux - $stage_inset - $stage_width}] $stage_ly \
  [expr {$core_ux - $stage_inset}] $stage_uy

# The clock controllers stand in the central channel at mid-height, the
# centre of the outline, so both trees start from the middle.
lassign $central occ_lx occ_ux
set occ_lx   [expr {$occ_lx + $macro_halo}]
set occ_ux   [expr {$occ_ux - $macro_halo}]
set occ_core [by_name [insts_named {u_occ_core.*}]]
set occ_link [by_name [insts_named {u_occ_link.*}]]
if {[llength $occ_core] == 0 || [llength $occ_link] == 0} {
  error "clock controller cells not found"
}
place_in_rows $occ_core $occ_lx [expr {$occ_ly + $occ_height / 2}] $occ_ux $occ_uy
place_in_rows $occ_link $occ_lx $occ_ly $occ_ux [expr {$occ_ly + $occ_height / 2}]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc ports_matching {patterns} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# Edge ranges in microns, measured along the die edge
set west_end   [expr {$field_lx - 2.0}]
set east_start [expr {$field_ux + 2.0}]
set east_end   [expr {$template_lx - 2.0}]

# Payload bits keep their order on both edges, so bit i runs straight
# across at one height.
set pin_groups [list \
  left   [expr {$core_mid_y + 2}] [expr {$core_uy - 2}]         {pld_in_*} \
  right  [expr {$core_mid_y + 2}] [expr {$core_uy - 2}]         {pld_out_*} \
  top    [expr {$core_lx + 4}]    [expr {$core_lx + $stage_inset}] {desc_*} \
  top    [expr {$core_mid_x - 8}] [expr {$core_mid_x + 8}]      {core_clk link_clk scan_clk core_rst_n link_rst_n} \
  top    [expr {$core_ux - $stage_inset}] [expr {$core_ux - 4}] {tx_*} \
  bottom [expr {$core_lx + 4}]    $west_end                     {cmd_*} \
  bottom $east_start              $east_end                     {ahb_* hclk hresetn} \
  left   [expr {$core_ly + 4}]    [expr {$core_mid_y - 2}]      {scan_in* scan_en test_*} \
  right  [expr {$core_ly + 4}]    [expr {$core_mid_y - 2}]      {scan_out*}]

set placed_ports {}
foreach {edge from to patterns} $pin_groups {
  set names [ports_matching $patterns]
  if {[llength $names] == 0} {
    error "no ports match $patterns"
  }
  set_io_pin_constraint -region $edge:$from-$to -pin_names $names -group -order
  lappend placed_ports {*}$names
}

set all_ports [ports_matching {*}]
set left_over {}
foreach name $all_ports {
  if {[lsearch -exact $placed_ports $name] < 0} {
    lappend left_over $name
  }
}
if {[llength $left_over] > 0} {
  error "ports without a pin group: $left_over"
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set tap_count 0
set std_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set std_area [expr {$std_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $tap_cell} {
    incr tap_count
  }
}
set report [open $report_dir/3_floorplan.rpt w]
puts $report [format "%-22s %10.2f x %.2f um" core $core_width $core_height]
puts $report [format "%-22s %10.2f x %.2f um" derived_core $derived_width $derived_height]
puts $report [format "%-22s %10.1f um2" standard_cell_area $cell_area]
puts $report [format "%-22s %10d" tap_cells $tap_count]
puts $report [format "%-22s %10.1f um2" macro_area $macro_area]
puts $report [format "%-22s %10.3f" utilization [expr {($std_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-22s %10.2f um to %.2f um" sram_field $field_lx $field_ux]
puts $report [format "%-22s %10.2f um" channel $channel]
foreach inst [concat $banks $template $ready_queue] {
  set box [$inst getBBox]
  puts $report [format "%-40s %-5s (%.3f %.3f)" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]]]
}
close $report

write_db $flow_dir/3_floorplan.odb
