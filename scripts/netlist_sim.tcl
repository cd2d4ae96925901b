# =============================================================================
# netlist_sim.tcl   Icarus runs of netlist testbenches
# =============================================================================

# Settings come from the environment that flow/checks.mk exports.
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CHECK FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

# An optional setting is empty when it is not set.
proc optional_setting {name} {
  if {![info exists ::env($name)]} {
    return ""
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "CHECK FAIL: $path does not exist"
    exit 1
  }
}

# Compiles and runs one testbench and returns its printed lines. A failed
# compile or a run without a verdict line fails the check.
proc simulate {name top sources defines} {
  set work [setting CHECK_WORK]
  file mkdir $work
  set image $work/$name.vvp
  set log   $work/$name.log
  foreach source $sources {
    need_file $source
  }

  file delete -force $image
  set command [list iverilog -g2012 -o $image -s $top {*}$defines {*}$sources]
  if {[catch {exec {*}$command >& $work/$name.compile.log}]} {
    # Icarus prints a "sorry" for the kit's edge-sensitive ifnone paths and
    # still builds, so only a missing image is a failure.
    if {![file exists $image]} {
      puts "CHECK FAIL $name: the testbench did not compile, see $work/$name.compile.log"
      exit 1
    }
  }
  set file [open $work/$name.compile.log]
  set errors [regexp -all -line {error:} [read $file]]
  close $file
  if {$errors} {
    puts "CHECK FAIL $name: $errors compile errors, see $work/$name.compile.log"
    exit 1
  }

  catch {exec vvp -n $image >& $log}
  set file [open $log]
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}

# Prints the check lines and the verdict and returns the exit code: 0 only
# with a passing verdict from the testbench, no failed line and no misses
# found outside the simulation.
proc judge {name lines {outside 0}} {
  set failed  0
  set verdict ""
  foreach line $lines {
    if {[regexp {^(PASS|FAIL) } $line]} {
      puts $line
      if {[string match FAIL* $line]} {
        incr failed
      }
    } elseif {[regexp {^CHECK (PASS|FAIL)} $line -> verdict]} {
      set verdict_line $line
    }
  }
  if {$verdict eq ""} {
    puts "CHECK FAIL $name: the simulation ended without a verdict, see [setting CHECK_WORK]/$name.log"
    return 1
  }
  if {$verdict eq "PASS" && $failed == 0 && $outside == 0} {
    puts $verdict_line
    return 0
  }
  puts "CHECK FAIL $name: [expr {$failed + $outside}] misses"
  return 1
}
