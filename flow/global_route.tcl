# Global routing on M2 to M7, timing repair on its estimates, and the
# congestion report.

source flow/corners.tcl
load_stage 6_cts

# Capacity held back for detailed routing, 0.25 in the platform. With 0.15
# on every layer, single tracks of M4 and M6 still overflowed at the AC value
# SRAM's corner, while detailed routing of that route ended clean in under a
# minute; 0.10 leaves no overflow.
set_global_routing_layer_adjustment M2-M7 0.10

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
global_route -end_incremental

check_placement -verbose
global_connect

# A whole new route of the repaired design gives the guides and the
# congestion table that make holds to no overflow.
global_route -congestion_report_file $build_dir/7_1_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "global_route: after repair"
report_stage

save_stage 7_1_global_route
write_guides $build_dir/7_1_global_route.guide
