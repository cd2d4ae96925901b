# =============================================================================
# timing_report.tcl   Timing and clock trees of one mode and corner
# =============================================================================

source flow/settings.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)

read_db $flow_dir/$::env(SOURCE_DB)

# One corner a session, so that no latency of another corner leaks into
# the clock arrivals or the port budgets.
set libs {}
if {$corner eq "typical"} {
  foreach vt $vt_all {
    lappend libs {*}[list \
      $lib_dir/asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib]
  }
  lappend libs {*}$macro_libs
} else {
  set libs [set ${corner}_libs]
}
foreach lib $libs {
  read_liberty $lib
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

source $rc_script
set_wire_rc -clock -layer M5

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Clock arrivals
# -----------------------------------------------------------------------------

# Latency is the mean of the early and late arrival at each register or
# SRAM clock pin, from the block pin. The controllers' own flops sit on the
# raw port clock ahead of the select and are left out of the trees.
proc on_tree {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm clk]
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match AO222* $master]} {
      return 1
    }
    set input [[$driver getInst] findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set latencies [dict create]
set slews     [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![on_tree $inst]} {
    continue
  }
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend latencies [get_name $clock] [expr {($late + $early) / 2}]
  }
  dict lappend slews all [list [get_property $pin slew_max] [get_full_name $pin]]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set file $report_dir/$::env(REPORT)
set report [open $file w]
puts $report [format "%-26s %s" mode $mode]
puts $report [format "%-26s %s" corner $corner]
puts $report [format "%-26s %9.1f ps" setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $report [format "%-26s %9.1f ps" setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $report [format "%-26s %9.1f ps" hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $report [format "%-26s %9.1f ps" hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
foreach clock [lsort [dict keys $latencies]] {
  set values [lsort -real [dict get $latencies $clock]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "%-26s %9.1f ps mean, %.1f to %.1f ps, skew %.1f ps, %d sinks" latency_$clock \
    $mean [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] [llength $values]]
}
if {[dict exists $slews all]} {
  lassign [lindex [lsort -real -decreasing -index 0 [dict get $slews all]] 0] slew pin
  puts $report [format "%-26s %9.1f ps at %s" clock_pin_slew_max $slew $pin]
}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    incr placed
  }
}
puts $report [format "%-26s %9d" placed_cells $placed]
puts $report ""
close $report

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $file
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $file
