# =============================================================================
# pdn.tcl   Power grid from the M1 rails to the M9 bump straps
# =============================================================================

source flow/settings.tcl

read_db $flow_dir/3_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# The platform leaves M8 and M9 without resistance, which stops the power
# grid analysis (PSM-0021). Values are the extraction rules' per micron.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Outline and SRAM field from the floorplan
# -----------------------------------------------------------------------------

set core    [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_mid_x [expr {($core_lx + $core_ux) / 2}]

proc insts_of_master {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

set field_lx $core_ux
set field_ux $core_lx
set field_uy $core_ly
foreach inst [insts_of_master fakeram_256x128] {
  set box [$inst getBBox]
  set field_lx [expr {min($field_lx, [um [$box xMin]])}]
  set field_ux [expr {max($field_ux, [um [$box xMax]])}]
  set field_uy [expr {max($field_uy, [um [$box yMax]])}]
}

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.36 -starts_with POWER

# M7 straps sit midway between M5 pairs, so that they never cover an M5
# strap of the other net on its way up to M8
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 2.97

# M8 pairs every 8 um up to the top of the SRAM field and every 25 um above
# it. The dense band is aligned so that one pair lies wholly across the
# 6 um ready queue, whose rails reach no other strap.
set queue [lindex [insts_of_master fakeram7_64x28] 0]
set queue_ly [um [[$queue getBBox] yMin]]
set queue_uy [um [[$queue getBBox] yMax]]
set m8_width    1.6
set dense_pitch 8.0
set dense_first [expr {$queue_ly + 0.2 + $m8_width / 2 - $core_ly}]
set dense_first [expr {$dense_first - floor($dense_first / $dense_pitch) * $dense_pitch}]
set dense_pairs [expr {int(ceil(($queue_uy - $core_ly - $dense_first) / $dense_pitch))}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$dense_pitch / 2 - $m8_width}] \
  -pitch $dense_pitch -offset $dense_first -number_of_straps $dense_pairs -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {12.5 - $m8_width}] \
  -pitch 25.0 -offset [expr {$dense_first + $dense_pairs * $dense_pitch + 2.0}] -starts_with POWER

# Bumps are 16 um pads, 50 um apart on each rail, VDD and VSS columns
# 25 um apart and centred on the outline. An M9 strap runs under every
# bump column. Where a column crosses the SRAM field, two more straps flank
# it under the same pad.
set bump_pitch   50.0
set bump_pad     16.0
set m9_width     1.6
set bump_x0      [expr {$core_mid_x - $bump_pitch / 4}]
set first_column [expr {$bump_x0 - floor(($bump_x0 - $core_lx) / $bump_pitch) * $bump_pitch}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$bump_pitch / 2 - $m9_width}] \
  -pitch $bump_pitch -offset [expr {$first_column - $core_lx}] -starts_with POWER

set flank 5.0
if {$flank + $m9_width / 2 > $bump_pad / 2} {
  error "flanking M9 straps fall outside the bump pad"
}
foreach side {-1 1} {
  set column [expr {$first_column + $side * $flank}]
  while {$column + $bump_pitch / 2 < $field_lx} {
    set column [expr {$column + $bump_pitch}]
  }
  set count 0
  while {$column + $count * $bump_pitch < $field_ux} {
    incr count
  }
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$bump_pitch / 2 - $m9_width}] \
    -pitch $bump_pitch -offset [expr {$column - $core_lx}] -number_of_straps $count -starts_with POWER
}

# M5 and M7 both run north-south, so each reaches the M8 straps on its
# own. pdngen's default via arrays above M5 break the cut spacing rules.
# A stack from M5 to M8 lands on M6 pads as tall as its array, and M6 may
# be at most 0.64 um wide across its direction, so the arrays stop at
# seven rows.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# Extra M5 straps over each SRAM pick up its M4 supply rails at twice the
# density of the core grid. The halo is kept small, because the core straps
# stop at its edge, and with 1 um the first row above the banks lost its
# only vias to M5 (3.7% drop at the clock buffers there).
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
  -halo {0.3 0.3 0.3 0.3}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7

# The IR analysis draws each macro's whole current at one node in its
# middle, so the queue's drop lies in the rail segments and vias next to
# that node. In run r08 the queue sat 18 mV below the cells beside it on
# VSS (4.1% in all) and 12 mV on VDD, while the 20 um of M8 to the nearest
# VSS bumps added no more than those cells saw. Its M5 straps stand at a
# pitch of 0.432 um instead of 2.7 um: on the r08 layout that took the
# queue to 17.5 mV (2.8%) on VSS, and a 0.675 um pitch to 18.4 mV.
define_pdn_grid -name queue -macro -cells fakeram7_64x28 -voltage_domains CORE -halo {0.3 0.3 0.3 0.3}
add_pdn_stripe -grid queue -layer M5 -width 0.12 -spacing 0.072 -pitch 0.432 -offset 0.216
add_pdn_connect -grid queue -layers {M4 M5}
add_pdn_connect -grid queue -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7

pdngen

# -----------------------------------------------------------------------------
# Checks and report
# -----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

set report [open $report_dir/4_pdn.rpt w]
puts $report [format "%-22s %8.2f um" bump_first_column $first_column]
puts $report [format "%-22s %8.2f um" bump_pitch $bump_pitch]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set lengths [dict create]
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        dict incr lengths vias
        continue
      }
      set layer [[$wire getTechLayer] getName]
      set length [expr {max([$wire getDX], [$wire getDY])}]
      if {![dict exists $lengths $layer]} {
        dict set lengths $layer 0
      }
      dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
    }
    foreach layer [lsort [dict keys $lengths]] {
      if {$layer eq "vias"} {
        puts $report [format "%-4s %-8s %10d" $net_name vias [dict get $lengths vias]]
      } else {
        puts $report [format "%-4s %-8s %10.1f um" $net_name $layer [um [dict get $lengths $layer]]]
      }
    }
  }
}
close $report

write_db $flow_dir/4_pdn.odb
