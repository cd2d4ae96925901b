# =============================================================================
# scan_stitch.tcl   Scan chains stitched by placement
# =============================================================================

source flow/settings.tcl

set start [clock seconds]

read_db $flow_dir/5_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

set chain_count  16
set chain_limit  800
set and_master   [$db findMaster AND2x2_ASAP7_75t_L]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set scan_enable  [[$block findBTerm scan_en] getNet]
set si_tie       [$block findNet scan_si_tie]

# Placement held the tie net untouchable until now.
$si_tie setDoNotTouch 0

# -----------------------------------------------------------------------------
# Clock domain of each scan flop
# -----------------------------------------------------------------------------

# A domain is named after the port on the functional leg of the clock select
# that a flop's clock passes. Clock gates and buffers are followed upstream.
set domain_of_net [dict create]

proc clock_domain {net} {
  set name [$net getName]
  if {![dict exists $::domain_of_net $name]} {
    dict set ::domain_of_net $name [trace_clock $net]
  }
  return [dict get $::domain_of_net $name]
}

proc trace_clock {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match AO222* $master]} {
      set bterms [[[$inst findITerm A1] getNet] getBTerms]
      return [[lindex $bterms 0] getName]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock of [$net getName] passes $master [$inst getName]"
    }
  }
  error "clock of [$net getName] is deeper than 8 cells"
}

# Spare flops keep their tied inputs and stay out of the chains.
set domain_flops [dict create]
set unshifted    {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    lappend unshifted $inst
  } else {
    dict lappend domain_flops $domain $inst
  }
}

# -----------------------------------------------------------------------------
# Flops that never shift
# -----------------------------------------------------------------------------

# A scan flop clocked straight from a port never sees scan_clk in shift, so
# it cannot sit in a chain. It goes back to a plain flop of the same drive.
set restored {}
foreach inst $unshifted {
  set name     [$inst getName]
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set plain [string map {SDFH DFFHQN} [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $plain] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      odb::dbITerm_connect [$flop findITerm $pin] $net
    }
  }
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
  lappend restored $name
}

# -----------------------------------------------------------------------------
# Chains per domain
# -----------------------------------------------------------------------------

# Every domain gets one chain, and each further chain goes to the domain
# whose chains are longest, which keeps the longest chain shortest.
set domain_chains [dict create]
dict for {domain flops} $domain_flops {
  dict set domain_chains $domain 1
}
for {set used [dict size $domain_chains]} {$used < $chain_count} {incr used} {
  set worst ""
  set worst_length 0
  dict for {domain flops} $domain_flops {
    set length [expr {double([llength $flops]) / [dict get $domain_chains $domain]}]
    if {$length > $worst_length} {
      set worst $domain
      set worst_length $length
    }
  }
  dict incr domain_chains $worst
}
dict for {domain flops} $domain_flops {
  if {[llength $flops] > $chain_limit * [dict get $domain_chains $domain]} {
    error "$domain has [llength $flops] flops for [dict get $domain_chains $domain] chains"
  }
}

# -----------------------------------------------------------------------------
# Shift order by placement
# -----------------------------------------------------------------------------

# A domain's flops are cut into horizontal bands of equal count, one per
# chain. Each band is walked west to east in columns, up and down in turn,
# so that a chain starts near its scan_in pin on the west edge and ends
# near its scan_out pin on the east edge. The column width is the mean
# spacing of the band's flops.
proc serpentine {flops} {
  set points {}
  set lx 1e9
  set ux -1e9
  set ly 1e9
  set uy -1e9
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend points [list $x $y $inst]
    set lx [expr {min($lx, $x)}]
    set ux [expr {max($ux, $x)}]
    set ly [expr {min($ly, $y)}]
    set uy [expr {max($uy, $y)}]
  }
  set area  [expr {max(1.0, ($ux - $lx) * ($uy - $ly))}]
  set width [expr {max(0.5, sqrt($area / [llength $flops]))}]
  set keyed {}
  foreach point $points {
    lassign $point x y inst
    set column [expr {int(($x - $lx) / $width)}]
    set along  [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

set chains {}
dict for {domain flops} $domain_flops {
  set count [dict get $domain_chains $domain]
  set by_height {}
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend by_height [list $y $x $inst]
  }
  set by_height [lsort -real -index 0 [lsort -real -index 1 $by_height]]
  set total [llength $by_height]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last  [expr {($band + 1) * $total / $count - 1}]
    set members {}
    set sum_y 0.0
    foreach entry [lrange $by_height $first $last] {
      lappend members [lindex $entry 2]
      set sum_y [expr {$sum_y + [lindex $entry 0]}]
    }
    lappend chains [list [expr {$sum_y / [llength $members]}] $domain [serpentine $members]]
  }
}

# A synchronizer's first stage may not end a chain, because scan_out would
# then be a second reader of a metastable node. The nearest other flop is
# moved to the end instead.
proc is_sync_first_stage {inst} {
  return [string match *_sync.stage1* [$inst getName]]
}

set ordered_chains {}
foreach chain [lsort -real -index 0 $chains] {
  lassign $chain mean_y domain flops
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![is_sync_first_stage [lindex $flops $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "a $domain chain holds only synchronizer first stages"
  }
  set tail [lindex $flops $index]
  set flops [concat [lreplace $flops $index $index] [list $tail]]
  lappend ordered_chains [list $domain $flops]
}

# -----------------------------------------------------------------------------
# Scan ports by height
# -----------------------------------------------------------------------------

# Chains are given to the port pairs in the order of their mean height, so
# the lowest chain takes the lowest scan_in and scan_out pins.
proc ports_by_height {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend found [list [$box yMin] [$bterm getName] $bterm]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 2}]
}

set scan_ins  [ports_by_height {scan_in\[*\]}]
set scan_outs [ports_by_height {scan_out\[*\]}]
if {[llength $scan_ins] != $chain_count || [llength $scan_outs] != $chain_count} {
  error "expected $chain_count scan_in and scan_out ports"
}

# -----------------------------------------------------------------------------
# Old scan_out drivers
# -----------------------------------------------------------------------------

# Synthesis drives each scan_out from the shared tie-low net through a
# buffer. The buffers go, and the tie cell too if nothing else reads it.
foreach bterm $scan_outs {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      error "[$bterm getName] is driven by [[$buffer getMaster] getName]"
    }
    set tie_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    if {[llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

set core    [$block getCoreArea]
set core_lx [$core xMin]
set core_ux [$core xMax]
set gates   {}
set latches 0

proc place_near {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

proc flop_output {inst} {
  set qn [$inst findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    odb::dbITerm_connect $qn [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
  }
  return [$qn getNet]
}

proc flop_domain {inst} {
  return [clock_domain [[$inst findITerm CLK] getNet]]
}

foreach chain $ordered_chains in_port $scan_ins out_port $scan_outs {
  lassign $chain domain flops
  set index [string map {scan_in {} [ {} ] {}} [$in_port getName]]

  set gate [odb::dbInst_create $block $and_master scan_in_gate_$index]
  set gated [odb::dbNet_create $block scan_in_gated_$index]
  odb::dbITerm_connect [$gate findITerm A] [$in_port getNet]
  odb::dbITerm_connect [$gate findITerm B] $scan_enable
  odb::dbITerm_connect [$gate findITerm Y] $gated
  set pin_box [[lindex [$in_port getBPins] 0] getBBox]
  place_near $gate [expr {$core_lx + 2 * $dbu}] [$pin_box yMin]
  lappend gates $gate

  set previous NULL
  foreach flop $flops {
    set si [$flop findITerm SI]
    odb::dbITerm_disconnect $si
    if {$previous eq "NULL"} {
      odb::dbITerm_connect $si $gated
    } elseif {[flop_domain $previous] eq [flop_domain $flop]} {
      odb::dbITerm_connect $si [flop_output $previous]
    } else {
      # Lockup latch on the launching domain's clock, open while it is low,
      # so the hop into the other tree gains half a cycle of hold margin.
      set name  scan_lockup_[incr latches]
      set latch [odb::dbInst_create $block $latch_master $name]
      set held  [odb::dbNet_create $block ${name}_q]
      odb::dbITerm_connect [$latch findITerm CLK] [[$previous findITerm CLK] getNet]
      odb::dbITerm_connect [$latch findITerm D] [flop_output $previous]
      odb::dbITerm_connect [$latch findITerm Q] $held
      odb::dbITerm_connect $si $held
      lassign [centre $previous] x y
      place_near $latch [expr {$x * $dbu}] [expr {$y * $dbu}]
    }
    set previous $flop
  }

  set gate [odb::dbInst_create $block $and_master scan_out_gate_$index]
  odb::dbITerm_connect [$gate findITerm A] [flop_output $previous]
  odb::dbITerm_connect [$gate findITerm B] $scan_enable
  odb::dbITerm_connect [$gate findITerm Y] [$out_port getNet]
  set pin_box [[lindex [$out_port getBPins] 0] getBBox]
  place_near $gate [expr {$core_ux - 4 * $dbu}] [$pin_box yMin]
  lappend gates $gate
}

# -----------------------------------------------------------------------------
# Tie removal and legalization
# -----------------------------------------------------------------------------

if {[llength [$si_tie getITerms]] != 1} {
  error "[expr {[llength [$si_tie getITerms]] - 1}] SI pins are still tied low"
}
set tie [[lindex [$si_tie getITerms] 0] getInst]
odb::dbInst_destroy $tie
odb::dbNet_destroy $si_tie

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Every data port meets exactly one buffer, so that the chip sees one known
# load and drive at each port. Synthesis left inputs straight on logic where
# they fan out little, and outputs that the block also reads. The clock ports
# get theirs with the trees.
set port_buffer_master [$db findMaster [lindex $min_buffer 0]]
set clock_ports        {core_clk link_clk hclk scan_clk}

proc is_buffer {iterm} {
  return [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]
}

# The port keeps its net, so that the net and the port share a name in
# every netlist. The cells move to a new net behind the buffer. A bus
# bit's brackets are escaped in the new names, as in the names read from
# the netlist; unescaped, the parasitics of both nets are lost on their
# way through SPEF.
proc buffer_port {bterm} {
  global block port_buffer_master min_buffer
  set net    [$bterm getNet]
  set name   [string map {[ \\[ ] \\]} [$bterm getName]]
  set inside [odb::dbNet_create $block ${name}_core]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inside
  }
  set buffer [odb::dbInst_create $block $port_buffer_master ${name}_port_buffer]
  lassign [lrange $min_buffer 1 2] input output
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm $input] connect $net
    [$buffer findITerm $output] connect $inside
  } else {
    [$buffer findITerm $input] connect $inside
    [$buffer findITerm $output] connect $net
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core    [$block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] && ![is_buffer $iterm]} {
      set bare 1
    }
    if {[$bterm getIoType] eq "OUTPUT" && ([$iterm isInputSignal] || ![is_buffer $iterm])} {
      set bare 1
    }
  }
  if {$bare} {
    buffer_port $bterm
    incr port_buffers
  }
}

# -----------------------------------------------------------------------------
# Scan enable tree and legalization
# -----------------------------------------------------------------------------

# Every mode's SDC holds scan_en constant, which hides its load of 8,500
# SE pins from repair, yet it switches between shift and capture. It is
# buffered here with the case analysis lifted, together with the new scan
# wires from the ports. The same holds for the other test ports and the
# clock select latches, whose nets reach the clock controllers and the
# test bypasses across the block.
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode test_occ_core_en test_occ_link_en}]
unset_case_analysis [get_pins {u_occ_core.ctrl_scan_en_latch/Q u_occ_link.ctrl_scan_en_latch/Q}]
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $min_clock_route_layer-$max_route_layer

# Synthesis shares one tie cell of each kind across the block, which left
# one net of 25 port buffers with 1.4 ns of slew. Each load gets its own.
repair_tie_fanout -separation 0.5 [join [lrange $tie_low 0 1] /]
repair_tie_fanout -separation 0.5 [join [lrange $tie_high 0 1] /]

set cells_before [llength [$block getInsts]]
estimate_parasitics -placement
repair_design
set repair_buffers [expr {[llength [$block getInsts]] - $cells_before}]

global_connect
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set file [open $report_dir/scan_chains.txt w]
puts $file "# chain domain length flops, first after scan_in first"
set number 0
set longest 0
set hop_length 0.0
foreach chain $ordered_chains {
  lassign $chain domain flops
  set domains [lsort -unique [lmap flop $flops {flop_domain $flop}]]
  puts $file "$number [join $domains ,] [llength $flops] [join [lmap flop $flops {$flop getName}]]"
  set longest [expr {max($longest, [llength $flops])}]
  set previous ""
  foreach flop $flops {
    set here [centre $flop]
    if {$previous ne ""} {
      set hop_length [expr {$hop_length + abs([lindex $here 0] - [lindex $previous 0]) \
        + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }
  incr number
}
close $file

set file [open $report_dir/5_2_stitch.rpt w]
puts $file [format "%-28s %8d" chains [llength $ordered_chains]]
puts $file [format "%-28s %8d" longest_chain $longest]
dict for {domain flops} $domain_flops {
  puts $file [format "%-28s %8d flops in %d chains" domain_$domain [llength $flops] [dict get $domain_chains $domain]]
}
puts $file [format "%-28s %8d" lockup_latches $latches]
puts $file [format "%-28s %8d" port_gates [llength $gates]]
puts $file [format "%-28s %8d" scan_enable_buffers $repair_buffers]
puts $file [format "%-28s %8d" port_buffers $port_buffers]
puts $file [format "%-28s %8d" flops_restored_plain [llength $restored]]
foreach name $restored {
  puts $file [format "  %s" $name]
}
puts $file [format "%-28s %8.0f um" flop_to_flop_distance $hop_length]
puts $file [format "%-28s %8d s" runtime [expr {[clock seconds] - $start}]]
close $file

write_db $flow_dir/5_2_stitch.odb
