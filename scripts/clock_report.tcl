# Skew and insertion delay of clk and reg_clk at the slow corner, over every
# register and macro clock pin of a routed layout.
# Environment: CLOCK_DEF, CLOCK_SDC, CLOCK_SPEF (or "none" for placement
# estimates before routing).

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
proc read_list {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

# views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef [read_list build/flow/macros.lef.list] {
  read_lef $lef
}
foreach group {SIMPLE AO OA INVBUF} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach lib [read_list build/flow/macros.lib.list] {
  read_liberty $lib
}

read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)
if {$::env(CLOCK_SPEF) eq "none"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "clock_report: note: placement estimates, no SPEF"
} else {
  read_spef $::env(CLOCK_SPEF)
}
set_propagated_clock [all_clocks]

# Latest rising arrival at each clock pin that this clock alone reaches in
# this mode; skew is the spread of these over all pins of one clock, whether
# or not a path joins them.
set block [ord::get_db_block]
set failures 0
foreach clock_name {clk reg_clk} {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    puts "clock_report: FAIL, no clock $clock_name in the constraints"
    incr failures
    continue
  }
  foreach kind {registers macros} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set pin_clocks [lmap pin_clock [get_property $pin clocks] { get_name $pin_clock }]
      if {$pin_clocks ne [list $clock_name]} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {[[$inst getMaster] isBlock] != ($kind eq "macros")} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        puts "clock_report: FAIL, [get_full_name $pin] has no arrival of $clock_name"
        incr failures
        continue
      }
      lappend arrivals $arrival
    }
    if {$kind eq "registers" && [llength $arrivals] == 0} {
      puts "clock_report: FAIL, $clock_name reaches no register"
      incr failures
      continue
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set prefix "FIGURE clock_${clock_name}_$kind"
    puts "$prefix [llength $arrivals]"
    puts [format "%s_insertion_min_ps %.1f" $prefix $earliest]
    puts [format "%s_insertion_mean_ps %.1f" $prefix $mean]
    puts [format "%s_insertion_max_ps %.1f" $prefix $latest]
    puts [format "%s_skew_ps %.1f" $prefix [expr {$latest - $earliest}]]
  }
}

# the timer's own figures, between registers that a path joins
report_clock_latency -clock {clk reg_clk} -include_internal_latency -digits 1
report_clock_skew -clock {clk reg_clk} -digits 1
report_clock_skew -hold -clock {clk reg_clk} -digits 1

if {$failures} {
  puts "clock_report: $failures failures"
  exit 1
}
puts "clock_report: PASS"
