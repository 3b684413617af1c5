# Global routing on M2 to M7, timing repair on its estimates, and the
# congestion report. Overflow stops the stage.

source flow/corners.tcl
load_stage 6_cts

set_global_routing_layer_adjustment M2-M7 0.15

global_route -congestion_report_file $build_dir/7_1_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "global_route: before repair"
report_stage

# Repair on the routed estimates; the routes of the cells it touches follow.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/7_1_congestion.rpt

check_placement -verbose
global_connect

estimate_parasitics -global_routing
puts "global_route: after repair"
report_stage

save_stage 7_1_global_route
write_guides $build_dir/7_1_global_route.guide
