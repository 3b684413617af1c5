# CI check of the globally placed block: every endpoint constrained, macros
# legal, every supply pin on its net. A constraint that matches nothing shows
# in this stage's log, which the make file reads.

source flow/setup.tcl

# The fault test points these at a damaged copy.
if {[info exists ::env(CHECK_SDC)]} {
  set func_sdc $::env(CHECK_SDC)
}
set stage 4_global_place
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
load_stage $stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# constraints
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  puts "check_design: check_setup is not clean"
  incr failures
}

# Macros: fixed, inside the core, on the manufacturing grid, N or FN, and
# clear of each other.
set core [$block getCoreArea]
set grid [expr {round(0.001 * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts "check_design: macro $name is not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check_design: macro $name lies outside the core"
    incr failures
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "check_design: macro $name is off the manufacturing grid"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MY}} {
    puts "check_design: macro $name is in orientation [$inst getOrient]"
    incr failures
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      puts "check_design: macros $name and $other overlap"
      incr failures
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      puts "check_design: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      incr failures
    }
  }
}
# Cells are not on their rows before detailed placement, so the grid is
# checked with the macros alone here, and whole after detailed placement.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "check_design: $net grid: $message"
    incr failures
  }
}

if {$failures} {
  error "check_design: $failures failures"
}
puts "check_design: clean"
