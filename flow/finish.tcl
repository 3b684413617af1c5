# Fill, the final database and DEF, parasitics and the routed timing at
# both corners.

source flow/corners.tcl
load_stage 7_2_route

# Every gap in the rows gets filler; decap cells would need metal that the
# routes may already use.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final

# Static IR drop at SS, with the default activity. The platform gives M8
# and M9 no resistance, which stops the analysis: they get the extraction
# rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner ss -voltage_file $build_dir/final_$net.csv
}

# one rules set for both corners
set rules $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

puts "finish: routed, with extracted parasitics"
report_stage

write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v
