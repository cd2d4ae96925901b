# =============================================================================
# synth.tcl   Yosys synthesis to the ASAP7 slow corner
# =============================================================================

yosys -import
source flow/settings.tcl
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Read cells, macros and RTL
# -----------------------------------------------------------------------------

# Library cells and the fakeram macros are blackboxes. The RTL instantiates
# some cells (clock gates, the clock select, the select latches) directly.
read_liberty -overwrite -setattr liberty_cell -lib {*}$synth_libs {*}$synth_other_libs

set rtl_files [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
set slang_args [list --keep-hierarchy --ignore-assertions --top $design_name]
if {$inflight_entries ne ""} {
  lappend slang_args -G INFLIGHT_ENTRIES=$inflight_entries
}
foreach macro $macros {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$rtl_files

# Flops without reset have no initial value in silicon.
setattr -unset init

hierarchy -check -top $design_name

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

# Every register keeps its RTL encoding, place and name for the comparison
# with the RTL, so the coarse steps of synth run here by hand to give the
# memory pass its options. No FSM recoding: the AHB bus state has no reset
# that would tie a one-hot code to the RTL's. No flop merged into a read
# port: memory_dff moves the slot state and frame address registers past
# their arrays. No widened words: memory_share joins the two ready queue
# heads into one.
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nordff -nowiden
opt_clean

# No full-adder cell map and no ABC pass inside synth: the stock FAx1 and
# HAxp5 map was slow on large ASAP7 blocks, and ABC maps for delay below.
# Carries use Yosys's Kogge-Stone lookahead, since the default ripple
# carry of the 32-bit counters left the core_clk paths short of slack.
synth -top $design_name -noabc -extra-map +/choices/kogge-stone.v -run fine:
opt_clean -purge

# Name each flop after the register that it drives, so that equivalence and
# the SDC's inner pins see the RTL's register names.
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_DLATCH*}

# -----------------------------------------------------------------------------
# Technology mapping
# -----------------------------------------------------------------------------

set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty $synth_flop_lib {*}$dont_use_args
opt -purge

# ABC sizes against a BUFx2 driver and a load of about four BUFx2 inputs.
set constraints $flow_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $min_buffer 0]"
puts $file "set_load 3.898"
close $file

set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
abc -D 1000 {*}$liberty_args {*}$dont_use_args -constr $constraints
setundef -zero
splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------

tee -o $report_dir/synth_check.rpt check -mapped
check -assert -mapped

set stat_libs {}
foreach lib [concat $synth_libs $synth_other_libs] {
  lappend stat_libs -liberty $lib
}
tee -q -o $flow_dir/synth_stat.log stat {*}$stat_libs

# Cell report without the Liberty reader's messages, and the count of logic
# cells without buffers, which the floorplan and size targets use.
set file [open $flow_dir/synth_stat.log]
set lines [split [read $file] "\n"]
close $file
set total   0
set buffers 0
foreach line $lines {
  if {[regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> count]} {
    set total $count
  }
  if {[regexp {^\s+(\d+)\s+\S+\s+BUFx\w+_ASAP7_75t_\w+$} $line -> count]} {
    incr buffers $count
  }
}
set file [open $report_dir/synth_stat.rpt w]
foreach line $lines {
  if {![string match "Found gzip magic*" $line]} {
    puts $file $line
  }
}
puts $file [format "%-16s %8d" cells $total]
puts $file [format "%-16s %8d" buffers $buffers]
puts $file [format "%-16s %8d" logic_cells [expr {$total - $buffers}]]
close $file

write_verilog -noattr -noexpr -nohex -nodec $flow_dir/1_synth.v
