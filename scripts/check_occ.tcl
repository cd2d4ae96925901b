# =============================================================================
# check_occ.tcl   Clock controller pulses, netlist simulation
# =============================================================================

source [file join [file dirname [info script]] netlist_sim.tcl]

set netlist [setting CHECK_NETLIST]
set bench   [setting OCC_BENCH]
need_file $netlist
puts "check_occ: $netlist"

# Extra defines, such as a shortened capture window for the bad-input run
set defines [optional_setting OCC_DEFINES]

set sources [concat [list $bench $netlist] [setting NETLIST_MODELS]]
set lines [simulate check_occ check_occ_tb $sources $defines]

# ----------------------------------------------------------------------------
# Capture windows
# ----------------------------------------------------------------------------

# Every capture line must give the time that scan_en was held low. A bench
# that does not report it may still hold scan_en low far longer than the
# interface's minimum, so its pass would prove nothing about that minimum.
set windows {}
set unreported 0
foreach line $lines {
  if {![regexp {^(PASS|FAIL) capture } $line]} {
    continue
  }
  if {[regexp {, low +([0-9.]+) ns:} $line -> low]} {
    lappend windows $low
  } else {
    incr unreported
  }
}

set outside 0
if {[llength $windows] == 0 || $unreported > 0} {
  puts "FAIL capture windows: $unreported capture lines without the time that scan_en was low,\
        [llength $windows] with it"
  incr outside
} else {
  set windows [lsort -real -unique $windows]
  puts "PASS capture windows: scan_en low for [join $windows {, }] ns"
}

exit [judge check_occ $lines $outside]
