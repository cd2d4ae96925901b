# =============================================================================
# base_layers.tcl   Fingerprint of a database's cells and places
# =============================================================================

# Prints the cell count and a SHA-256 over one sorted line a cell (name,
# master, location and orientation), fill and taps included. With
# BASE_LAYERS naming a recorded fingerprint, exits 1 when they differ.
package require sha256

read_db $::env(LAYERS_DB)
set lines {}
foreach inst [[ord::get_db_block] getInsts] {
  lappend lines "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"
}
set fingerprint [format "cells %d sha256 %s" [llength $lines] [sha2::sha256 -hex [join [lsort $lines] \n]]]
puts "base_layers: $fingerprint"

if {[info exists ::env(BASE_LAYERS)] && $::env(BASE_LAYERS) ne ""} {
  set file [open $::env(BASE_LAYERS)]
  set recorded ""
  while {[gets $file line] >= 0} {
    if {[string match "cells *" $line]} {
      set recorded $line
    }
  }
  close $file
  if {$recorded ne $fingerprint} {
    puts "FAIL base_layers: recorded '$recorded'"
    exit 1
  }
  puts "pass base_layers: equal to $::env(BASE_LAYERS)"
}
