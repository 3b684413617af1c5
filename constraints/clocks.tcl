# Clocks, uncertainty and derates, shared by both modes. Times in ps, loads in fF.

# core clock: clk_period comes from the mode's file
create_clock -name clk -period $clk_period [get_ports clk]

# register port clock, 100 MHz
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they are timed with 10% either way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram_32x46 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
