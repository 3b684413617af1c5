# Abstract and pin order of the routed block

source flow/handoff_setup.tcl
read_db $build_dir/final.odb

write_abstract_lef $handoff_dir/jdec.lef

# Pin order: each signal pin with the edge it faces, its layer and the
# centre of its shape in um, along each edge from south to north or from
# west to east.
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {double([$block getDefUnits])}]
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
      lappend pins [list $edge $along [$term getName] [[$box getTechLayer] getName] $x $y]
    }
  }
}

set channel [open $handoff_dir/jdec.pins w]
puts $channel "# pin edge layer x_um y_um"
foreach edge {west east south north} {
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge along name layer x y
    puts $channel [format "%s %s %s %.3f %.3f" $name $edge $layer [expr {$x / $scale}] [expr {$y / $scale}]]
  }
}
close $channel
puts "handoff: [llength $pins] pin shapes"
