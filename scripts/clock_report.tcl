# ============================================================================
# clock_report.tcl   Skew and insertion delay per clock, mode and corner
# ============================================================================

# Run once per mode and corner (MODE, CORNER = slow or fast, CLOCK_DB, and
# SPEF where the design is routed), with one corner loaded so that the
# corners' latencies never mix. Insertion is counted from the arrival at the
# block's clock pin, after the port's driving cell, to each register or macro clock pin, clock controller included, and
# skew is the spread of those arrivals within one clock. The controllers'
# own control flops and done flags run on the raw clock ahead of the select
# by design and are left out. Exits 1 when a limit is missed or nothing was measured.
source flow/settings.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)

read_db $::env(CLOCK_DB)
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}
source $rc_script
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set skew_limit      80.0
set insertion_limit 350.0

# Rising-edge arrivals by clock. A clock pin that a clock reaches without a
# rising arrival is a miss, not a skipped pin.
set no_rise {}
foreach pin [get_pins -hierarchical -filter "direction == input" *] {
  set name [get_full_name $pin]
  if {![regexp {/(CLK|clk)$} $name] || [regexp {^(u_occ_|occ_[a-z]+_done)} $name]} {
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![regexp {^(DFF|SDF|DLL|DHL|fakeram)} $cell]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend no_rise $name
      continue
    }
    set source [lindex [get_property $clock sources] 0]
    set arrival [expr {$arrival - [get_property $source arrival_max_rise]}]
    lappend arrivals([get_full_name $clock]) [list $arrival $name]
  }
}

set misses 0
if {[llength $no_rise] > 0} {
  puts "FAIL $mode $corner: [llength $no_rise] clock pins without a rising arrival, first [lindex $no_rise 0]"
  incr misses
}
if {[array size arrivals] == 0} {
  puts "FAIL $mode $corner: no clock pin was measured"
  exit 1
}
foreach clock [lsort [array names arrivals]] {
  set values [lsort -real -index 0 $arrivals($clock)]
  set first  [lindex $values 0 0]
  set last   [lindex $values end 0]
  set skew   [expr {$last - $first}]
  set verdict pass
  if {$skew > $skew_limit || $last > $insertion_limit} {
    set verdict FAIL
    incr misses
  }
  puts [format "%-4s %-8s %-5s %-9s sinks %5d  insertion %6.1f ps  skew %6.1f ps" \
    $verdict $mode $corner $clock [llength $values] $last $skew]
  puts [format "     earliest %s, latest %s" [lindex $values 0 1] [lindex $values end 1]]
}
exit [expr {$misses > 0}]
