# Clock trees for clk and reg_clk, with the SRAMs on the register tree, then
# setup and hold repair at both corners.

source flow/corners.tcl

read_db $build_dir/5_detail_place.odb
set_wire_values
set_flow_dont_use
set_layers
read_sdc $func_sdc

set block [ord::get_db_block]

# The tree builder gives macros a tree of their own, which clocked them up to
# 150 ps before the flops that feed them and cost thousands of hold buffers.
# Their clock pins come off before the tree and go onto a leaf of the
# register tree after it, under the same clock gate as before.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set macro_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "clock_tree: [dict size $macro_clocks] macro clock pins taken off"

clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list BUFx12f_ASAP7_75t_L \
  -max_skew 30

# Leaf nets under a net: those that reach a flop's clock pin through tree
# buffers alone.
proc leaf_nets {net} {
  set leaves {}
  set reaches_flop 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[leaf_nets $output]
      }
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      set reaches_flop 1
    }
  }
  if {$reaches_flop} {
    lappend leaves $net
  }
  return $leaves
}

proc distance {iterm inst} {
  set box [$iterm getBBox]
  lassign [$inst getLocation] x y
  expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}
}

# Each macro gets a copy of the nearest leaf buffer, fed from the same net
# and set at the macro's clock pin, so that it is clocked as the flops of
# that leaf are. A macro's clock pin loads as much as 40 flops, so macros
# never share a leaf.
set copies 0
dict for {name net_name} $macro_clocks {
  set pin [[$block findInst $name] findITerm clk]
  set leaves [leaf_nets [$block findNet $net_name]]
  if {![llength $leaves]} {
    error "clock_tree: no register leaf under $net_name for $name"
  }
  set nearest [[[lindex $leaves 0] getFirstOutput] getInst]
  foreach leaf $leaves {
    set driver [[$leaf getFirstOutput] getInst]
    if {[distance $pin $driver] < [distance $pin $nearest]} {
      set nearest $driver
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] clock_macro_buffer_$copies]
  set net [odb::dbNet_create $block clock_macro_net_$copies]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "clock_tree: $name on a copy of [$nearest getName], [expr {[distance $pin $nearest] / 1000.0}] um away"
  incr copies
}
global_connect
detailed_placement

# Port budgets count from the tree's mean arrival, so the constraints are
# read again with the tree in place, with the shift mode beside function.
read_modes
estimate_parasitics -placement

puts "clock_tree: after the tree, before repair"
report_stage

# Setup at SS, then hold at both corners in both modes. The SRAMs' inputs
# need 50 ps of hold at every corner, which takes a few buffers each.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage

# scan_en keeps its tree
set scan_enable [[$block findBTerm scan_en] getNet]
puts "clock_tree: scan_en drives [llength [$scan_enable getITerms]] pins"

save_stage 6_cts
