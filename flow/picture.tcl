# Picture of a stage's DEF. Usage: openroad -exit flow/picture.tcl, with
# PICTURE_DEF and PICTURE_PNG in the environment.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set channel [open build/flow/macros.lef.list]
foreach lef [split [string trim [read $channel]] "\n"] {
  read_lef $lef
}
close $channel
read_def $::env(PICTURE_DEF)

# cells and macros, without the supply wires and rows
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Rows" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
save_image -width 2400 $::env(PICTURE_PNG)
