# Functional mode

set clk_period 1111
source constraints/clocks.tcl

# Function runs with the register port on reg_clk.
set_case_analysis 0 [get_ports scan_mode]
# Function runs with every scan flop on its data input.
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source constraints/ports_func.tcl
source constraints/crossings.tcl
