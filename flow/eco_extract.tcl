# =============================================================================
# eco_extract.tcl   Parasitics of the routed database for the ECO
# =============================================================================

source flow/settings.tcl

set source_db $::env(SOURCE_DB)

read_db $flow_dir/$source_db

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# The technology LEF gives the vias no resistance, so the platform's own
# values are set on the cut layers, as sign-off does. No database is written
# here, because extraction drops the router's patches.
set rc_file [open $rc_script]
set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $rc_file]]
close $rc_file
if {![llength $vias]} {
  error "no via resistance found in $rc_script"
}
foreach {line via kohms} $vias {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohms * 1000.0}]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/[file rootname $source_db].spef
