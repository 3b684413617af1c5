# Functional ECO on the routed release database: the changed cones from
# scripts/eco_cones.py, placement of the new cells around locked start
# cells, clock and scan connections, incremental global route, detailed
# route of the changed nets, fill and extraction. One session, since the
# incremental router tracks the edits; a database is saved after each step.

source flow/corners.tcl
set eco_dir $::env(ECO_DIR)
set edits $::env(ECO_EDITS)

read_db $::env(ECO_START)
set_wire_values
set_flow_dont_use
set_layers
read_modes

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $eco_dir/eco_report.txt w]

proc save_stage_as {path} {
  write_db $path.odb
  write_def $path.def
}

puts "eco: start"
report_worst_slack -max
report_worst_slack -min

remove_fillers
global_route -start_incremental

# edits
set touched_nets {}
set swept_nets {}
set new_insts {}
set new_registers {}
set pending_clocks {}
set port_nets {}

proc touch {net} {
  global touched_nets
  if {$net ne "NULL"} {
    dict set touched_nets [$net getName] $net
  }
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco_cell {name master_name} {
  global db block new_insts
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  lappend new_insts [odb::dbInst_create $block $master $name]
}

proc eco_new_net {name} {
  global block
  odb::dbNet_create $block $name
}

# New registers become scan flops at once: DFFHQNxN becomes SDFHxN of the
# same flavour, as in the release's scan swap.
proc eco_register {name master_name} {
  global db block new_insts new_registers
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> size flavour]} {
    error "eco: register $name of cell $master_name has no scan twin"
  }
  set twin_name SDFH${size}_$flavour
  set inst [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  lappend new_insts $inst
  lappend new_registers $inst
}

# An input port that nothing read gets its own input buffer, as the
# release's ports have.
proc port_net {port} {
  global db block port_nets new_insts
  if {[dict exists $port_nets $port]} {
    return [dict get $port_nets $port]
  }
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set result [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  } elseif {[llength $loads] == 0} {
    set clean [string map {\[ _ \] _} $port]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] eco_input_$clean]
    lappend new_insts $buffer
    set result [odb::dbNet_create $block eco_input_net_$clean]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $result
    touch $net
  } else {
    error "eco: port $port has loads but no single input buffer"
  }
  dict set port_nets $port $result
  return $result
}

proc resolve {kind args} {
  global block
  switch $kind {
    net {
      set net [$block findNet [lindex $args 0]]
      if {$net eq "NULL"} {
        error "eco: no net [lindex $args 0]"
      }
      return $net
    }
    port {
      return [port_net [lindex $args 0]]
    }
    output {
      lassign $args inst_name pin
      set iterm [find_iterm [find_inst $inst_name] $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_q_[regsub -all {[^A-Za-z0-9_]} $inst_name _]_$pin"]
        $iterm connect $net
      }
      return $net
    }
  }
  error "eco: unknown net kind $kind"
}

proc eco_connect {inst_name pin kind args} {
  set net [resolve $kind {*}$args]
  [find_iterm [find_inst $inst_name] $pin] connect $net
  touch $net
}

# A changed endpoint leaves its old cone, which is swept below.
proc eco_drive {inst_name pin kind args} {
  global swept_nets
  set iterm [find_iterm [find_inst $inst_name] $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
    lappend swept_nets [$old getName]
  }
  set net [resolve $kind {*}$args]
  $iterm connect $net
  touch $net
}

proc eco_clock {inst_name root} {
  global pending_clocks
  dict set pending_clocks $inst_name $root
}

source $edits

# Sweep: a cell whose outputs now drive nothing is removed, and so on back
# through its inputs. Registers, macros and ports stay.
set removed {}
while {[llength $swept_nets]} {
  set net [$block findNet [lindex $swept_nets end]]
  set swept_nets [lrange $swept_nets 0 end-1]
  if {$net eq "NULL" || [$net getBTerms] ne ""} {
    continue
  }
  set driver ""
  set has_load 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set has_load 1
    }
  }
  if {$has_load || $driver eq ""} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    continue
  }
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed "[$driver getName] [$master getName]"
  odb::dbInst_destroy $driver
  dict unset touched_nets [$net getName]
  odb::dbNet_destroy $net
  foreach input $inputs {
    touch $input
    lappend swept_nets [$input getName]
  }
}

puts $report "cells added by the cones: [llength $new_insts]"
foreach inst $new_insts {
  puts $report "  added [$inst getName] [[$inst getMaster] getName]"
}
puts $report "cells removed: [llength $removed]"
foreach line [lsort $removed] {
  puts $report "  removed $line"
}
global_connect
save_stage_as $eco_dir/eco_1_logic

# Placement: each new cell starts at the mean of what it connects to, a few
# rounds so that cells joined only to new cells follow, and the detailed
# placer then puts it on a free site. Every start cell is locked meanwhile.
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set placed_new {}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[lsearch -exact $new_insts $other_inst] >= 0 && ![dict exists $placed_new [$other_inst getName]]} {
          continue
        }
        lassign [inst_center $other_inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed_new [$inst getName] 1
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $placed_new [$inst getName]]} {
    error "eco: [$inst getName] connects to nothing placed"
  }
}

set start_status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}

# Clock: the leaf net of the nearest start flop under the same root (a
# clock gate or the clk port), traced back through the tree's buffers.
proc clock_root {net} {
  while {1} {
    if {[$net getBTerms] ne ""} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {![string match BUF* $master_name] && ![string match CKBUF* $master_name]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc nearest_flop {inst root} {
  global block new_insts
  lassign [inst_center $inst] x y
  set candidates {}
  foreach other [$block getInsts] {
    if {![string match SDFH* [[$other getMaster] getName]] || [lsearch -exact $new_insts $other] >= 0} {
      continue
    }
    lassign [inst_center $other] ox oy
    lappend candidates [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set other [lindex $candidate 1]
    if {[clock_root [[$other findITerm CLK] getNet]] eq $root} {
      return $other
    }
  }
  error "eco: no flop under clock root $root"
}

# Scan: each new flop goes into the chain just ahead of that same flop, so
# the chain keeps its ends and gains one flop.
foreach inst $new_registers {
  set name [$inst getName]
  if {![dict exists $pending_clocks $name]} {
    error "eco: new register $name has no clock"
  }
  set neighbour [nearest_flop $inst [dict get $pending_clocks $name]]
  set clock_net [[$neighbour findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  set scan_iterm [$neighbour findITerm SI]
  set scan_net [$scan_iterm getNet]
  $scan_iterm disconnect
  [$inst findITerm SI] connect $scan_net
  $scan_iterm connect [resolve output $name QN]
  foreach net [list $clock_net $scan_net [[$neighbour findITerm SE] getNet] [[$inst findITerm QN] getNet]] {
    touch $net
  }
  puts $report "scan: $name ahead of [$neighbour getName], clock net [$clock_net getName]"
}
global_connect

puts $report "cells placed: [llength $new_insts]"
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $report "  placed [$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
save_stage_as $eco_dir/eco_2_place

# Routing: every net whose pins changed loses its wires and is routed again.
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "nets routed again: [dict size $touched_nets]"
foreach name [lsort [dict keys $touched_nets]] {
  puts $report "  net $name"
}
close $report
global_route -end_incremental -verbose -congestion_report_file $eco_dir/eco_congestion.rpt
save_stage_as $eco_dir/eco_3_global_route

set_thread_count 8
detailed_route -output_drc $eco_dir/eco_route_drc.rpt -verbose 1
check_antennas
save_stage_as $eco_dir/eco_4_route

# Hold on the extracted wires, in both modes at FF, with the release's last
# margin: the new scan hops and input paths had only estimates so far. Only
# endpoints that miss the margin are repaired; padding the ones that meet it
# narrowly, as the release's route did, would touch the rest of the layout.
# New buffers go on free sites with every other cell locked, and their nets
# are routed again.
set rules $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $eco_dir/eco_4_route.spef
read_spef $eco_dir/eco_4_route.spef
puts "eco: routed, before hold repair"
report_worst_slack -min
report_worst_slack -max

set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set hold_margin 8
set worst_hold [sta::worst_slack -min]
puts "eco: worst hold [format %.2f $worst_hold] ps against a margin of $hold_margin ps"
global_route -start_incremental
if {$worst_hold < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_repair $name]} {
    lappend repaired $inst
  } elseif {[lindex [dict get $before_repair $name] 1] ne [[$inst getMaster] getName]} {
    lappend repaired $inst
  }
}
set report [open $eco_dir/eco_report.txt a]
puts $report "hold repair: [llength $repaired] cells added or resized"
foreach inst $repaired {
  puts $report "  repaired [$inst getName] [[$inst getMaster] getName]"
}
close $report
if {[llength $repaired]} {
  set start_status {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $repaired $inst] < 0} {
      dict set start_status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
      $inst setPlacementStatus [dict get $start_status $name]
    }
  }
  set touched {}
  foreach inst $repaired {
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
  global_route -end_incremental -verbose
  global_connect
  detailed_route -output_drc $eco_dir/eco_route_drc.rpt -verbose 1
} else {
  global_route -end_incremental
}
save_stage_as $eco_dir/eco_5_hold

# Fill, the final database, parasitics and the routed timing.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
save_stage_as $eco_dir/final

extract_parasitics -ext_model_file $rules
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
puts "eco: routed, with extracted parasitics"
report_stage
write_verilog -remove_cells {TAPCELL* FILLER*} $eco_dir/final.v
