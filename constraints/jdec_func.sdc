# Functional mode

set clk_period 1111
source constraints/clocks.tcl

# scan off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source constraints/ports_func.tcl
source constraints/crossings.tcl
