# Synthesis of jdec for gatesyn, at the slow corner.
# Run from the project's root: gatesyn tools/synth.tcl OUT_DIR TOP SDC MACRO_LIB_LIST RTL_FILES..

lassign $argv out_dir top sdc macro_list
set rtl_files [lrange $argv 4 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 4

# LVT for flops and most logic, SLVT combinational cells for speed; macros last
set libs {}
foreach group {SIMPLE AO OA INVBUF} {
  lappend libs [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
lappend libs $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach group {SIMPLE AO OA INVBUF} {
  lappend libs [glob $lib_dir/asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib.gz]
}
set list_file [open $macro_list]
lappend libs {*}[split [string trim [read $list_file]] "\n"]
close $list_file
read_liberty {*}$libs

# Flops must have a scan twin (SDFH) for the swap after the floorplan, so no
# DFFHQx4, negative-edge or asynchronous flops and no latches. Clock gates
# come only from the wrappers, and the weakest sizes are left out as in the
# platform.
set_dont_use {*DFFHQx4* *DFFL* *DFFASRHQN* *DHL* *DLL* *SDF* *ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers keep their names and stay even where constant or equal, so that
# the register-by-register checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their borders, so that every cell is named after its unit and
# the floorplan can size each unit's region from its own area.
set_keep_hierarchy {jdec_regport jdec_csr jdec_bsfe jdec_entropy jdec_ccache jdec_axi_mgr jdec_dequant jdec_idct jdec_mcubuf jdec_upsample}

read_rtl -top $top {*}$rtl_files
source flow/grade.tcl
read_sdc -read_dir /opt/signoff $sdc

# Synthesis aims 1% past the layout's late derate (1.05), since its estimate
# of the dequantizer's and IDCT's adder chains ran about 1% short of
# placement. It aimed 5% past until release 3.2; with release 3.3's netlist
# the placed cells filled 58.36% of the frozen core, over the floorplan
# check's 58%, and aiming 1% past takes 192 um2 off the netlist.
set_timing_derate -late -cell_delay 1.06

# stages guide the equivalence check
synthesize -stages $out_dir/stages
report_results
report_cell_usage
write_netlist -flat -paths $out_dir/$top.v
