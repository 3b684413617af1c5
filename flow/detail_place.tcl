# Port buffers, electrical repair (scan_en gets its buffer tree here),
# detailed placement and the timing at the slow corner.

source flow/setup.tcl
load_stage 4_global_place

estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap input_pins fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 5_detail_place
