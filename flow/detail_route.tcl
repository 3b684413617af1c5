# Detailed routing along the global routes, on a fixed number of threads so
# that runs repeat.

source flow/corners.tcl
load_stage 7_1_global_route
read_guides $build_dir/7_1_global_route.guide

set_thread_count 8
detailed_route -output_drc $build_dir/7_2_route_drc.rpt -verbose 1

# The kit's LEF has no antenna rules, so this finds nothing; it stays for a
# change of kit.
check_antennas

save_stage 7_2_route
