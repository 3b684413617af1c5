# Timing model of the routed block at one corner, with that corner's
# libraries and the delivered parasitics alone. The constraints come without
# their input drivers, which the model would otherwise count into every arc.

source flow/handoff_setup.tcl
set corner $::env(HANDOFF_CORNER)
read_corner $corner
read_db $layout_dir/final.odb
read_spef $handoff_dir/jdec_SS_TT_FF.spef

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

report_clock_latency
write_timing_model -library_name jdec_$corner -cell_name jdec $handoff_dir/jdec_$corner.lib
