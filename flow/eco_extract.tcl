# =============================================================================
# eco_extract.tcl   Parasitics of the routed database for the ECO
# =============================================================================

source flow/settings.tcl

set source_db $::env(SOURCE_DB)

read_db $flow_dir/$source_db

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# No database is written here, because extraction drops the router's
# patches.
set_via_resistance

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/[file rootname $source_db].spef
