# Global placement, timing-driven on the functional constraints, then the
# scan chains stitched by location.

source flow/setup.tcl
load_stage 3_scan_swap

set block [ord::get_db_block]

# every switching port behind a buffer of its own
buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven

# Scan chains. The flops are cut into as many horizontal strips of equal
# count as there are chains, lowest first, and each strip is chained from
# west to east, from the scan_in pin at its height to the scan_out pin.
set chain_count 12
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set flop_count [llength $flops]

# The register port's flops lead their strip, so that a chain crosses
# between the two clocks at most twice.
set port_flops {}
foreach cell [all_registers -clock reg_clk] {
  dict set port_flops [[sta::sta_to_db_inst $cell] getName] 1
}
proc chain_order {entry} {
  global port_flops
  list [expr {[dict exists $port_flops [[lindex $entry 0] getName]] ? 0 : 1}] [lindex $entry 1]
}

proc ports_by_height {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lassign [$bterm getFirstPinLocation] placed x y
      lappend found [list $bterm $y]
    }
  }
  lmap entry [lsort -integer -index 1 $found] { lindex $entry 0 }
}
set scan_inputs [ports_by_height {scan_in\[*\]}]
set scan_outputs [ports_by_height {scan_out\[*\]}]
if {[llength $scan_inputs] != $chain_count || [llength $scan_outputs] != $chain_count} {
  error "scan_stitch: [llength $scan_inputs] inputs and [llength $scan_outputs] outputs for $chain_count chains"
}

# Removes a net that nothing reads, with its driver and, in turn, what fed
# only that driver.
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  set inputs {}
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unread $input
  }
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set strip [lmap entry $strip { list {*}$entry {*}[chain_order $entry] }]
  set strip [lsort -integer -index 3 [lsort -integer -index 4 $strip]]
  set members [lmap entry $strip { lindex $entry 0 }]

  # A synchronizer's first stage never ends a chain: its output would then
  # reach a port as well as its second stage.
  set tail [lindex $members end]
  if {[string match {*.stage1$*} [$tail getName]]} {
    set members [linsert [lrange $members 0 end-1] end-1 $tail]
  }

  # scan_in through a buffer to the first flop
  set input_bterm [lindex $scan_inputs $chain]
  set net [$input_bterm getNet]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block scan_in_net_$chain]
  [$buffer findITerm Y] connect $net
  lassign [$input_bterm getFirstPinLocation] placed x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  foreach flop $members {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_net_[$flop getId]]
      [$flop findITerm QN] connect $net
    }
  }

  # The output port's buffer now takes the chain's last flop, and the cells
  # that tied it low go.
  set output_net [[lindex $scan_outputs $chain] getNet]
  set driver [$output_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "scan_stitch: [[lindex $scan_outputs $chain] getName] has no driver"
  }
  set tie_net [[[$driver getInst] findITerm A] getNet]
  [[$driver getInst] findITerm A] connect $net
  remove_unread $tie_net
  lappend lengths [llength $members]
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan_stitch: $chain_count chains of $shortest to $longest flops"
if {$longest > 1.1 * $shortest} {
  error "scan_stitch: chains differ by more than 10%"
}

global_connect
save_stage 4_global_place

# netlist for the equivalence check, without the taps
write_verilog -remove_cells {TAPCELL*} $build_dir/4_global_place.v
