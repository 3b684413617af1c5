# Register port crossings. reg_clk and clk are asynchronous, so each crossing
# is bounded to one core period (clk_period, set by the mode's file for the
# speed grade) without clock latency, and hold is not
# checked across it. Names are leaf pins, found at any level, so that they
# match both in synthesis, where units keep their borders, and in the flat
# layout.

set sync_inputs [get_pins -hierarchical {*stage1$*/D}]
set core_registers [all_registers -clock clk]
set port_registers [all_registers -clock reg_clk]

# Request level into the core's synchronizer: a level that is held until it
# is acknowledged, so only its delay to the first stage matters.
set_max_delay $clk_period -ignore_clock_latency -from $port_registers -to $sync_inputs
# Request level: the synchronizer settles it, so no hold check applies.
set_false_path -hold -from $port_registers -to $sync_inputs

# Acknowledge and interrupt levels into the register port's synchronizers,
# held like the request.
set_max_delay $clk_period -ignore_clock_latency -from $core_registers -to $sync_inputs
# Acknowledge and interrupt levels: settled by their synchronizers.
set_false_path -hold -from $core_registers -to $sync_inputs

# Request write, address and data stay still from before the request level
# rises until the acknowledge comes back, and the core reads them only after
# its synchronized request, two or more core cycles later.
set request_held [get_pins -hierarchical {*request_write*/CLK *request_address*/CLK *request_data*/CLK}]
set_max_delay $clk_period -ignore_clock_latency -from $request_held -to [get_clocks clk]
# Request held data: stable while the core samples it.
set_false_path -hold -from $request_held -to [get_clocks clk]

# Read data stays still from before the acknowledge level rises until the
# request falls, and the register port samples it only after its
# synchronized acknowledge.
set acknowledge_held [get_pins -hierarchical {*ack_data*/CLK}]
set_max_delay $clk_period -ignore_clock_latency -from $acknowledge_held -to [get_clocks reg_clk]
# Acknowledge held data: stable while the register port samples it.
set_false_path -hold -from $acknowledge_held -to [get_clocks reg_clk]

# Scan chains pass between the two clocks' flops where a strip holds both.
# In function scan_en is 0, so no scan data input is read; in shift every
# flop runs on clk. The chains exist only from the layout's scan step on.
set port_scan_inputs [get_pins -quiet -of_objects $port_registers -filter "name == SI"]
set core_scan_inputs [get_pins -quiet -of_objects $core_registers -filter "name == SI"]
if {[llength $port_scan_inputs]} {
  # Scan into the register port's flops: unread in function.
  set_max_delay $clk_period -ignore_clock_latency -from [concat $core_registers [get_ports scan_in*]] -to $port_scan_inputs
  # Scan into the register port's flops: no hold check across the clocks.
  set_false_path -hold -from [concat $core_registers [get_ports scan_in*]] -to $port_scan_inputs
  # Scan out of the register port's flops: unread in function.
  set_max_delay $clk_period -ignore_clock_latency -from $port_registers -to [concat $core_scan_inputs [get_ports scan_out*]]
  # Scan out of the register port's flops: no hold check across the clocks.
  set_false_path -hold -from $port_registers -to [concat $core_scan_inputs [get_ports scan_out*]]
}
