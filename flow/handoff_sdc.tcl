# Constraints of both modes as the routed block resolves them: the port
# budgets' reference pins become the registers that sit at the mean clock
# arrival at SS.

source flow/handoff_setup.tcl
read_corner SS
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1

set_mode func
define_scene func_ss -mode func -liberty [corner_libraries SS]
read_sdc constraints/jdec_func.sdc
write_sdc -mode func -map_hpins $handoff_dir/jdec_func.sdc

set_mode shift
define_scene shift_ss -mode shift -liberty [corner_libraries SS]
read_sdc constraints/jdec_shift.sdc
write_sdc -mode shift -map_hpins $handoff_dir/jdec_shift.sdc
