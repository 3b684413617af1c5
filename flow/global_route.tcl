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

# Repair on the routed estimates; the routes of the cells it touches follow,
# and their congestion table is the one that make holds to no overflow. A
# whole new route at this point took 9 ps of hold at FF, and a margin of
# 20 ps to make up for it took 15,000 hold buffers.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $build_dir/7_1_congestion.rpt

# The first incremental route can leave a gcell edge or two over the
# held-back capacity at the cache macros' pin channels (one M6 edge at their
# north end with the grid on the bump map). Each further round reroutes only
# the nets around such edges, and does nothing once there are none.
for {set round 0} {$round < 2} {incr round} {
  global_route -start_incremental
  global_route -end_incremental -verbose -congestion_report_file $build_dir/7_1_congestion.rpt
}

check_placement -verbose
global_connect

estimate_parasitics -global_routing
puts "global_route: after repair"
report_stage

save_stage 7_1_global_route
write_guides $build_dir/7_1_global_route.guide
