# =============================================================================
# cts.tcl   Clock trees below the clock controllers
# =============================================================================

source flow/settings.tcl

set start [clock seconds]

read_db $flow_dir/5_2_stitch.odb

# The tree is built and balanced at the slow corner, where insertion delay
# is budgeted.
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc constraints/func.sdc
source $rc_script

# The platform estimates clock wires at 51 ohm/um. The trees are routed on
# the upper layers, so M5 (19 ohm/um) is the closer estimate.
set_wire_rc -clock -layer M5

set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $min_clock_route_layer-$max_route_layer

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cells_before [llength [$block getInsts]]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Clock cells
# -----------------------------------------------------------------------------

set clock_buffer      BUFx12f_ASAP7_75t_SL
set clock_root_buffer BUFx16f_ASAP7_75t_SL

# -----------------------------------------------------------------------------
# Clock selects
# -----------------------------------------------------------------------------

# Each select is the RTL's AO222x2 in RVT and drives the root of a tree of
# thousands of registers. Its SLVT twin, same footprint and function, takes
# about 20 ps off every insertion delay.
foreach name {u_occ_core.u_clock_select.u_select u_occ_link.u_clock_select.u_select u_hclk_mux.u_select} {
  set inst [$block findInst $name]
  $inst swapMaster [$db findMaster [string map {_75t_R _75t_SL} [[$inst getMaster] getName]]]
}

# -----------------------------------------------------------------------------
# Clock ports
# -----------------------------------------------------------------------------

# Each clock port enters at the north edge, 80 um from the controllers at
# the centre. A buffer beside the pin drives that wire, so the port's own
# driver sees a short load and the controllers a clean edge. The tree
# builder would put two in series at the far end.
foreach port {core_clk link_clk scan_clk} {
  set bterm [$block findBTerm $port]
  set box   [[lindex [$bterm getBPins] 0] getBBox]
  set core  [$block getCoreArea]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]
  insert_buffer -buffer_cell $clock_root_buffer -net $port -buffer_name ${port}_port_buffer \
    -net_name ${port}_buffered -location [list [um $x] [um $y]]
}

# The capture gates pass each controller's two capture pulses into its
# select. The RTL's ICGx1 in RVT drove the wire to the select with 190 ps
# of slew at SS. An SLVT gate of twice the drive, moved beside the select,
# takes about 45 ps off the capture insertion delay.
foreach occ {u_occ_core u_occ_link} {
  set gate [$block findInst $occ.u_capture_gate.u_icg]
  $gate swapMaster [$db findMaster ICGx2_ASAP7_75t_SL]
  $gate setLocation {*}[[$block findInst $occ.u_clock_select.u_select] getLocation]
}

# -----------------------------------------------------------------------------
# Clock gates at the leaves
# -----------------------------------------------------------------------------

# A gate that drives a tree of its own adds that tree's levels to its
# registers' insertion: in run r08 the in-flight entries' registers, 128 to
# a gate and spread over 180 um, were the latest sinks at SS. Each gate is
# cloned down to its register clusters instead, so that every clone drives
# at most 16 registers within 20 um directly, where a leaf buffer would,
# and the enable is fanned out instead of the clock. The clones are hung up
# the tree below like any other gate.
set gate_cell     ICGx5_ASAP7_75t_SL
set cluster_size  16
set cluster_span  20
set gates_cloned  0
set gate_clones   0

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_occ_* [$inst getName]]} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list {*}[location $iterm] $iterm]
    }
  }

  # Clusters by area first, then cut to size along y
  set buckets [dict create]
  foreach sink $sinks {
    lassign $sink x y iterm
    dict lappend buckets [list [expr {$x / ($cluster_span * $dbu)}] [expr {$y / ($cluster_span * $dbu)}]] $sink
  }
  set clusters {}
  foreach key [lsort [dict keys $buckets]] {
    set members [lsort -integer -index 1 [dict get $buckets $key]]
    for {set first 0} {$first < [llength $members]} {incr first $cluster_size} {
      lappend clusters [lrange $members $first [expr {$first + $cluster_size - 1}]]
    }
  }

  set index 0
  foreach cluster $clusters {
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      incr sum_x [lindex $sink 0]
      incr sum_y [lindex $sink 1]
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    if {$index == 0} {
      set gate $inst
      $gate swapMaster [$db findMaster $gate_cell]
      set net $gclk
    } else {
      set gate [odb::dbInst_create $block [$db findMaster $gate_cell] [$inst getName]_leaf_$index]
      set net  [odb::dbNet_create $block [$gclk getName]_leaf_$index]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        odb::dbITerm_connect [$gate findITerm $pin] [[$inst findITerm $pin] getNet]
      }
      odb::dbITerm_connect [$gate findITerm GCLK] $net
      foreach sink $cluster {
        set iterm [lindex $sink 2]
        odb::dbITerm_disconnect $iterm
        odb::dbITerm_connect $iterm $net
      }
      incr gate_clones
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr index
  }
  incr gates_cloned
}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# The builder would give the SRAMs a macro tree of their own, clocked well
# apart from the registers. Their pins are taken off now and hung on the
# register tree below.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_pins [list $iterm [$iterm getNet]]
    odb::dbITerm_disconnect $iterm
  }
}

# -----------------------------------------------------------------------------
# Tree synthesis
# -----------------------------------------------------------------------------

# Trees are built below the three clock selects only, since every gate
# clone drives its registers directly. The latency balancer is off: it
# padded the ungated registers by 100 ps at SS to meet the gated ones,
# which are instead moved up the tree below.
set clock_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match AO222* $master] && [string match *clock_select* [$inst getName]]} {
    lappend clock_nets [[$inst findITerm Y] getNet]
  } elseif {[string match AO222* $master] && [string match u_hclk_mux* [$inst getName]]} {
    lappend clock_nets [[$inst findITerm Y] getNet]
  }
}
set clock_net_names [join [lmap net $clock_nets {$net getName}] " "]

# Clock pins on the trees' nets, to find any that the builder drops
set tree_sinks {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tree_sinks [list $iterm $net]
    }
  }
}

# The dummy loads are not used, since the builder finds no physical cell
# for its SLVT dummy inverter (CTS-0118).
clock_tree_synthesis -clk_nets $clock_net_names \
  -buf_list $clock_buffer -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_max_diameter 25 -repair_clock_nets -apply_ndr none \
  -delay_buffer_derate 0 -dont_use_dummy_load

# In run r13 the builder left one gate clone's CLK pin without a net. Such
# a pin goes back on its select's net, and the gate grouping below hangs it
# on a branch buffer like every other gate.
set sinks_restored 0
foreach sink $tree_sinks {
  lassign $sink iterm net
  if {[$iterm getNet] eq "NULL"} {
    odb::dbITerm_connect $iterm $net
    puts "restored clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
    incr sinks_restored
  }
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# The AO222 select is a weak driver. The builder hung its root buffer
# beside the core select and a second root 30 um away on the select too,
# which left the select at 90 ps and 83 ps of slew at SS. The far root is
# moved behind the near one, so that the select drives one pin.
foreach select {u_occ_core.u_clock_select.u_select u_occ_link.u_clock_select.u_select} {
  set inst [$block findInst $select]
  lassign [$inst getLocation] select_x select_y
  set root   NULL
  set others {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {$root eq "NULL" && [string match BUF* [[[$iterm getInst] getMaster] getName]] \
        && abs($x - $select_x) + abs($y - $select_y) < 2 * $dbu} {
      set root [$iterm getInst]
    } else {
      lappend others $iterm
    }
  }
  if {$root ne "NULL"} {
    foreach iterm $others {
      odb::dbITerm_disconnect $iterm
      odb::dbITerm_connect $iterm [[$root findITerm Y] getNet]
    }
  }
}
estimate_parasitics -placement

# The builder's H-tree spans the SRAM field, so branch points that fall on
# a macro are pushed into a bank channel, up to 80 um from the registers
# that they drive (75 ps leaves at FF). A buffer more than 20 um from the
# centre of its loads is moved there, and the longer wire is driven from
# the level above.
set relocated 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [location $iterm] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  lassign [$inst getLocation] x y
  if {abs($centre_x - $x) + abs($centre_y - $y) > 20 * $dbu} {
    $inst setLocation $centre_x $centre_y
    incr relocated
  }
}
estimate_parasitics -placement

# Some tree nets reach registers at the south end of several bank channels,
# up to 100 um apart, and gave 74 ps of clock slew at SS. The registers of
# a net whose loads span more than 40 um are split into groups within
# 20 um, each behind a buffer of its own.
set split_nets 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set registers {}
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [location $iterm]
      if {[[[$iterm getInst] getMaster] isSequential]} {
        lappend registers [list {*}[location $iterm] $iterm]
      }
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= 40 * $dbu} {
    continue
  }
  set clusters {}
  foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry x y iterm
    set joined 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] cx cy members
      if {abs($cx - $x) + abs($cy - $y) < 20 * $dbu} {
        lset clusters $index [list $cx $cy [concat $members [list $iterm]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend clusters [list $x $y [list $iterm]]
    }
  }
  foreach cluster $clusters {
    lassign $cluster x y members
    insert_buffer -buffer_cell $clock_buffer -net [$net getName] \
      -load_pins [lmap iterm $members {pin_name $iterm}] \
      -buffer_name clkbuf_split_[incr split_nets] -location [list [um $x] [um $y]]
  }
}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Core tree
# -----------------------------------------------------------------------------

# Walks a tree down from a net through its buffers, stopping at the branch
# buffers. Returns the tree's nets, the register and SRAM clock pins reached
# without a clock gate, and the clock gates.
set branch_names {}

proc walk_tree {root} {
  set nets      [list $root]
  set registers {}
  set macros    {}
  set gates     {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[lsearch -exact $::branch_names [$inst getName]] >= 0} {
        continue
      } elseif {[string match BUF* [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [$master getName]]} {
        lappend gates $inst
      } elseif {[$master isBlock]} {
        lappend macros $iterm
      } elseif {[$master isSequential]} {
        lappend registers $iterm
      }
    }
  }
  return [list $nets $registers $gates $macros]
}

# Pins that no clock reaches (INF) are left out.
proc mean_arrival {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set value [arrival $iterm]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

set core_root [[[$block findInst u_occ_core.u_clock_select.u_select] findITerm Y] getNet]

# -----------------------------------------------------------------------------
# Branch buffers
# -----------------------------------------------------------------------------

# The builder hangs each clock gate as a leaf of the core tree, so its
# registers arrive a gate later than the ungated ones. Nearby gates are
# grouped, and each group gets a buffer of its own, first fed from the
# nearest leaf.
lassign [walk_tree $core_root] tree_nets registers gates
set leaves [lsort -unique [lmap iterm $registers {$iterm getNet}]]

proc nearest_leaf {x y} {
  set nearest NULL
  set best 1e18
  foreach net $::leaves {
    lassign [location [driver_of $net]] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  return $nearest
}

proc branch_buffer {name loads x y} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $::clock_buffer] clkbuf_$name]
  set net    [odb::dbNet_create $::block clknet_$name]
  $net setSigType CLOCK
  odb::dbITerm_connect [$buffer findITerm A] [nearest_leaf $x $y]
  odb::dbITerm_connect [$buffer findITerm Y] $net
  foreach iterm $loads {
    odb::dbITerm_disconnect $iterm
    odb::dbITerm_connect $iterm $net
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A group is held to 12 gates within 10 um of its first one: in run r09 a
# group measured from its running centre grew to 69 gate clones and 196 fF,
# and its farthest clones saw 87 ps of clock slew at FF.
set group_size   12
set group_radius 10
set groups {}
foreach gate $gates {
  lassign [location [$gate findITerm CLK]] x y
  set joined 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] members sum_x sum_y first_x first_y
    set count [llength $members]
    if {$count < $group_size && abs($first_x - $x) + abs($first_y - $y) < $group_radius * $dbu} {
      lset groups $index [list [concat $members [list $gate]] [expr {$sum_x + $x}] [expr {$sum_y + $y}] \
        $first_x $first_y]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list [list $gate] $x $y $x $y]
  }
}

set branch_buffers {}
set index 0
foreach group $groups {
  lassign $group members sum_x sum_y
  set count [llength $members]
  set loads [lmap gate $members {$gate findITerm CLK}]
  lappend branch_buffers [branch_buffer gates_$index $loads [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  incr index
}

estimate_parasitics -placement

# -----------------------------------------------------------------------------
# SRAM tree
# -----------------------------------------------------------------------------

# The SRAM clock pins lie at the south end of the field, far from every
# register leaf. Pins within 15 um share a buffer beside them, and the
# buffers are joined by halves from west to east in a tree whose inner
# buffers stand at the north edge of the field. Its root is a branch.
set field_uy 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set field_uy [expr {max($field_uy, [[$inst getBBox] yMax])}]
  }
}

set pin_groups {}
foreach entry $sram_pins {
  set iterm [lindex $entry 0]
  set box [$iterm getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set joined 0
  for {set index 0} {$index < [llength $pin_groups]} {incr index} {
    lassign [lindex $pin_groups $index] x0 y0 members
    if {abs($x0 - $x) + abs($y0 - $y) < 15 * $dbu} {
      lset pin_groups $index [list $x0 $y0 [concat $members [list $iterm]]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend pin_groups [list $x $y [list $iterm]]
  }
}

set sram_buffers 0

proc sram_buffer {loads x y} {
  set name sram_[incr ::sram_buffers]
  set buffer [odb::dbInst_create $::block [$::db findMaster $::clock_buffer] clkbuf_$name]
  set net    [odb::dbNet_create $::block clknet_$name]
  $net setSigType CLOCK
  odb::dbITerm_connect [$buffer findITerm Y] $net
  foreach iterm $loads {
    odb::dbITerm_connect $iterm $net
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc sram_tree {groups} {
  if {[llength $groups] == 1} {
    lassign [lindex $groups 0] x y members
    return [list $x [sram_buffer $members $x $y]]
  }
  set half [expr {[llength $groups] / 2}]
  set inputs {}
  set sum_x 0
  foreach part [list [lrange $groups 0 [expr {$half - 1}]] [lrange $groups $half end]] {
    lassign [sram_tree $part] x child
    lappend inputs [$child findITerm A]
    incr sum_x $x
  }
  set x [expr {$sum_x / 2}]
  return [list $x [sram_buffer $inputs $x [expr {$::field_uy + $::dbu}]]]
}

lassign [sram_tree [lsort -integer -index 0 $pin_groups]] x sram_root
odb::dbITerm_connect [$sram_root findITerm A] [nearest_leaf {*}[location [$sram_root findITerm A]]]
lappend branch_buffers $sram_root
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Branches up the tree
# -----------------------------------------------------------------------------

# Each branch buffer is moved to the tree net whose arrival best matches the
# mean ungated register arrival less the branch's own delay. The select's
# own output is left out, since its RTL cell drives the root buffer alone. The wire to the
# net is costed at 0.2 ps/um, and distance at 0.5 ps/um more, so that a
# branch is not hung far away, loading another subtree, for a few ps.
# A net is costed at each of its pins, with that pin's own arrival: in run
# r14 one first-level link net ran from x = 30 um to 230 um, and its pins
# arrived from 173 to 241 ps at SS in this stage's estimate, so that the
# driver's arrival had made the far end of the net look early.
set wire_delay   0.2
set distance_tax 0.5

proc branch_delay {buffer} {
  lassign [walk_tree [[$buffer findITerm Y] getNet]] nets registers gates macros
  lappend registers {*}$macros
  foreach gate $gates {
    lassign [walk_tree [[$gate findITerm GCLK] getNet]] nets gated inner
    lappend registers {*}$gated
  }
  return [expr {[mean_arrival $registers] - [arrival [$buffer findITerm A]]}]
}

proc hang_branches {root buffers tolerance} {
  lassign [walk_tree $root] nets registers gates
  set target [mean_arrival $registers]
  set candidates {}
  foreach net $nets {
    if {$net eq $root} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [list {*}[location $iterm] [arrival $iterm]]
    }
    lappend candidates [list $net $points]
  }
  set moved 0
  foreach buffer $buffers {
    set sink [$buffer findITerm A]
    set want [expr {$target - [branch_delay $buffer]}]
    if {abs([arrival $sink] - $want) < $tolerance} {
      continue
    }
    lassign [location $sink] x y
    set best_cost 1e18
    set best_net  NULL
    foreach candidate $candidates {
      lassign $candidate net points
      foreach point $points {
        lassign $point px py pin_arrival
        if {![string is double -strict $pin_arrival] || abs($pin_arrival) >= 1e6} {
          continue
        }
        set distance [um [expr {abs($px - $x) + abs($py - $y)}]]
        set cost [expr {abs($pin_arrival + $::wire_delay * $distance - $want) + $::distance_tax * $distance}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best_net  $net
        }
      }
    }
    if {$best_net ne [$sink getNet]} {
      odb::dbITerm_disconnect $sink
      odb::dbITerm_connect $sink $best_net
      incr moved
    }
  }
  return $moved
}

set branch_names [lmap buffer $branch_buffers {$buffer getName}]
foreach tolerance {0 10 10} {
  set moved [hang_branches $core_root $branch_buffers $tolerance]
  puts "branches moved: $moved"
  estimate_parasitics -placement
}

# A subtree whose registers all arrive more than 12 ps from their tree's
# mean sits on a long or crowded branch, as where the builder serves a few
# far leaves through one repeater. The highest such subtree is moved up or
# down its tree the same way. Where that leaves it outside, its own
# subtrees are moved instead: in run r14 a link leaf stood midway between
# two register groups 128 um apart, each behind a split buffer of its own,
# and after routing those groups arrived at 261 to 263 ps and 278 to 280 ps
# at SS, against 196 to 248 ps for the rest of the link tree.
proc subtree_registers {buffer} {
  return [lindex [walk_tree [[$buffer findITerm Y] getNet]] 1]
}

proc outlier_subtrees {net target} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set registers [subtree_registers $inst]
    if {[llength $registers] == 0} {
      continue
    }
    set arrivals [lsort -real [lmap register $registers {arrival $register}]]
    set low  [expr {[lindex $arrivals 0] - $target}]
    set high [expr {[lindex $arrivals end] - $target}]
    if {$low > 12 || $high < -12} {
      lappend found $inst
    } else {
      lappend found {*}[outlier_subtrees [[$inst findITerm Y] getNet] $target]
    }
  }
  return $found
}

proc outside {buffer target} {
  set arrivals [lsort -real [lmap register [subtree_registers $buffer] {arrival $register}]]
  if {[llength $arrivals] == 0} {
    return 0
  }
  return [expr {[lindex $arrivals 0] - $target > 12 || [lindex $arrivals end] - $target < -12}]
}

set subtrees_moved 0
foreach select {u_occ_core.u_clock_select.u_select u_occ_link.u_clock_select.u_select u_hclk_mux.u_select} {
  set root [[[$block findInst $select] findITerm Y] getNet]
  set target [mean_arrival [lindex [walk_tree $root] 1]]
  set outliers [outlier_subtrees $root $target]
  for {set depth 0} {$depth < 3 && [llength $outliers] > 0} {incr depth} {
    lappend branch_names {*}[lmap buffer $outliers {$buffer getName}]
    incr subtrees_moved [hang_branches $root $outliers 0]
    estimate_parasitics -placement
    set inner {}
    foreach buffer $outliers {
      if {[outside $buffer $target]} {
        lappend inner {*}[outlier_subtrees [[$buffer findITerm Y] getNet] $target]
      }
    }
    set outliers $inner
  }
}

# Buffers left without a load after the moves
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] && [llength [[[$inst findITerm Y] getNet] getITerms]] == 1} {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Tree alignment for shift
# -----------------------------------------------------------------------------

# In shift every register runs on scan_clk through its own tree, and the
# trees must meet within the skew budget. The link and hclk trees are
# shorter than the core tree, and the hclk select lies far from the
# scan_clk pin. The link and hclk selects' scan_clk legs get buffers of
# their own, the hclk one beside the pin to drive the long wire, and delay
# buffers on those legs bring the two trees' shift arrival to the core
# tree's. Func and capture keep their own legs as they are. A tree's shift
# arrival is its scan_clk arrival at the select plus its mean register
# arrival behind the select in func, the select's legs taken as equal.
proc shift_arrival {select} {
  set inst [$::block findInst $select]
  set root [[$inst findITerm Y] getNet]
  set tree [expr {[mean_arrival [lindex [walk_tree $root] 1]] - [arrival [$inst findITerm A1]]}]
  return [expr {[arrival [$inst findITerm B1]] + $tree}]
}

set selects {u_occ_core.u_clock_select.u_select u_occ_link.u_clock_select.u_select u_hclk_mux.u_select}

# The functional SDC cuts the selects' scan legs, whose arrivals are read
# here.
foreach select $selects {
  unset_disable_timing [get_pins $select/B1]
}

set scan_buffer [[lindex [[[$block findBTerm scan_clk] getNet] getITerms] 0] getInst]
set scan_net    [[[$scan_buffer findITerm Y] getNet] getName]
insert_buffer -buffer_cell $clock_buffer -net $scan_net -load_pins [list [lindex $selects 1]/B1] \
  -buffer_name clkbuf_scan_link \
  -location [lmap value [[$block findInst [lindex $selects 1]] getLocation] {um $value}]
insert_buffer -buffer_cell $clock_buffer -net $scan_net -load_pins [list [lindex $selects 2]/B1] \
  -buffer_name clkbuf_scan_hclk -location [lmap value [$scan_buffer getLocation] {um $value}]
estimate_parasitics -placement

set core_arrival [shift_arrival [lindex $selects 0]]
set delay_buffers 0
foreach select [lrange $selects 1 end] {
  set inst [$block findInst $select]
  while {[shift_arrival $select] < $core_arrival - 10} {
    insert_buffer -buffer_cell $clock_buffer -net [[[$inst findITerm B1] getNet] getName] \
      -buffer_name clkbuf_align_[incr delay_buffers] -location [lmap value [$inst getLocation] {um $value}]
    estimate_parasitics -placement
  }
  puts [format "%s shift arrival %.1f ps, core tree %.1f ps" $select [shift_arrival $select] $core_arrival]
}

# Each select latch opens on its own select's scan_clk leg. The delay
# buffers hold the link leg about 80 ps behind the latch's clock, so a
# scan_en rise while scan_clk was high raised the select while the leg was
# still high, and the netlist check saw an extra link edge.
foreach occ {u_occ_core u_occ_link} {
  set latch_clock [[$block findInst $occ.ctrl_scan_en_latch] findITerm CLK]
  set leg [[[$block findInst $occ.u_clock_select.u_select] findITerm B1] getNet]
  $latch_clock disconnect
  $latch_clock connect $leg
}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Leaf slew
# -----------------------------------------------------------------------------

# A few leaves in the bank channels drive long wires, and their registers
# saw 61 ps of clock slew at TT against a limit of 60. A leaf whose
# register slew exceeds 52 ps at SS, about 48 ps at TT, is upsized. The
# clock port buffers count as leaves too, since they drive the clock
# controllers' own flops directly.
set upsized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^clkbuf_|_port_buffer\d*$} [$inst getName]] || $master ni [list $clock_buffer $clock_root_buffer]} {
    continue
  }
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set worst [expr {max($worst, [get_property [get_pins [pin_name $iterm]] slew_max])}]
    }
  }
  if {$worst > 52.0} {
    set bigger [expr {$master eq $clock_buffer ? $clock_root_buffer : "BUFx24_ASAP7_75t_SL"}]
    $inst swapMaster [$db findMaster $bigger]
    incr upsized
  }
}
estimate_parasitics -placement

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set branch_names {}
set report [open $report_dir/6_1_cts.rpt w]
puts $report [format "%-28s %8d" clock_cells_added [expr {[llength [$block getInsts]] - $cells_before}]]
puts $report [format "%-28s %8d" buffers_moved_to_loads $relocated]
puts $report [format "%-28s %8d" split_buffers $split_nets]
puts $report [format "%-28s %8d" gates_cloned $gates_cloned]
puts $report [format "%-28s %8d" gate_clones_added $gate_clones]
puts $report [format "%-28s %8d" gate_groups [llength $groups]]
puts $report [format "%-28s %8d" subtrees_moved $subtrees_moved]
puts $report [format "%-28s %8d" sram_tree_buffers $sram_buffers]
puts $report [format "%-28s %8d" alignment_buffers $delay_buffers]
puts $report [format "%-28s %8d" leaves_upsized $upsized]
puts $report [format "%-28s %8d" clock_pins_restored $sinks_restored]
foreach {domain select} {core_clk u_occ_core.u_clock_select.u_select link_clk u_occ_link.u_clock_select.u_select hclk u_hclk_mux.u_select} {
  lassign [walk_tree [[[$block findInst $select] findITerm Y] getNet]] nets registers gates macros
  foreach gate $gates {
    lappend registers {*}[lindex [walk_tree [[$gate findITerm GCLK] getNet]] 1]
  }
  lappend registers {*}$macros
  set arrivals [lsort -real [lmap iterm $registers {arrival $iterm}]]
  puts $report [format "%-28s %8.1f to %.1f ps late, %d sinks" latency_slow_$domain \
    [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
}
puts $report [format "%-28s %8d s" runtime [expr {[clock seconds] - $start}]]
close $report

# Every register, gate and SRAM clock pin must be on a net
set unclocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    continue
  }
  foreach pin {CLK clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      lappend unclocked [$inst getName]/$pin
    }
  }
}
if {[llength $unclocked] != 0} {
  puts "Error: [llength $unclocked] clock pins without a net: [lrange $unclocked 0 9]"
  exit 1
}

write_db $flow_dir/6_1_cts.odb
