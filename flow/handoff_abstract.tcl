# Abstract and pin order of the routed block

source flow/handoff_setup.tcl
read_db $layout_dir/final.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {double([$block getDefUnits])}]

proc um {value} {
  global scale
  format %.3f [expr {$value / $scale}]
}

proc rect_line {x1 y1 x2 y2} {
  return "      RECT [um $x1] [um $y1] [um $x2] [um $y2] ;"
}

# Pins: the writer's pin shapes are kept. Its obstructions are not, since
# its merged shapes cover the signal pins on M4 and leave gaps over the
# cells on M1, so they are written again below.
set raw_lef $handoff_dir/abstract_raw.lef
write_abstract_lef $raw_lef

# Signal pins, each with the edge it faces, its layer and its box
set pins {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set gaps [list \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      set edge west
      foreach {side gap} $gaps {
        if {$gap < [dict get $gaps $edge]} {
          set edge $side
        }
      }
      set along [expr {$edge in {west east} ? $y : $x}]
      set layer [[$box getTechLayer] getName]
      lappend pins [list $edge $along [$term getName] $layer $x $y \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Pin depth on each pin layer: how far the deepest pin shape reaches in
# from the west or east edge
set depth {}
foreach pin $pins {
  lassign $pin edge along name layer x y x1 y1 x2 y2
  if {$edge ni {west east}} {
    error "handoff: pin $name faces $edge"
  }
  set reach [expr {$edge eq "west" ? $x2 - [$die xMin] : [$die xMax] - $x1}]
  if {![dict exists $depth $layer] || $reach > [dict get $depth $layer]} {
    dict set depth $layer $reach
  }
}

# Obstructions. M1 to M7 hold the cells and the signal routes: each is
# blocked over the whole outline, so that the margin between core and die
# edge, where the pins' routes run, is covered too. On the pin layers a
# strip as deep as the pins stays open along the west and east edges, where
# the chip's wires reach the pins from outside.
set obstructions {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set inset [expr {[dict exists $depth $layer] ? [dict get $depth $layer] : 0}]
  lappend obstructions "    LAYER $layer ;"
  lappend obstructions [rect_line [expr {[$die xMin] + $inset}] [$die yMin] [expr {[$die xMax] - $inset}] [$die yMax]]
}

# M8 is blocked where the grid's straps run, and left free between them.
# M9 carries the straps alone, and these are the VDD and VSS pins, which
# keep other nets off them already; an obstruction over them would hide
# the supply pins from the chip's grid.
set straps {M8 {} M9 {}}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[dict exists $straps $layer]} {
        dict lappend straps $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {![llength [dict get $straps M8]]} {
  error "handoff: no M8 straps in the grid"
}
lappend obstructions "    LAYER M8 ;"
foreach box [lsort -unique [dict get $straps M8]] {
  lappend obstructions [rect_line {*}$box]
}

set pin_boxes {}
foreach name {VDD VSS} {
  foreach term [[$block findNet $name] getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach box [dict get $straps M9] {
  if {$box ni $pin_boxes} {
    error "handoff: M9 strap $box is no supply pin shape"
  }
}

# The writer's macro with the new obstructions in place of its own
set channel [open $raw_lef]
set lines [split [read $channel] "\n"]
close $channel
set output {}
set inside 0
set replaced 0
foreach line $lines {
  if {$line eq "  OBS"} {
    set inside 1
    lappend output $line {*}$obstructions
    incr replaced
    continue
  }
  if {$inside} {
    if {$line eq "  END"} {
      set inside 0
      lappend output $line
    }
    continue
  }
  if {$line eq "END jdec" && !$replaced} {
    lappend output "  OBS" {*}$obstructions "  END"
    incr replaced
  }
  lappend output $line
}
if {$replaced != 1} {
  error "handoff: the abstract's obstructions were not replaced"
}
set channel [open $handoff_dir/jdec.lef w]
puts -nonewline $channel [join $output "\n"]
close $channel
file delete $raw_lef
puts "handoff: abstract with [llength [dict get $straps M8]] M8 straps, [llength $pin_boxes] M9 supply straps,\
  pin depth $depth"

# Pin order: each signal pin with the edge it faces, its layer, the centre
# of its shape in um and its interface, along the west edge from south to
# north and then along the east edge.
proc interface_of {name} {
  if {$name in {clk reg_clk rst_n}} {
    return clock_reset
  }
  foreach prefix {m_axi bs pix reg scan} {
    if {[string match ${prefix}_* $name]} {
      return $prefix
    }
  }
  error "handoff: port $name belongs to no interface"
}

set channel [open $handoff_dir/jdec.pins w]
puts $channel "# pin edge layer x_um y_um interface"
foreach edge {west east} {
  foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge along name layer x y
    puts $channel [format "%s %s %s %s %s %s" $name $edge $layer [um $x] [um $y] [interface_of $name]]
  }
}
close $channel
puts "handoff: [llength $pins] pin shapes"
