# Verilog netlist of a layout, for the project's own netlist checks.
# Environment: NETLIST_DEF (input), NETLIST_OUT (output).

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set channel [open build/flow/macros.lef.list]
foreach lef [split [string trim [read $channel]] "\n"] {
  read_lef $lef
}
close $channel
read_def $::env(NETLIST_DEF)

# physical-only cells have no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
