# Functional mode

# The core clock's period in ps by speed grade, 1111 (900 MHz) or 1000
# (1 GHz), from CORE_PERIOD_PS, which every run that reads these constraints
# sets. The crossings' bound follows it.
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set clk_period $::env(CORE_PERIOD_PS)
} elseif {[info exists CORE_PERIOD_PS]} {
  set clk_period $CORE_PERIOD_PS
} else {
  error "CORE_PERIOD_PS is not set; the speed grades are 1111 and 1000 ps"
}
if {$clk_period ni {1111 1000}} {
  error "CORE_PERIOD_PS is $clk_period ps; the speed grades are 1111 and 1000"
}
source constraints/clocks.tcl

# Function runs with the register port on reg_clk.
set_case_analysis 0 [get_ports scan_mode]
# Function runs with every scan flop on its data input.
set_case_analysis 0 [get_ports scan_en]

# The register port's clock mux is built as one gate that both clocks enter,
# where the timer can't see that scan_mode shuts clk out. In function only
# reg_clk clocks the register port's flops, so clk stops at their clock pins.
set port_clock_pins [get_pins -of_objects [all_registers -clock reg_clk] -filter "name == CLK"]
set_sense -type clock -stop_propagation -clocks [get_clocks clk] $port_clock_pins

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source constraints/ports_func.tcl
source constraints/crossings.tcl
