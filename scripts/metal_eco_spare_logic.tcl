# =============================================================================
# metal_eco_spare_logic.tcl   Edits of the spare_logic change request
# =============================================================================

# Writes the edits of tests/cases/eco_requests/spare_logic from release
# 1.2's routed database, from the repository's root:
#
#   SOURCE_DB=build/flow/final.odb TARGET=tests/cases/eco_requests/spare_logic/edits.txt \
#     openroad -no_init -no_splash -exit scripts/metal_eco_spare_logic.tcl
#
# Bit 7 of REVISION becomes the sticky flag cut_seen:
#
#   cut_seen <= rst ? 0 : (cut_seen | ev_cut)
#
# The spare flop holds cut_seen and gives only its inverse on QN, so its D
# is AOI21(QN, ~ev_cut, rst) and a spare inverter drives bit 7 from QN.

source flow/settings.tcl

read_db $::env(SOURCE_DB)
foreach lib $slow_libs {
  read_liberty $lib
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

proc must_find {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    error "no [string tolower $kind] $name in $::env(SOURCE_DB)"
  }
  return $object
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# -----------------------------------------------------------------------------
# Points that the change joins
# -----------------------------------------------------------------------------

set event_flop [must_find Inst ev_cut_reg]
set event_net  [[$event_flop findITerm QN] getNet]
set bit_low    [must_find Inst {u_regs.u_revision.g_bit\[7\].u_low}]
set bit_net    [must_find Net {u_regs.u_revision.g_bit\[7\].low}]
if {[[$bit_low findITerm L] getNet] ne $bit_net} {
  error "bit 7 is not driven by its tie-low cell"
}
set bit_loads {}
foreach iterm [$bit_net getITerms] {
  if {[$iterm getInst] ne $bit_low} {
    lappend bit_loads [center [$iterm getInst]]
  }
}
set stage_pin [[must_find Inst {u_rst_core.stage\[2\]_reg}] findITerm QN]

# -----------------------------------------------------------------------------
# Nets that carry the core reset
# -----------------------------------------------------------------------------

# rst_core is test_mode ? ~core_rst_n : stage[2], and synthesis leaves no
# net of that name. The fanout of the last synchronizer stage is searched
# through buffers freely and through three levels of other gates, and a net
# is taken when its value equals rst_core for every input combination.
set candidates [dict create]
set frontier   [list [list [$stage_pin getNet] 0]]
while {[llength $frontier]} {
  set next {}
  foreach entry $frontier {
    lassign $entry net depth
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} {
        continue
      }
      set gate_depth [expr {[string match BUF* [$master getName]] ? $depth : $depth + 1}]
      if {$gate_depth > 3} {
        continue
      }
      foreach output [$inst getITerms] {
        set out_net [$output getNet]
        if {[$output isOutputSignal] && $out_net ne "NULL" && ![dict exists $candidates [$out_net getName]]} {
          dict set candidates [$out_net getName] "[$inst getName]/[[$output getMTerm] getName]"
          lappend next [list $out_net $gate_depth]
        }
      }
    }
  }
  set frontier $next
}

set stage_name "[[$stage_pin getInst] getName]/QN"
set values [dict create]
foreach {test_mode reset_n stage_qn} {0 0 0  0 0 1  0 1 0  0 1 1  1 0 0  1 0 1  1 1 0  1 1 1} {
  set_case_analysis $test_mode [get_ports test_mode]
  set_case_analysis $reset_n   [get_ports core_rst_n]
  set_case_analysis $stage_qn  [get_pins $stage_name]
  set reset [expr {$test_mode ? !$reset_n : !$stage_qn}]
  dict for {name driver} $candidates {
    dict lappend values $name [expr {[sta::pin_sim_logic_value [get_pins $driver]] eq $reset}]
  }
  if {$test_mode == 0 && $reset} {
    set event_d [sta::pin_sim_logic_value [get_pins [$event_flop getName]/D]]
    if {$event_d ne "0"} {
      error "ev_cut_reg/D reads $event_d in reset, so QN is not ~ev_cut"
    }
  }
}
set reset_nets {}
dict for {name matches} $values {
  if {[lsort -unique $matches] eq "1"} {
    lappend reset_nets [must_find Net $name]
  }
}
if {![llength $reset_nets]} {
  error "no net carries rst_core"
}

# -----------------------------------------------------------------------------
# Spare unit
# -----------------------------------------------------------------------------

# The unit nearest the event flop and bit 7's load, among those whose flop,
# AOI21 and first inverter are unused.
set targets [concat [list [center $event_flop]] $bit_loads]
set best ""
foreach inst [$block getInsts] {
  if {![regexp {^(spare_s\d+_u\d+)_tielo} [$inst getName] -> unit]} {
    continue
  }
  set tie_net [[$inst findITerm L] getNet]
  set unused 1
  foreach cell {flop_0 aoi21_0 inv_0} {
    set spare [$block findInst ${unit}_$cell]
    if {$spare eq "NULL"} {
      set unused 0
      continue
    }
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
        set unused 0
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set unused 0
      }
    }
  }
  if {!$unused} {
    continue
  }
  set cost 0.0
  foreach target $targets {
    set cost [expr {$cost + [distance [center $inst] $target]}]
  }
  if {$best eq "" || $cost < [lindex $best 1]} {
    set best [list $unit $cost [center $inst]]
  }
}
if {$best eq ""} {
  error "no unused spare unit"
}
lassign $best unit cost unit_center

# Reset branch nearest the unit
set reset_net ""
foreach net $reset_nets {
  foreach iterm [$net getITerms] {
    set gap [distance [center [$iterm getInst]] $unit_center]
    if {$reset_net eq "" || $gap < $reset_gap} {
      set reset_net $net
      set reset_gap $gap
    }
  }
}

# Clock leaf of the nearest u_regs register behind a clock buffer
set clock_net ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || ![string match u_regs.* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {![string match BUF* $driver]} {
    continue
  }
  set gap [distance [center $inst] $unit_center]
  if {$clock_net eq "" || $gap < $clock_gap} {
    set clock_net $net
    set clock_gap $gap
    set clock_register [$inst getName]
  }
}
if {$clock_net eq ""} {
  error "no u_regs register on a buffered clock leaf"
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

set flop     ${unit}_flop_0
set gate     ${unit}_aoi21_0
set inverter ${unit}_inv_0
set bit      u_regs.u_revision.g_bit\[7\]

set out [open $::env(TARGET) w]
puts $out "# Generated by scripts/metal_eco_spare_logic.tcl from release 1.2's routed"
puts $out "# database. Bit 7 of REVISION becomes cut_seen, held in $flop."
puts $out [format "# Unit %s lies %.1f um (sum) from ev_cut_reg and bit 7's load, the reset" $unit $cost]
puts $out [format "# branch %.1f um and the clock of %s %.1f um from it." $reset_gap [plain $clock_register] $clock_gap]
puts $out ""
puts $out "# bit 7 off its tie-low cell, which keeps an open net of its own"
puts $out "disconnect [plain $bit].u_low/L"
puts $out "create_net [plain $bit].open"
puts $out "connect [plain $bit].u_low/L [plain $bit].open"
puts $out ""
puts $out "# flop on the core clock, D from the AOI21"
puts $out "disconnect $flop/CLK"
puts $out "connect $flop/CLK [plain [$clock_net getName]]"
puts $out "disconnect $flop/D"
puts $out "create_net u_regs.cut_seen_next"
puts $out "connect $gate/Y u_regs.cut_seen_next"
puts $out "connect $flop/D u_regs.cut_seen_next"
puts $out ""
puts $out "# AOI21 of ~cut_seen, ~ev_cut and rst_core"
puts $out "create_net u_regs.cut_seen_n"
puts $out "connect $flop/QN u_regs.cut_seen_n"
puts $out "disconnect $gate/A1"
puts $out "connect $gate/A1 u_regs.cut_seen_n"
puts $out "disconnect $gate/A2"
puts $out "connect $gate/A2 [plain [$event_net getName]]"
puts $out "disconnect $gate/B"
puts $out "connect $gate/B [plain [$reset_net getName]]"
puts $out ""
puts $out "# cut_seen onto bit 7"
puts $out "disconnect $inverter/A"
puts $out "connect $inverter/A u_regs.cut_seen_n"
puts $out "connect $inverter/Y [plain $bit].low"
close $out

puts "unit $unit, reset net [$reset_net getName] of [llength $reset_nets], clock net [$clock_net getName]"
