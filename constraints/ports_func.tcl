# Port budgets in function, by interface, from the mean clock arrival

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]

# AXI4 manager, with its reset
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$clk_outside -max 600 $axi_inputs
set_input_delay {*}$clk_outside -min 0 $axi_inputs
set_output_delay {*}$clk_outside -max 600 $axi_outputs
set_output_delay {*}$clk_outside -min 0 $axi_outputs

# bitstream input
set bitstream_inputs [get_ports -filter "direction == input" bs_*]
set bitstream_outputs [get_ports -filter "direction == output" bs_*]
set_input_delay {*}$clk_outside -max 500 $bitstream_inputs
set_input_delay {*}$clk_outside -min 0 $bitstream_inputs
set_output_delay {*}$clk_outside -max 500 $bitstream_outputs
set_output_delay {*}$clk_outside -min 0 $bitstream_outputs

# pixel output
set pixel_inputs [get_ports -filter "direction == input" pix_*]
set pixel_outputs [get_ports -filter "direction == output" pix_*]
set_input_delay {*}$clk_outside -max 450 $pixel_inputs
set_input_delay {*}$clk_outside -min 0 $pixel_inputs
set_output_delay {*}$clk_outside -max 450 $pixel_outputs
set_output_delay {*}$clk_outside -min 0 $pixel_outputs

# register port, with its reset
set register_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$reg_clk_outside -max 5000 $register_inputs
set_input_delay {*}$reg_clk_outside -min 0 $register_inputs
set_output_delay {*}$reg_clk_outside -max 5000 $register_outputs
set_output_delay {*}$reg_clk_outside -min 0 $register_outputs

# core reset, mode pins and scan at 40% of the core clock
set core_inputs [get_ports {rst_n scan_en scan_mode scan_in*}]
set_input_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $core_inputs
set_input_delay {*}$clk_outside -min 0 $core_inputs
set_output_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]
