# =============================================================================
# views.tcl   Hand-off timing view, constraints and abstract
# =============================================================================

source flow/settings.tcl

set mode      $::env(MODE)
set corner    $::env(CORNER)
set views_dir $build_dir/views

file mkdir $views_dir/sdc_source

read_db $flow_dir/final.odb

# One corner a session, so that the fast view carries no slow arcs.
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The views are written without the port driver, which would enter every
# arc of the timing model. The chip's own drivers take its place.
foreach sdc [glob constraints/*.sdc] {
  set in [open $sdc]
  set text [read $in]
  close $in
  if {[file tail $sdc] eq "common.sdc"} {
    regsub -line {^set_driving_cell .*$} $text {} text
  }
  set out [open $views_dir/sdc_source/[file tail $sdc] w]
  puts -nonewline $out $text
  close $out
}

# The parasitics are read ahead of the SDC too, so that the port budgets
# take their reference registers from the extracted clock arrivals, as in
# sign-off.
source $rc_script
read_spef $flow_dir/final.spef
set ::clock_tree_built 1
read_sdc $views_dir/sdc_source/$mode.sdc
read_spef $flow_dir/final.spef

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# The SDC is written with the port budgets resolved against this layout's
# clock arrivals, so that it reads without the project's scripts.
# Three digits, since with one the derates of 0.95 and 1.05 were written as
# 0.9 and 1.0.
if {$corner eq "slow"} {
  write_sdc -digits 3 $views_dir/${design_name}_$mode.sdc
}

# The written budgets count from each clock's reference register, whose
# arrival is in neither the SDC nor the timing model. It is written beside
# them for each corner, early and late, so that the chip can place its own
# registers' clock to match.
if {$mode eq "func"} {
  set arrivals [open $views_dir/${design_name}_func_$corner.arrivals w]
  puts $arrivals "# clock reference_pin early_ps late_ps, rising edge from the clock port"
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set pin   $::clock_arrival::chosen($key)
    set port  [lindex [get_property [get_clocks $clock] sources] 0]
    set early [expr {[get_property $pin arrival_min_rise] - [get_property $port arrival_min_rise]}]
    set late  [expr {[get_property $pin arrival_max_rise] - [get_property $port arrival_max_rise]}]
    puts $arrivals [format "%-10s %-48s %8.1f %8.1f" $clock [get_full_name $pin] $early $late]
  }
  close $arrivals
}

if {$mode eq "func"} {
  write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $views_dir/${design_name}_$corner.lib
}

if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
}
