# Power grid: the definition in flow/power_grid.tcl on the floorplan.

source flow/setup.tcl
load_stage 1_floorplan

source flow/power_grid.tcl

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_power
