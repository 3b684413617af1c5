# Libraries, views and settings that every stage reads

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

# slow corner, as in synthesis
foreach group {SIMPLE AO OA INVBUF} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach lib [read_list $build_dir/macros.lib.list] {
  read_liberty $lib
}

# Scan twin of a plain flop: DFFHQNxN becomes SDFHxN of the same flavour.
proc scan_twin {master_name} {
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> size flavour]} {
    return ""
  }
  return SDFH${size}_$flavour
}

# Flops without a scan twin, negative-edge flops, latches and the weakest
# sizes stay out of every repair, as in synthesis.
proc set_flow_dont_use {} {
  set_dont_use {*DFFHQx4* *DFFL* *DFFASRHQN* *DHL* *DLL* *ICG* *x1p*_ASAP7* *xp*_ASAP7*}
}

proc load_stage {name} {
  global build_dir func_sdc platform_dir
  read_db $build_dir/$name.odb
  read_sdc $func_sdc
  source $platform_dir/setRC.tcl
  set_flow_dont_use
  set_layers
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# Signals route on M2 to M7 (M1 holds the cells' pins); M8 and M9 carry power.
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M2-M7
}
