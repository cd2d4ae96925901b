# ============================================================================
# spares_hole.tcl   Bad input: spare clusters removed, one supply open
# ============================================================================

# Every spare cell within 30 um (Manhattan) of the merge pipeline's register
# centroid is removed, so those registers lose their nearest clusters, and
# one revision cell's supply pin is left open.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match u_exchange.u_merge.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
set centre_x [expr {$sum_x / $count / $dbu}]
set centre_y [expr {$sum_y / $count / $dbu}]

set removed 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {abs($x / double($dbu) - $centre_x) + abs($y / double($dbu) - $centre_y) <= 30.0} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "spares_hole: $removed spare cells removed around ($centre_x, $centre_y)"
if {$removed == 0} {
  exit 1
}

# One revision cell also loses its VDD.
set revision [$block findInst {u_regs.u_revision.g_bit\[0\].u_high}]
$revision setDoNotTouch 0
[$revision findITerm VDD] disconnect
puts "spares_hole: [$revision getName]/VDD disconnected"
write_db $::env(TARGET_DB)
