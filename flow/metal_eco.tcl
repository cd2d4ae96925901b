# =============================================================================
# metal_eco.tcl   Metal-only change on the routed release database
# =============================================================================

# A change request is a folder with change.patch, the RTL and testbench
# change for patch -p1 on the repository, and edits.txt, the netlist edits
# that the layout takes, one a line and applied in order:
#
#   disconnect INST/PIN
#   connect    INST/PIN NET
#   create_net NET
#
# Names are the database's, and brackets may be written with or without
# their backslashes. A '#' starts a comment. A pin is connected only once it
# is on no net, and no cell may be created, removed, resized or moved.

source flow/settings.tcl
source flow/gds.tcl

set start   [clock seconds]
set base_db $::env(ECO_BASE_DB)
set fault   [expr {[info exists ::env(ECO_FAULT)] ? $::env(ECO_FAULT) : ""}]

file mkdir $flow_dir/logs $report_dir

read_db $base_db

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Base layers of the release
# -----------------------------------------------------------------------------

proc base_layers {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc check_base_layers {before} {
  set after   [base_layers]
  set changes {}
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      lappend changes "$name removed"
    } elseif {[dict get $after $name] ne $cell} {
      lappend changes "$name was $cell, is [dict get $after $name]"
    }
  }
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      lappend changes "$name added as $cell"
    }
  }
  if {[llength $changes]} {
    foreach change [lrange $changes 0 19] {
      puts "FAIL base layers: $change"
    }
    error "[llength $changes] cells added, removed, resized or moved"
  }
  puts "pass base layers: [dict size $after] cells, each with its master, place and orientation"
}

set release_cells [base_layers]

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

# Layers and capacity as the release was routed with
set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $min_clock_route_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25

# From here the global router notes every net whose pins change, and
# -end_incremental gives new guides to those nets alone.
if {$fault eq ""} {
  global_route -start_incremental
}

proc find_named {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

proc find_pin {text where} {
  set slash [string last / $text]
  set inst  [find_named Inst [string range $text 0 [expr {$slash - 1}]]]
  if {$slash < 1 || $inst eq "NULL"} {
    error "$where: no instance for $text"
  }
  set iterm [$inst findITerm [string range $text [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "$where: no pin for $text"
  }
  return $iterm
}

# odb refuses to rewire a dont_touch cell or net (the spares and their tie
# nets), so the flag is lifted for the one change and set again.
proc rewire {iterm net} {
  set inst    [$iterm getInst]
  set old_net [$iterm getNet]
  set held {}
  foreach object [list $inst $old_net $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$net eq "NULL"} {
    odb::dbITerm_disconnect $iterm
  } else {
    odb::dbITerm_connect $iterm $net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

set edits_file $::env(ECO_EDITS)
set edits_in   [open $edits_file]
set edit_lines [split [read $edits_in] \n]
close $edits_in

set applied {}
set changed [dict create]
set edited_cells [dict create]
set number  0
foreach line $edit_lines {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
  if {[llength $words] == 0} {
    continue
  }
  set where "$edits_file:$number"
  lassign $words command first second
  switch -- "$command [llength $words]" {
    "disconnect 2" {
      set iterm [find_pin $first $where]
      set net   [$iterm getNet]
      if {$net eq "NULL"} {
        error "$where: $first is on no net"
      }
      dict set changed [$net getName] 1
      rewire $iterm NULL
    }
    "connect 3" {
      set iterm [find_pin $first $where]
      set net   [find_named Net $second]
      if {$net eq "NULL"} {
        error "$where: no net $second"
      }
      if {[$iterm getNet] ne "NULL"} {
        error "$where: $first is already on [[$iterm getNet] getName]"
      }
      dict set changed [$net getName] 1
      rewire $iterm $net
    }
    "create_net 2" {
      if {[find_named Net $first] ne "NULL"} {
        error "$where: net $first exists"
      }
      set name [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $first]]
      odb::dbNet_create $block $name
      dict set changed $name 1
    }
    default {
      error "$where: cannot read '$line'"
    }
  }
  lappend applied [join $words " "]
  if {$command ne "create_net"} {
    dict set edited_cells [[$iterm getInst] getName] [$iterm getInst]
  }
}
if {[llength $applied] == 0} {
  error "$edits_file holds no edit"
}

# A net left with no pin would be an undriven wire in the netlist.
set removed_nets {}
foreach name [dict keys $changed] {
  set net [find_named Net $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    dict unset changed $name
    lappend removed_nets $name
  }
}

# Sign-off counts a cell with no pin on any net as removed, so an output
# taken off its net must go onto a net of its own, as the open revision
# tie cells are placed.
dict for {name inst} $edited_cells {
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      set connected 1
    }
  }
  if {!$connected} {
    error "$name is left with no pin on a net"
  }
}

# -----------------------------------------------------------------------------
# Faults for the frozen check
# -----------------------------------------------------------------------------

# The first edited cell is moved by one site, or a buffer is added on its
# place. The database is written before the base-layer check, which must
# then stop the stage.
if {$fault ne ""} {
  set victim NULL
  foreach edit $applied {
    if {[lindex $edit 0] in {connect disconnect}} {
      set victim [[find_pin [lindex $edit 1] $edits_file] getInst]
      break
    }
  }
  if {$victim eq "NULL"} {
    error "no edited cell to take the fault"
  }
  lassign [$victim getLocation] x y
  switch -- $fault {
    moved {
      set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
      $victim setLocation [expr {$x + $site_width}] $y
    }
    added {
      set extra [odb::dbInst_create $block [$db findMaster [lindex $min_buffer 0]] metal_eco_added]
      $extra setLocation $x $y
      $extra setPlacementStatus PLACED
    }
    default {
      error "unknown fault $fault"
    }
  }
  puts "fault $fault at [$victim getName]"
  write_db $flow_dir/final.odb
  check_base_layers $release_cells
  exit
}

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------

set rerouted  [dict keys $changed]
set destroyed {}
foreach name $rerouted {
  set net [find_named Net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend destroyed $name
  }
}

global_route -end_incremental -congestion_report_file $report_dir/metal_eco_congestion.rpt

# On a routed block the router can stop with DRT-1231, a pin without an
# access point, on a net that no edit touched. That net's wire is destroyed
# too and the route run again.
set retried {}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $report_dir/metal_eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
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
    set net [[find_pin $pin DRT-1231] getNet]
    puts "DRT-1231 at $pin: rerouting [$net getName]"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend destroyed [$net getName]
    }
    lappend rerouted [$net getName]
    lappend retried [$net getName]
  }
}
set violations [drt::detailed_route_num_drvs]

# global_connect passes over dont_touch cells (ODB-0383), which left the
# supply pins of release 1.2's spares and revision tie cells on no net.
# The flag is lifted around it.
proc open_supply_pins {} {
  set count 0
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}

set supply_before [open_supply_pins]
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set supply_after [open_supply_pins]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report [open $report_dir/metal_eco.rpt w]
puts $report [format "%-24s %s" base_database $base_db]
puts $report [format "%-24s %s" edits $edits_file]
foreach edit $applied {
  puts $report [format "%-24s %s" edit_applied $edit]
}
foreach name $removed_nets {
  puts $report [format "%-24s %s" net_removed $name]
}
foreach name $destroyed {
  puts $report [format "%-24s %s" wire_destroyed $name]
}
foreach name $retried {
  puts $report [format "%-24s %s" drt_1231_rerouted $name]
}
puts $report [format "%-24s %10d" edits_applied [llength $applied]]
puts $report [format "%-24s %10d" nets_rerouted [llength $rerouted]]
puts $report [format "%-24s %10d" wires_destroyed [llength $destroyed]]
puts $report [format "%-24s %10d" drc_violations $violations]
puts $report [format "%-24s %10d before, %d after" open_supply_pins $supply_before $supply_after]
puts $report [format "%-24s %10d s" runtime [expr {[clock seconds] - $start}]]
close $report

if {$violations > 0} {
  error "$violations router DRC violations, see $report_dir/metal_eco_drc.rpt"
}
if {$supply_after > 0} {
  error "$supply_after supply pins on no net"
}
check_base_layers $release_cells

# -----------------------------------------------------------------------------
# Database, netlist, parasitics and GDS
# -----------------------------------------------------------------------------

# Fill stays as the release placed it. The outputs are written as finish.tcl
# writes the release's, so the stream and parasitics compare one to one.
write_final_views $flow_dir/logs/metal_eco_gds.log

set report [open $report_dir/metal_eco.rpt a]
puts $report [format "%-24s %10d s" runtime_with_outputs [expr {[clock seconds] - $start}]]
close $report
