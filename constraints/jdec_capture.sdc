# Scan capture mode, for the project's own hold check

set clk_period 10000
source constraints/clocks.tcl

# Capture keeps the register port's flops on clk, as shift does.
set_case_analysis 1 [get_ports scan_mode]
# Capture loads every scan flop from its data input.
set_case_analysis 0 [get_ports scan_en]
# Capture holds every reset inactive.
set_case_analysis 1 [get_ports {rst_n m_axi_aresetn reg_rst_n}]

# The register port's clock mux is built as one gate that both clocks enter,
# where the timer can't see that scan_mode shuts reg_clk out. In capture only
# clk clocks the register port's flops, so reg_clk stops at their clock pins.
set port_clock_pins [get_pins -of_objects [all_registers -clock reg_clk] -filter "name == CLK"]
set_sense -type clock -stop_propagation -clocks [get_clocks reg_clk] $port_clock_pins

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port at 40% of the capture clock. The register port's request and
# acknowledge paths to and from the core's flops are ordinary paths of clk
# here, so they keep their setup and hold checks.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set data_inputs [get_ports -filter "direction == input" {m_axi_* bs_* pix_* reg_req reg_we reg_addr* reg_wdata* scan_in*}]
set_input_delay {*}$clk_outside -max 4000 $data_inputs
set_input_delay {*}$clk_outside -min 0 $data_inputs
set_output_delay {*}$clk_outside -max 4000 [all_outputs]
set_output_delay {*}$clk_outside -min 0 [all_outputs]
