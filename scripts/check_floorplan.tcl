# Holds a placed DEF to the floorplan and scan targets: outline and
# utilization, macro edges, orientations and keep-outs, pin sides and layers,
# the 12 scan chains, and the routing layers that the flow sets.
# Usage: CHECK_DEF=build/flow/5_detail_place.def openroad -exit scripts/check_floorplan.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set channel [open build/flow/macros.lef.list]
foreach lef [split [string trim [read $channel]] "\n"] {
  read_lef $lef
}
close $channel
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}
proc um {value} {
  global dbu
  expr {$value / $dbu}
}

# outline: die 4:1, utilization near the 52% that sized the core
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 4.0) > 0.04} {
  fail [format "die aspect %.3f, not 4:1" $aspect]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "check_floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] $utilization]
# Placement adds port buffers, taps and repairs to the 52% of the floorplan.
if {$utilization < 50.0 || $utilization > 58.0} {
  fail [format "utilization %.1f%% outside 50%% to 58%%" $utilization]
}

# Macros: N or FN, flush with the north or south core edge, no two 42 um
# macros facing each other across the block, and no cell in their keep-out.
set halo [expr {1.08 * $dbu}]
set tall {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $box
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name is in [$inst getOrient], not N or FN"
  }
  if {[$box yMax] == [$core yMax]} {
    set edge north
  } elseif {[$box yMin] == [$core yMin]} {
    set edge south
  } else {
    fail "$name is not flush with the north or south core edge"
    continue
  }
  if {[um [$box getDY]] > 40.0} {
    lappend tall [list $name $edge [$box xMin] [$box xMax]]
  }
}
foreach north $tall {
  foreach south $tall {
    if {[lindex $north 1] eq "north" && [lindex $south 1] eq "south" &&
        [lindex $north 2] < [lindex $south 3] && [lindex $south 2] < [lindex $north 3]} {
      fail "[lindex $north 0] and [lindex $south 0] face each other across the block"
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    if {[$box xMin] < [$macro xMax] + $halo && [$macro xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$macro yMax] + $halo && [$macro yMin] - $halo < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies in a macro's keep-out"
      }
    }
  }
}
if {$intruders > 5} {
  fail "$intruders cells in all lie in macros' keep-outs"
}

# Pins: interfaces west, pixels and scan outputs east, none north or south,
# signals on M4 and M6, supplies on M9.
set west_patterns {m_axi_* bs_* reg_* clk rst_n scan_en scan_mode scan_in*}
set east_patterns {pix_* scan_out*}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set wanted ""
  foreach pattern $west_patterns {
    if {[string match $pattern $name]} {
      set wanted west
    }
  }
  foreach pattern $east_patterns {
    if {[string match $pattern $name]} {
      set wanted east
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M9"} {
          fail "supply pin $name on $layer"
        }
        continue
      }
      if {$layer ni {M4 M6}} {
        fail "pin $name on $layer"
      }
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } else {
        set side "north or south"
      }
      if {$side ne $wanted} {
        fail "pin $name on the $side edge, not $wanted"
      }
    }
  }
}

# Scan chains, traced from each scan_in through the flops' QN to the next
# SI, through any buffers that repair put in between. On the routed layout
# hold repair puts up to seven buffers behind a scan input.
proc next_in_chain {net} {
  set nets [list $net]
  for {set level 0} {$level < 16 && [llength $nets]} {incr level} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*\]} [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[string match BUF* $master] || [string match INV* $master]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return {}
}
set lengths {}
set chained 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set end ""
  while {$length < 100000} {
    lassign [next_in_chain $net] kind found
    if {$kind ne "flop"} {
      set end $found
      break
    }
    incr length
    set last [$found getName]
    set net [[$found findITerm QN] getNet]
  }
  if {$end eq ""} {
    fail "chain from [$bterm getName] does not reach a scan output"
  }
  if {[string match {*.stage1$*} $last]} {
    fail "chain from [$bterm getName] ends on synchronizer stage $last"
  }
  lappend lengths $length
  incr chained $length
}
set flop_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
    incr flop_count
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      fail "flop [$inst getName] is no scan flop"
    }
  }
}
puts "check_floorplan: chains of $lengths flops, $chained of $flop_count flops"
if {[llength $lengths] != 12} {
  fail "[llength $lengths] chains, not 12"
} elseif {[tcl::mathfunc::max {*}$lengths] > 1.1 * [tcl::mathfunc::min {*}$lengths]} {
  fail "chains differ by more than 10%"
}
if {$chained != $flop_count} {
  fail "$chained of $flop_count flops are on chains"
}

# Routing layers that the flow sets: signals and clocks up to M7.
set channel [open flow/setup.tcl]
set setup [read $channel]
close $channel
if {![regexp -- {set_routing_layers -signal M(\d+)-M(\d+) -clock M(\d+)-M(\d+)} $setup -> low high clock_low clock_high]} {
  fail "flow/setup.tcl sets no signal and clock layers"
} elseif {$high > 7 || $clock_high > 7} {
  fail "signals route up to M$high and clocks to M$clock_high, above M7"
}
if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: PASS"
