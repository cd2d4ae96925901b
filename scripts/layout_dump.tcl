# ============================================================================
# layout_dump.tcl   Box list of a placed database for the picture
# ============================================================================

# Each line is a kind and a box in database units.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out   [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# Cells by kind. Filler and decap cells cover every free site once the
# design is finished, so they are left out.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set name   [$inst getName]
  set box    [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } elseif {[string match u_payload_pipe.stage* $name] || [string match pld_out_*_reg $name]} {
    set kind payload
  } elseif {[string match u_occ_* $name]} {
    set kind occ
  } elseif {[string match spare_* $name]} {
    set kind spare
  } elseif {[regexp {u_mbist|mbist_} $name]} {
    set kind mbist
  } elseif {[regexp {^(place|rebuffer|split|clkbuf|hold)} $name]} {
    set kind buffer
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Blockages, pins and the top supply straps
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        puts $out "m9 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
      }
    }
  }
}
close $out
