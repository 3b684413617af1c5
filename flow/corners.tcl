# Views for the stages from the clock tree on: the slow corner for setup and
# the fast one for hold, with the settings of setup.tcl otherwise.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set build_dir build/flow
set func_sdc constraints/jdec_func.sdc

set_thread_count 4

proc read_list {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

# technology, cells, macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef [read_list $build_dir/macros.lef.list] {
  read_lef $lef
}

# SS (0.63 V, 100 C) and FF. The SRAMs have one typical view, which serves
# both corners; the constraints derate it by 10%.
define_corners ss ff
foreach {corner process} {ss SS ff FF} {
  foreach group {SIMPLE AO OA INVBUF} {
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_LVT_${process}_nldm_*.lib.gz]
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_SLVT_${process}_nldm_*.lib.gz]
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_LVT_${process}_nldm_220123.lib
  foreach lib [read_list $build_dir/macros.lib.list] {
    read_liberty -corner $corner $lib
  }
}

# as in setup.tcl
proc set_flow_dont_use {} {
  set_dont_use {*DFFHQx4* *DFFL* *DFFASRHQN* *DHL* *DLL* *ICG* *x1p*_ASAP7* *xp*_ASAP7*}
}

proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M2-M7
}

# Wire values of the platform, except that clock wires are estimated on M5,
# where the tree is routed, rather than at the platform's 51 ohm/um.
proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# A stage behind the tree reads the constraints with propagated clocks, so
# that the port budgets count from the registers' mean arrival.
proc load_stage {name} {
  global build_dir func_sdc
  read_db $build_dir/$name.odb
  set_wire_values
  set_flow_dont_use
  set_layers
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# Setup and hold at both corners, worst first, and the electrical limits.
# The worst slack and total are over both corners.
proc report_stage {} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  foreach corner {ss ff} {
    puts "timing at $corner"
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end
    report_clock_latency -corner $corner
    report_clock_skew -corner $corner
    report_clock_skew -hold -corner $corner
  }
  report_checks -path_delay max -corner ss -fields {slew cap input_pins fanout}
  report_checks -path_delay min -corner ff -fields {slew cap input_pins fanout}
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}
