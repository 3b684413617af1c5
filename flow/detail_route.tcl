# Detailed routing along the global routes, on a fixed number of threads so
# that runs repeat, then hold repair on the extracted wires.

source flow/corners.tcl
load_stage 7_1_global_route
read_guides $build_dir/7_1_global_route.guide

set_thread_count 8
detailed_route -output_drc $build_dir/7_2_route_drc.rpt -verbose 1

# The kit's LEF has no antenna rules, so this finds nothing; it stays for a
# change of kit.
check_antennas

# Detailed routing and extraction took about 8 ps of hold at FF from the
# global route's estimates, which left 2 ps. Hold is repaired once more on
# the extracted wires; every net of a cell that repair adds or moves loses
# its wires and is routed again.
set rules $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $build_dir/7_2_route.spef
read_spef $build_dir/7_2_route.spef
puts "detail_route: before hold repair"
report_worst_slack -min
report_worst_slack -max

set block [ord::get_db_block]
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

global_route -start_incremental
repair_timing -hold -hold_margin 8
detailed_placement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "detail_route: [dict size $touched] nets routed again"

global_route -end_incremental -verbose
global_connect
detailed_route -output_drc $build_dir/7_2_route_drc.rpt -verbose 1
check_placement -verbose

save_stage 7_2_route
