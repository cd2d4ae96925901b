# =============================================================================
# gds.tcl   Final database, netlist, parasitics and GDS
# =============================================================================

# finish.tcl and metal_eco.tcl both write their layout here, so that a metal
# revision streams exactly as its release did.

proc fill_masters {} {
  global vt_all fill_cells

  # The placer fills next to each cell with its own threshold voltage, so the
  # list takes every Vt that the design uses, as the platform's does.
  set masters {}
  foreach vt $vt_all {
    foreach cell $fill_cells {
      lappend masters [regsub {_L$} $cell _$vt]
    }
  }
  return $masters
}

proc write_final_views {gds_log} {
  global flow_dir flow_home platform_dir design_name lefs macros tap_cell vt_all

  # ---------------------------------------------------------------------------
  # Database, DEF and netlist
  # ---------------------------------------------------------------------------

  # The database and DEF are written ahead of extraction, which drops the
  # router's patches.
  write_db  $flow_dir/final.odb
  write_def $flow_dir/final.def
  write_verilog -remove_cells [concat [fill_masters] [list $tap_cell]] $flow_dir/final.v

  # ---------------------------------------------------------------------------
  # Parasitics
  # ---------------------------------------------------------------------------

  # ASAP7 has one extraction rule set, used for every corner. The cut
  # layers take their resistance only now, after the database is written.
  set_via_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/final.spef

  # ---------------------------------------------------------------------------
  # GDS
  # ---------------------------------------------------------------------------

  # The platform ships no GDS for any of the three fakeram views, so they
  # stay empty cells, black boxes with their LEF outline only.
  set gds_files {}
  foreach vt $vt_all {
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
  }
  set black_boxes {}
  foreach macro $macros {
    if {[file exists $platform_dir/gds/$macro.gds]} {
      lappend gds_files $platform_dir/gds/$macro.gds
    } else {
      lappend black_boxes $macro
    }
  }
  set ::env(GDS_ALLOW_EMPTY) "^([join $black_boxes |])\$"

  # The LEF paths in the technology file count from the DEF's folder, or the
  # stream loses its vias with only a warning.
  exec python3 $flow_home/util/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt --output $flow_dir/klayout.lyt \
    --lef-files {*}$lefs --reference-dir $flow_dir
  exec klayout -zz -rd design_name=$design_name -rd in_def=$flow_dir/final.def \
    -rd in_files=[join $gds_files] -rd seal_file= -rd layer_map= \
    -rd out_file=$flow_dir/final.gds -rd tech_file=$flow_dir/klayout.lyt \
    -r $flow_home/util/def2stream.py > $gds_log 2>@1

  return $black_boxes
}
