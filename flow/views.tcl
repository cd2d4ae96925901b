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

set ::clock_tree_built 1
read_sdc $views_dir/sdc_source/$mode.sdc
source $rc_script
read_spef $flow_dir/final.spef

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# The SDC is written with the port budgets resolved against this layout's
# clock arrivals, so that it reads without the project's scripts.
if {$corner eq "slow"} {
  write_sdc -digits 1 $views_dir/${design_name}_$mode.sdc
}

if {$mode eq "func"} {
  write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $views_dir/${design_name}_$corner.lib
}

if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
}
