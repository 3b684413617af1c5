# Global routing on M2 to M7, timing repair on its estimates, and the
# congestion report.

source flow/corners.tcl
load_stage 6_cts

# Capacity held back for detailed routing, 0.25 in the platform. With 0.15
# on every layer, single tracks of M4 and M6 still overflowed at the AC value
# SRAM's corner, while detailed routing of that route ended clean in under a
# minute; 0.10 leaves no overflow.
#
# M2 and M6 keep no capacity back. A gcell edge of M6 holds 8.9 tracks and
# one of M2 14.6, so 0.10 (or 0.05) rounds both down by a whole track. M6 is
# the only horizontal layer over the cache macros, and with the entropy
# decoder's write-back queue single edges of M2 and M6 in the cache channels
# ran one track over (route-12); without the reserve none does, and
# detailed routing ends with no violation.
#
# M4 keeps 0.05 back. With the cache's beat-to-group map following the
# block's beat count (release 3.3), one M4 edge at the north end of bank
# group 0's pin channel, in the die's top row of gcells, stayed a track over
# its 0.10 capacity through every incremental round (route-18); 0.05 gives
# that edge three more tracks.
set_global_routing_layer_adjustment M2-M7 0.10
set_global_routing_layer_adjustment M2 0.0
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0.0

# The AC value SRAM stands alone on the south edge, and nets between the
# west logic and the cache pass round its north-east corner, whose gcells
# the macro half covers. With the 1 GHz netlist one M2 edge there stayed a
# track over capacity through every reroute (grade-1); held back by half in
# the 3 x 2 um round the corner, M2 pushes those nets a gcell north at once.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set value_box [[$block findInst u_entropy.u_values.u_macro] getBBox]
set corner_x [expr {[$value_box xMax] / double($dbu)}]
set corner_y [expr {[$value_box yMax] / double($dbu)}]
set_global_routing_region_adjustment \
  [list [expr {$corner_x - 2.0}] [expr {$corner_y - 1.0}] [expr {$corner_x + 1.0}] [expr {$corner_y + 1.0}]] \
  -layer M2 -adjustment 0.5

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

# Every switching input keeps a buffer of its own. With the 1 GHz
# constraints, setup repair rebuilt the logic behind seven m_axi_rdata
# inputs so that each port drove gates directly, which sign-off's electrical
# check fails (grade-3); holding the port nets through placement and repair
# instead cost 60 ps of setup on the AXI4 inputs (grade-4). So an input that
# lost its buffer gets a new one here, after the last setup repair. Clocks
# and the inputs that case analysis holds keep their trees, and the inputs
# that nothing reads stay without a buffer.
set restored_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getName] in {clk reg_clk scan_en scan_mode}} {
    continue
  }
  set loads [$net getITerms]
  if {![llength $loads]} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name port_input_buffer \
    -net_name port_input_net
  lappend restored_ports [$bterm getName]
}
puts "global_route: [llength $restored_ports] inputs given their buffer back: $restored_ports"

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
