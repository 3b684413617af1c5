# A damaged copy of the globally placed block for the CI check's fault test:
# one cache macro turned to S and one flop's supply pin cut.

source flow/setup.tcl
load_stage 4_global_place

set block [ord::get_db_block]
set macro [$block findInst [lindex [lsort [lmap cell [get_cells u_ccache.*.u_macro] { get_full_name $cell }]] 0]]
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "fault_design: [$inst getName] has no VDD"
    break
  }
}

write_db $build_dir/fault_design.odb
