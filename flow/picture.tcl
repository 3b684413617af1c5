# Picture of a stage's DEF, from a copy without its supply wires, which
# would cover the cells. PICTURE_DEF and PICTURE_PNG name the files.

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

save_image -width 2400 $::env(PICTURE_PNG)
