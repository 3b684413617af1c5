# Views for the stages from the clock tree on: the slow corner for setup and
# the fast one for hold, with the settings of setup.tcl otherwise.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set build_dir build/flow
set func_sdc constraints/jdec_func.sdc
source flow/grade.tcl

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
proc corner_libraries {process} {
  global lib_dir build_dir
  set libraries {}
  foreach group {SIMPLE AO OA INVBUF} {
    lappend libraries [glob $lib_dir/asap7sc7p5t_${group}_LVT_${process}_nldm_*.lib.gz]
    lappend libraries [glob $lib_dir/asap7sc7p5t_${group}_SLVT_${process}_nldm_*.lib.gz]
  }
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_LVT_${process}_nldm_220123.lib
  concat $libraries [read_list $build_dir/macros.lib.list]
}

define_corners ss ff
foreach {corner process} {ss SS ff FF} {
  foreach library [corner_libraries $process] {
    read_liberty -corner $corner $library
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

# Behind the tree both sign-off modes are timed, each at both corners, so
# that repair sees the shift paths between the register port's flops and
# the core's, which function cuts. The port budgets count from the
# registers' mean arrival.
set shift_sdc constraints/jdec_shift.sdc
set scenes {ss ff shift_ss shift_ff}

proc read_modes {} {
  global func_sdc shift_sdc
  set ::clock_tree_built 1
  set_mode func
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  set_mode shift
  define_scene shift_ss -mode shift -liberty [corner_libraries SS]
  define_scene shift_ff -mode shift -liberty [corner_libraries FF]
  read_sdc $shift_sdc
  set_propagated_clock [all_clocks]
  set_mode func
}

proc load_stage {name} {
  global build_dir
  read_db $build_dir/$name.odb
  set_wire_values
  set_flow_dont_use
  set_layers
  read_modes
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# Setup and hold in each scene, worst first, and the electrical limits.
# The worst slack and total are over all scenes.
proc report_stage {} {
  global scenes
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  foreach scene $scenes {
    puts "timing in $scene"
    report_checks -path_delay max -scenes $scene -group_path_count 3 -format end
    report_checks -path_delay min -scenes $scene -group_path_count 3 -format end
  }
  foreach corner {ss ff} {
    report_clock_latency -corner $corner
    report_clock_skew -corner $corner
    report_clock_skew -hold -corner $corner
  }
  report_checks -path_delay max -scenes ss -fields {slew cap input_pins fanout}
  report_checks -path_delay min -scenes ff -fields {slew cap input_pins fanout}
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}
