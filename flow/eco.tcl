# =============================================================================
# eco.tcl   Timing ECO of one mode on the routed database
# =============================================================================

source flow/settings.tcl

set start     [clock seconds]
set mode      $::env(MODE)
set eco_step  [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]
set source_db $::env(SOURCE_DB)
set target_db $::env(TARGET_DB)

read_db $flow_dir/$source_db

define_corners {*}$corners
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# The parasitics are read ahead of the SDC too, so that the port budgets
# take their reference registers from the routed clock arrivals.
proc read_parasitics {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

read_parasitics $flow_dir/[file rootname $source_db].spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

read_parasitics $flow_dir/[file rootname $source_db].spef
source $rc_script
set_wire_rc -clock -layer M5

set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $min_clock_route_layer-$max_route_layer

set block [ord::get_db_block]

proc worst {corner side} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
}

proc figures {} {
  set values {}
  foreach corner $::corners {
    dict set values setup_$corner [worst $corner max]
    dict set values hold_$corner  [worst $corner min]
  }
  dict set values max_slew_violations [sta::max_slew_violation_count]
  dict set values max_cap_violations  [sta::max_capacitance_violation_count]
  return $values
}

set before [figures]

# -----------------------------------------------------------------------------
# Netlist before repair
# -----------------------------------------------------------------------------

set db  [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc pin_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set old_masters [dict create]
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}

set old_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set old_nets [$net getName] [connections $net]
  }
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The incremental global router starts ahead of the first edit. It takes
# the netlist at its start as routed, and gives new guides only to a net
# that an edit touches after the start: a new net, or one with a pin that
# has since moved to another GCell. Every cell that a session adds, moves
# or swaps is therefore changed after the start.
global_route -start_incremental

# The clock controllers' own flops hang on the port buffers' 80 um wire
# from the north edge, and in run r09 two of them saw 60.4 ps of clock slew
# at TT against 60. In the first session they are moved behind a buffer of
# their own beside them; the select and the capture gate stay on the wire,
# so the trees keep their insertion.
set occ_buffers 0
if {$mode eq "func" && $eco_step eq "repair"} {
  foreach port {core_clk link_clk} {
    set net   [lindex [[[$block findBTerm $port] getNet] getITerms] 0]
    set net   [[[$net getInst] findITerm Y] getNet]
    set flops {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend flops "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {[llength $flops] == 0} {
      continue
    }
    set location [list [expr {$sum_x / [llength $flops] / double($dbu)}] [expr {$sum_y / [llength $flops] / double($dbu)}]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $flops -buffer_name ${port}_occ_flops \
      -location $location
    incr occ_buffers
  }
}

# Slew at the far end of a long net is repaired here, on the routed and
# extracted block, since the flow's repair_design judged it on estimated
# wires: in run r24 three pins of two nets of 100 and 123 um that a BUFx3
# drove saw up to 327 ps at SS against the 320 ps limit. Every net with a
# pin within the margin of the limit gets a stronger driver. A buffer is
# swapped to BUFx12f of its Vt, and any other driver gets a BUFx12f behind
# it, beside it.
set slew_limit   320
set slew_margin  20
set slew_drivers {}
if {$mode eq "func" && $eco_step eq "repair"} {
  set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]
  set slew_pins [sta::max_slew_violation_count]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set_max_transition $slew_limit [current_design]
  set slew_nets [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set slash [string last / $name]
      set inst  [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "slew report names an unknown pin $name"
      }
      set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
      dict set slew_nets [$net getName] $net
      incr slew_pins -1
    } elseif {[regexp {VIOLATED} $line]} {
      error "unparsed slew report line: $line"
    }
  }
  if {$slew_pins != 0} {
    error "the slew report and the violation count differ by $slew_pins pins"
  }
  dict for {name net} $slew_nets {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "no driver on net $name, whose loads miss the slew margin"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    regexp {_ASAP7_75t_(\S+)$} $master -> vt
    if {[string match BUFx* $master]} {
      if {$master ne "BUFx12f_ASAP7_75t_$vt"} {
        $inst swapMaster [$db findMaster BUFx12f_ASAP7_75t_$vt]
        lappend slew_drivers "[$inst getName] $master"
      }
    } else {
      set location [lmap value [$inst getLocation] {expr {$value / double($dbu)}}]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$vt -load_pins $loads \
        -buffer_name eco_slew_[llength $slew_drivers] -location $location
      lappend slew_drivers "[$inst getName] $master"
    }
  }
  puts "slew drivers strengthened: $slew_drivers"
}

# In shift the core, link and hclk trees all run on scan_clk and must meet
# within one skew budget. cts.tcl brings the link and hclk trees to the
# core tree's mean register arrival with delay buffers on their scan_clk
# legs, but the trees' spreads are not alike: on run r10e the core tree's
# sinks arrived from 261.5 to 335.7 ps at SS (the SRAM clock pins
# earliest), the link tree's from 293.3 to 352.6 ps (the transmit
# registers latest), so together they spread over 91.2 ps. Here, on the
# routed and extracted tree, each leg's delay buffers are taken off, or
# more put on, so that the leg's tree lands where the spread of all three
# trees is least. Only the scan_clk legs change, which no other mode times.
set leg_changes {}
proc tree_sinks {select} {
  set nets [list [[[$::block findInst $select] findITerm Y] getNet]]
  set sinks {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [$master getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {([$master isBlock] || [$master isSequential]) && ![string match u_occ_* [$inst getName]]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc tree_range {select} {
  set arrivals {}
  foreach name [tree_sinks $select] {
    set value [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "no rising scan_clk arrival at $name"
    }
    lappend arrivals $value
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
}

proc spread {ranges} {
  set low  [tcl::mathfunc::min {*}[lmap range $ranges {lindex $range 0}]]
  set high [tcl::mathfunc::max {*}[lmap range $ranges {lindex $range 1}]]
  return [list [expr {$high - $low}] $high]
}

# The delay buffers that drive a select's scan_clk leg, nearest the select
# first.
proc leg_buffers {select} {
  set buffers {}
  set net [[[$::block findInst $select] findITerm B1] getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match clkbuf_align_* [$driver getName]]} {
      break
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  return $buffers
}

proc pin_rise {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

set tree_selects {core u_occ_core.u_clock_select.u_select link u_occ_link.u_clock_select.u_select \
  hclk u_hclk_mux.u_select}
proc tree_ranges {} {
  set ranges [dict create]
  foreach {tree select} $::tree_selects {
    dict set ranges $tree [tree_range $select]
  }
  return $ranges
}

# The clock step runs ahead of the func session. The tree builder's
# relocation of buffers can carry the core tree's root buffer away from
# the AO222 select, which then drives the long wire: in run r25 the root
# sat 45 um from the select, which added about 25 ps to every core_clk
# sink and took insertion to 366.7 ps at SS against 350. The root is
# moved back beside the select. An SRAM whose clock arrives more than
# 10 ps ahead of the earliest register of its tree gets a clock buffer at
# its pin, since it alone sets the skew: bank 0 arrived 15.6 ps ahead in
# run r25, and the skew was 83.0 ps against 80.
set moved_cells  [dict create]
set roots_moved  0
set sram_buffers 0
set sram_lead    10.0
if {$eco_step eq "clock"} {
  set select    [$block findInst u_occ_core.u_clock_select.u_select]
  set registers {}
  set srams     {}
  foreach name [tree_sinks [$select getName]] {
    set value [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "no rising core_clk arrival at $name"
    }
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {[[$inst getMaster] isBlock]} {
      lappend srams [list $name $value $inst]
    } else {
      lappend registers $value
    }
  }
  set earliest [tcl::mathfunc::min {*}$registers]
  foreach sram $srams {
    lassign $sram name value inst
    if {$value < $earliest - $sram_lead} {
      lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
      if {!$found} {
        error "no pin shape for $name"
      }
      set location [list [expr {$pin_x / double($dbu) - 2.0}] [expr {$pin_y / double($dbu)}]]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $name] \
        -buffer_name eco_sram_clock_[incr sram_buffers] -location $location
      puts [format "%s arrives %.1f ps ahead of the earliest register: clock buffer added" \
        $name [expr {$earliest - [lindex $sram 1]}]]
    }
  }

  set loads {}
  foreach iterm [[[$select findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  lassign [$select getLocation] select_x select_y
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    set root [lindex $loads 0]
    lassign [$root getLocation] root_x root_y
    if {abs($root_x - $select_x) + abs($root_y - $select_y) > 5 * $dbu} {
      puts [format "core root %s moved from %.1f %.1f to the select" [$root getName] \
        [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
      $root setLocation $select_x $select_y
      dict set moved_cells [$root getName] 1
      incr roots_moved
    }
  }
}

if {$mode eq "shift"} {
  set ranges [tree_ranges]
  set leg_before [spread [dict values $ranges]]
  foreach {tree select} [lrange $tree_selects 2 end] {
    set buffers [leg_buffers $select]
    if {[llength $buffers] == 0} {
      error "no delay buffer found on the scan_clk leg of $select"
    }
    set delays [lmap buffer $buffers {expr {[pin_rise $buffer Y] - [pin_rise $buffer A]}}]
    set step [expr {[tcl::mathfunc::max {*}$delays]}]
    set others [dict values [dict remove $ranges $tree]]
    lassign [dict get $ranges $tree] low high count
    # Whole buffers, from all of the leg's buffers taken off to three more.
    set best_shift 0
    set best_delay 0.0
    set best [spread [concat $others [list [list $low $high]]]]
    set total 0.0
    for {set taken 1} {$taken <= [llength $buffers]} {incr taken} {
      set total [expr {$total + [lindex $delays [expr {$taken - 1}]]}]
      set try [spread [concat $others [list [list [expr {$low - $total}] [expr {$high - $total}]]]]]
      if {[lindex $try 0] < [lindex $best 0] - 1.0} {
        set best $try
        set best_shift -$taken
        set best_delay -$total
      }
    }
    for {set added 1} {$added <= 3} {incr added} {
      set total [expr {$added * $step}]
      set try [spread [concat $others [list [list [expr {$low + $total}] [expr {$high + $total}]]]]]
      if {[lindex $try 0] < [lindex $best 0] - 1.0} {
        set best $try
        set best_shift $added
        set best_delay $total
      }
    }
    if {$best_shift < 0} {
      foreach buffer [lrange $buffers 0 [expr {-$best_shift - 1}]] {
        set in_net  [[$buffer findITerm A] getNet]
        set out_net [[$buffer findITerm Y] getNet]
        foreach iterm [$out_net getITerms] {
          if {[$iterm getInst] ne $buffer} {
            odb::dbITerm_disconnect $iterm
            odb::dbITerm_connect $iterm $in_net
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out_net
      }
    } elseif {$best_shift > 0} {
      set location [lmap value [[$block findInst $select] getLocation] {expr {$value / double($dbu)}}]
      for {set added 1} {$added <= $best_shift} {incr added} {
        insert_buffer -buffer_cell [[[lindex $buffers 0] getMaster] getName] \
          -net [[[$block findInst $select] findITerm B1] getNet] -buffer_name clkbuf_align_eco_$added \
          -location $location
      }
    }
    # Until the leg is routed and extracted, its tree is taken to move by the
    # buffers' delay.
    dict set ranges $tree [list [expr {$low + $best_delay}] [expr {$high + $best_delay}] $count]
    lappend leg_changes $tree $best_shift
    puts [format "%s scan_clk leg: %+d delay buffers, %+.1f ps; trees %s" $tree $best_shift $best_delay $ranges]
  }
}

# Nets whose pins span more than 50 um keep their routing. In r05 one hold
# buffer on the cmd_valid port net (about 100 um) had the net rerouted, and
# its far loads then arrived 16 ps earlier at FF, more than any margin. The
# repair works on the short nets instead.
set long_net 50
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin] > $long_net * $dbu} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# Both corners are loaded, so each port budget takes one reference register
# for the two. On r05 that read hold 1 to 2 ps worse than sign-off's
# one-corner sessions and setup the same. The margins cover that and the
# global route estimate of the changed nets until they are routed. In r18
# the shift repair met its 5 ps at the estimate and extraction took 2.2 ps
# of it (scan_in[10] to its chain head), so shift, with 10 ns of setup to
# spare, repairs to 10 ps.
set setup_margin [dict get {func 5 shift 0 capture 5} $mode]
set hold_margin  [dict get {func 5 shift 10 capture 5} $mode]

# Shift runs at 100 MHz and has no setup to repair. The setup repair only
# resizes and swaps Vt: its moves that take a load off a net (buffering,
# buffer removal, pin swaps, cloning) ignore that the net is held, and odb
# then refuses the change and stops the session (ODB-0372 in run r24).
# The clock step repairs nothing.
if {$eco_step eq "repair" && $mode ne "shift"} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
    -skip_buffer_removal -skip_buffering -skip_pin_swap -skip_gate_cloning
}
if {$eco_step eq "repair"} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
}

foreach net $held_nets {
  $net setDoNotTouch 0
}

# Endpoints still short of hold sit mostly behind the held nets, where the
# repair above cannot buffer (RSZ-0064 in run r09: -0.6 ps at FF on an
# in-flight scan input). Each gets a hold buffer right at its pin, and its
# net is rerouted with the others below.
set mended 0
for {set round 0} {$eco_step eq "repair" && $round < 3} {incr round} {
  set short [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 1.0] {
    set pin [get_property $path endpoint]
    dict set short [get_full_name $pin] $pin
  }
  if {[dict size $short] == 0} {
    break
  }
  dict for {name pin} $short {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set location [lmap value [$inst getLocation] {expr {$value / double($dbu)}}]
    insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] -buffer_name eco_hold_[incr mended] \
      -location $location
  }
}
puts "hold endpoints mended at the pin: $mended"

set estimated [figures]

# -----------------------------------------------------------------------------
# Legalisation
# -----------------------------------------------------------------------------

# Only new and resized cells move. Every other placed cell is locked for
# the legaliser and placed again afterwards. A cell swapped to another Vt
# has the same pins, so it stays in place.
set locked        {}
set changed_cells [dict create]
set added         0
set resized       0
set swapped       0
set moved         0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  if {[dict exists $moved_cells $name]} {
    incr moved
    dict set changed_cells $name 1
    continue
  }
  if {![dict exists $old_masters $name]} {
    incr added
    dict set changed_cells $name 1
    continue
  }
  set old_master [dict get $old_masters $name]
  if {$old_master ne [$master getName]} {
    if {[pin_shapes [$db findMaster $old_master]] ne [pin_shapes $master]} {
      incr resized
      dict set changed_cells $name 1
      continue
    }
    incr swapped
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set removed 0
foreach name [dict keys $old_masters] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

if {$added + $resized + $moved > 0} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------

# A net is rerouted when it is new, its pins changed, one of its cells is
# new or resized, or it has lost its wire: the repair's parasitics updates
# can go through the incremental global router, which takes the wire off
# each net that it marks, the nets of a cell swapped to another Vt among
# them.
set rerouted [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [connections $net]}]
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    set changed 1
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed} {
    dict set rerouted $name $net
  }
}

dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set violations "not routed"
if {[dict size $rerouted] > 0} {
  global_route -end_incremental -resistance_aware \
    -congestion_report_file $report_dir/[file rootname $target_db]_congestion.rpt

  # On a routed block the router can stop with DRT-1231, a pin without an
  # access point, on a net that was not touched. That net's wire is
  # destroyed too and the route run again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $report_dir/[file rootname $target_db]_drc.rpt \
        -droute_end_iter 64 -or_seed 1 -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![string match *DRT-1231* $message$log] || $pins eq "" || $attempt == 3} {
      error $message
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set net   [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      puts "DRT-1231 at $pin: rerouting [$net getName]"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set rerouted [$net getName] $net
    }
  }
  set violations [drt::detailed_route_num_drvs]
}

write_db $flow_dir/$target_db

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# As in eco_extract.tcl, after the database is written, since extraction
# drops the router's patches.
set target_spef $flow_dir/[file rootname $target_db].spef
if {[dict size $rerouted] > 0} {
  set_via_resistance

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $target_spef
  read_parasitics $target_spef
} else {
  file copy -force $flow_dir/[file rootname $source_db].spef $target_spef
}

set after [figures]
if {$mode eq "shift"} {
  set leg_after [spread [dict values [tree_ranges]]]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report [open $report_dir/$::env(REPORT) w]
puts $report [format "%-24s %s" mode $mode]
puts $report [format "%-24s %d" hold_buffers_at_pins $mended]
puts $report [format "%-24s %d" occ_clock_buffers $occ_buffers]
puts $report [format "%-24s %d" slew_drivers [llength $slew_drivers]]
puts $report [format "%-24s %d" core_roots_moved $roots_moved]
puts $report [format "%-24s %d" sram_clock_buffers $sram_buffers]
if {$mode eq "shift"} {
  foreach {tree change} $leg_changes {
    puts $report [format "%-24s %+d" scan_leg_buffers_$tree $change]
  }
  puts $report [format "%-24s %10.1f ps before, %.1f ps after (SS, insertion %.1f to %.1f ps)" shift_tree_spread \
    [lindex $leg_before 0] [lindex $leg_after 0] [lindex $leg_before 1] [lindex $leg_after 1]]
  dict for {tree range} [tree_ranges] {
    puts $report [format "%-24s %10.1f to %.1f ps, %d sinks" shift_arrival_$tree {*}$range]
  }
}
foreach key [dict keys $before] {
  if {[string match *violations $key]} {
    puts $report [format "%-24s %10d before, %d after" $key [dict get $before $key] [dict get $after $key]]
  } else {
    puts $report [format "%-24s %10.1f ps before, %.1f ps estimated, %.1f ps after" ${key}_wns \
      [dict get $before $key] [dict get $estimated $key] [dict get $after $key]]
  }
}
puts $report [format "%-24s %10d" cells_added $added]
puts $report [format "%-24s %10d" cells_resized $resized]
puts $report [format "%-24s %10d" cells_vt_swapped $swapped]
puts $report [format "%-24s %10d" cells_removed $removed]
puts $report [format "%-24s %10d" nets_rerouted [dict size $rerouted]]
puts $report [format "%-24s %10s" drc_violations $violations]
puts $report [format "%-24s %10d s" runtime [expr {[clock seconds] - $start}]]
close $report
