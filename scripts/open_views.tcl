# =============================================================================
# open_views.tcl   Read the hand-off LEF and Liberty views once
# =============================================================================

source flow/settings.tcl

set views_dir $::env(VIEWS_DIR)

# Abstract beside the platform's LEFs, as a chip floorplan reads it
foreach lef $lefs {
  read_lef $lef
}
read_lef $views_dir/$design_name.lef

set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL" || ![$master isBlock]} {
  error "$design_name.lef holds no block macro $design_name"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pins 0
foreach mterm [$master getMTerms] {
  incr pins
}
puts [format "lef      %s %.3f x %.3f um, %d pins, site class %s" $design_name \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] $pins [$master getType]]

# Each timing model alone, in a design of the block by itself
foreach corner {slow fast} {
  sta::clear_sta
  read_liberty $views_dir/${design_name}_$corner.lib
  set cell [get_lib_cells ${design_name}_$corner/$design_name]
  if {[llength $cell] != 1} {
    error "${design_name}_$corner.lib holds no cell $design_name"
  }
  set ports [llength [get_lib_pins ${design_name}_$corner/$design_name/*]]
  puts [format "liberty  %s_%s.lib: cell %s, %d pins" $design_name $corner $design_name $ports]
}
