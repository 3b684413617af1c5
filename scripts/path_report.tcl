# Worst paths of the routed layout in one mode at one corner, with that
# corner's libraries alone.
# Environment: PATHS_MODE (func, shift), PATHS_CORNER (SS, FF), PATHS_SDC,
# PATHS_DEF, PATHS_OUT, PATHS_THREADS (default 2), PATHS_SPEF (optional).
# PATHS_OUT gets one tab-separated record a line, closed by "end";
# PATHS_OUT.rpt gets full reports of the worst paths, for reading.

set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set out_file $::env(PATHS_OUT)
set thread_count 2
if {[info exists ::env(PATHS_THREADS)]} {
  set thread_count $::env(PATHS_THREADS)
}
set_thread_count $thread_count

# Setup is judged at SS and hold at FF.
switch $corner {
  SS { set side max; set check setup; set path_count 10 }
  FF { set side min; set check hold; set path_count 5 }
  default { error "path_report: no check is reported at corner $corner" }
}

# libraries of this corner
suppress_message STA 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {SIMPLE AO OA INVBUF} {
  foreach flavour {LVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib.gz]
  }
}

# The kit's clock gate passes no rising edge to GCLK in the timer while SE
# or ENA is held at 1, as in shift, which would leave every register behind
# the units' clock gates untimed there. A run-time copy of the register view
# drops the condition on the gate's clock arc, as sign-off's own view does.
set channel [open $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib]
set view [read $channel]
close $channel
set pattern {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
if {[regsub -all $pattern $view {\1} view] == 0} {
  error "path_report: no conditional clock arc found in the clock gates' view"
}
set register_view $out_file.registers.lib
set channel [open $register_view w]
puts -nonewline $channel $view
close $channel
read_liberty $register_view
file delete $register_view
set channel [open build/flow/macros.lib.list]
foreach library [split [string trim [read $channel]] "\n"] {
  read_liberty $library
}
close $channel

# Layout. The router's database is of a newer schema than this timer
# reads, so the layout comes from its DEF, written at the same step.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set channel [open build/flow/macros.lef.list]
foreach lef [split [string trim [read $channel]] "\n"] {
  read_lef $lef
}
close $channel
read_def $::env(PATHS_DEF)

# Parasitics. Without PATHS_SPEF they are extracted here with the kit's
# rules and via resistances, as sign-off extracts them. The flow's own SPEF
# holds about 9% more wire capacitance (150.1 pF against 138.2 pF on
# route-8), which moves the worst setup slack by some 5 ps.
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  set spef_file $::env(PATHS_SPEF)
} else {
  set spef_file $out_file.spef
  source $platform_dir/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
}
read_spef $spef_file

# constraints
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The port budgets asked for arrivals while the SDC was read, and the
# timer keeps the net models of that moment, so the loads set there reach
# the delays only once the parasitics are read again.
read_spef $spef_file
set_cmd_units -time ns -capacitance fF

set out [open $out_file.part w]
proc record {args} {
  puts $::out [join $args "\t"]
}
proc slack_ns {path} {
  format %.6f [get_property $path slack]
}

# Units are the first level of the hierarchical instance names. Buffers
# that the layout added at the top carry no unit.
proc path_units {path} {
  set units {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set instance [get_full_name [get_cells -of_objects $pin]]
    set dot [string first . $instance]
    if {$dot < 0} continue
    set unit [string range $instance 0 [expr {$dot - 1}]]
    if {$unit ni $units} {
      lappend units $unit
    }
  }
  if {![llength $units]} {
    return "-"
  }
  join $units ,
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "-"
  }
  get_name $clock
}

record session $mode $corner $check [format %.6f [worst_slack -$side]]

# full reports: the worst paths of each timing path group here, then the
# worst path of each group of start and end points
set report_file $out_file.rpt
set report_options {-format full_clock_expanded -fields {input_pins slew cap fanout} -digits 4}
report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
  {*}$report_options > $report_file

# worst paths, one an endpoint, over every path group
set paths [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set paths [lrange [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $paths] 0 [expr {$path_count - 1}]]
set rank 0
foreach path $paths {
  incr rank
  record path $rank [slack_ns $path] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
    [path_units $path]
}

# Worst path in each group of start and end points. The SRAMs are memories
# in Liberty, and no registers to the timer.
set macros {}
foreach lib_cell [get_lib_cells */*] {
  if {[get_property $lib_cell is_memory]} {
    set macros [concat $macros [get_cells -quiet -filter "ref_name == [get_name $lib_cell]" *]]
  }
}
set registers [all_registers -cells]
set points(register) $registers
set points(macro) $macros
set points(input) [all_inputs -no_clocks]
set points(output) [all_outputs]
record points [llength $registers] [llength $macros] [llength $points(input)] [llength $points(output)]

foreach {from to} {register register input register register output macro register register macro
                   input output input macro macro output macro macro} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -from $points($from) -to $points($to) \
                  -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    record group $from $to none
    continue
  }
  record group $from $to [slack_ns $worst] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
    [path_units $worst]

  set start [get_property $worst startpoint]
  if {![get_property $start is_port]} {
    set start [get_cells -of_objects $start]
  }
  set report [open $report_file a]
  puts $report "\nWorst path from $from to $to\n"
  close $report
  report_checks -path_delay $side -from $start -to [get_property $worst endpoint] {*}$report_options >> $report_file
}

record end
close $out
if {$spef_file eq "$out_file.spef"} {
  file delete $spef_file
}
file rename -force $out_file.part $out_file
