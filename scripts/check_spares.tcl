# =============================================================================
# check_spares.tcl   Spare cell count, mix and reach
# =============================================================================

# Reads SPARES_DB. A cluster is whole when it holds one unit of the mix in
# settings.tcl, every cell unused: inputs on the unit's tie net, outputs
# open, dont_touch set, supplies on VDD and VSS. Reach is measured from a
# register's centre to the farthest cell of a cluster, Manhattan. Exits 1
# on a miss.
source flow/settings.tcl

set share_min 0.015
set share_max 0.025
set reach_max 25.0

read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set misses 0
proc verdict {ok name value limit} {
  global misses
  if {!$ok} {
    incr misses
  }
  puts [format "%-4s %-22s %-14s %s" [expr {$ok ? "pass" : "FAIL"}] $name $value $limit]
}

set all_fill {}
foreach vt $vt_all {
  foreach cell $fill_cells {
    lappend all_fill [regsub {_L$} $cell _$vt]
  }
}
set mix_master [dict create]
set mix_copies [dict create]
foreach {kind master copies} $spare_mix {
  dict set mix_master $kind $master
  dict set mix_copies $kind $copies
}

# -----------------------------------------------------------------------------
# Spares, logic cells and registers
# -----------------------------------------------------------------------------

set logic_cells 0
set spares      0
set registers   {}
set clusters    [dict create]
set type_count  [dict create]
set strays      {}
set open_supplies {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || $master_name eq $tap_cell || $master_name in $all_fill} {
    continue
  }
  if {[string match spare_* $name] || [string match u_regs.u_revision.* $name]} {
    foreach supply {VDD VSS} {
      set iterm [$inst findITerm $supply]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $supply} {
        lappend open_supplies $name/$supply
      }
    }
  }
  if {![string match spare_* $name]} {
    incr logic_cells
    if {[regexp {^(DFF|SDF|DLL)} $master_name]} {
      set box [$inst getBBox]
      lappend registers [list $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    continue
  }
  incr spares
  dict incr type_count $master_name
  if {![regexp {^(spare_s\d+_u\d+)_([a-z0-9]+)(_\d+)?$} $name -> cluster kind]} {
    lappend strays $name
    continue
  }
  dict lappend clusters $cluster [list $inst $kind]
}

# -----------------------------------------------------------------------------
# Whole clusters
# -----------------------------------------------------------------------------

# For each whole cluster, the four extremes of x + y and x - y of its cell
# centres give the largest Manhattan distance from any point.
set whole  {}
set broken {}
dict for {cluster cells} $clusters {
  set kinds [dict create]
  set ok 1
  set tie_net [$block findNet ${cluster}_tie]
  foreach entry $cells {
    lassign $entry inst kind
    dict incr kinds $kind
    if {![dict exists $mix_master $kind] || [[$inst getMaster] getName] ne [dict get $mix_master $kind]} {
      set ok 0
    }
    if {![$inst isDoNotTouch]} {
      set ok 0
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ($tie_net eq "NULL" || [$iterm getNet] ne $tie_net)} {
        set ok 0
      }
      if {[$iterm isOutputSignal] && $kind ne "tielo" && [$iterm getNet] ne "NULL" \
          && [llength [[$iterm getNet] getITerms]] > 1} {
        set ok 0
      }
    }
  }
  if {[dict size $kinds] != [dict size $mix_copies]} {
    set ok 0
  }
  dict for {kind copies} $mix_copies {
    if {![dict exists $kinds $kind] || [dict get $kinds $kind] != $copies} {
      set ok 0
    }
  }
  if {!$ok} {
    lappend broken $cluster
    continue
  }
  set sums {}
  set differences {}
  foreach entry $cells {
    set box [[lindex $entry 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend sums [expr {$x + $y}]
    lappend differences [expr {$x - $y}]
  }
  lappend whole [list $cluster [tcl::mathfunc::min {*}$sums] [tcl::mathfunc::max {*}$sums] \
    [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
}

# -----------------------------------------------------------------------------
# Reach
# -----------------------------------------------------------------------------

set farthest      -1.0
set farthest_name ""
foreach register $registers {
  lassign $register name x y
  set sum [expr {$x + $y}]
  set difference [expr {$x - $y}]
  set best 1e9
  foreach cluster $whole {
    lassign $cluster id sum_min sum_max difference_min difference_max
    set reach [tcl::mathfunc::max [expr {$sum_max - $sum}] [expr {$sum - $sum_min}] \
      [expr {$difference_max - $difference}] [expr {$difference - $difference_min}]]
    set best [expr {min($best, $reach)}]
  }
  if {$best > $farthest} {
    set farthest $best
    set farthest_name $name
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set share [expr {$logic_cells > 0 ? double($spares) / $logic_cells : 0.0}]
puts [format "%-4s %-22s %d" info logic_cells $logic_cells]
dict for {master count} [lsort -stride 2 $type_count] {
  puts [format "%-4s %-22s %d" info $master $count]
}
verdict [expr {$spares > 0}] spare_cells $spares "> 0"
verdict [expr {$share >= $share_min && $share <= $share_max}] spare_share \
  [format "%.2f%%" [expr {100 * $share}]] [format "%.1f%% to %.1f%% of logic cells" [expr {100 * $share_min}] [expr {100 * $share_max}]]
verdict [expr {[llength $strays] == 0}] unnamed_spares [llength $strays] "0 [lrange $strays 0 2]"
verdict [expr {[llength $open_supplies] == 0}] open_supply_pins [llength $open_supplies] \
  "0, spare and revision cells [lrange $open_supplies 0 2]"
verdict [expr {[llength $whole] > 0 && [llength $broken] == 0}] whole_clusters \
  "[llength $whole] of [dict size $clusters]" "all [lrange $broken 0 2]"
dict for {kind copies} $mix_copies {
  set master [dict get $mix_master $kind]
  set count [expr {[dict exists $type_count $master] ? [dict get $type_count $master] : 0}]
  set expected [expr {$copies * [dict size $clusters]}]
  verdict [expr {$count >= $expected && $count > 0}] $kind $count ">= $expected"
}
verdict [expr {[llength $registers] > 0 && $farthest >= 0 && $farthest <= $reach_max}] farthest_register \
  [format "%.1f um" $farthest] "<= $reach_max um ($farthest_name)"

exit [expr {$misses > 0}]
