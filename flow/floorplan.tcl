# Floorplan: outline from the scan-inserted cell area, macros by the data
# flow from west to east, rows, taps and pins.

source flow/setup.tcl

read_verilog build/synth/jdec.v
link_design jdec
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_flow_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Areas by query, for the whole and for each unit (the first part of a
# cell's name). Flops count at their scan twin's size, since the swap
# follows the floorplan.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set unit_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    incr flop_count
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  set unit [lindex [split [$inst getName] .] 0]
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}

proc area_of {units} {
  global unit_area
  set total 0.0
  foreach unit $units {
    if {![dict exists $unit_area $unit]} {
      error "floorplan: no cells of $unit"
    }
    set total [expr {$total + [dict get $unit_area $unit]}]
  }
  return $total
}

# Outline. The core height is a multiple of 2.16 um, so that rows (0.27 um)
# and M4 tracks (0.048 um) meet the macros' pins at both core edges, and the
# die is 4:1 with a 2.16 um margin. The outline was frozen with the RTL at
# the height whose core came nearest 52% utilization then, 47 steps of 2.16
# um (423.36 x 105.84 um); later cell area only raises the utilization.
set margin 2.16
set grid 2.16
set core_height [expr {47 * $grid}]
set core_width [expr {4 * ($core_height + 2 * $margin) - 2 * $margin}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

puts [format "floorplan: %d flops, cells %.0f um2 after scan, macros %.0f um2" $flop_count $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um (%.0f um2), die %.2f x %.2f um, utilization %.1f%%" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# Macros. Each is found by its wrapper's place in the hierarchy and set flush
# with the north or south core edge, N or FN only, on the site grid.
proc macro_named {pattern} {
  set found [get_cells -quiet $pattern]
  if {[llength $found] != 1} {
    error "floorplan: $pattern matches [llength $found] macros"
  }
  return [get_full_name $found]
}

proc macros_named {pattern} {
  lsort [lmap cell [get_cells -quiet $pattern] { get_full_name $cell }]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc put_macro {name x edge orientation} {
  global core_bottom core_top
  lassign [macro_size $name] width height
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {$edge eq "north" ? $core_top - $height : $core_bottom}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  return [expr {$x + $width}]
}

# Keep-out around every macro, for pin access and taps
set halo 1.08

# Lengths along the block. The cache's length follows from its macros and
# the output stage's from its buffers; the port logic with the entropy
# decoder and the register file (which holds the Huffman tables) to the
# west, and the IDCT to the east of the cache, share the rest by their
# areas. The cache control and the dequantizer fill the strip below the
# cache groups.
set channel 10.8
set output_strip 5.4
set group_width [expr {2 * [lindex [macro_size [lindex [macros_named u_ccache.*.u_macro] 0]] 0] + $channel}]
set cache_length [expr {4 * $group_width + 6 * $halo}]
set buffer_width [lindex [macro_size [lindex [macros_named u_upsample.*.u_macro] 0]] 0]
set output_length [expr {2 * $buffer_width + $channel + $output_strip}]
set port_area [area_of {u_axi_mgr u_regport u_bsfe}]
set west_area [expr {$port_area + [area_of {u_entropy u_csr}]}]
set idct_area [area_of u_idct]
set shared [expr {$core_width - $cache_length - $output_length}]
set west_length [expr {$shared * $west_area / ($west_area + $idct_area)}]
set port_length [expr {$west_length * $port_area / $west_area}]
puts [format "floorplan: port logic %.0f um2, with entropy decoder and registers %.0f um2, IDCT %.0f um2" \
  $port_area $west_area $idct_area]
puts [format "floorplan: west %.1f um (port logic %.1f um), cache %.1f um, IDCT %.1f um, output stage %.1f um" \
  $west_length $port_length $cache_length [expr {$shared - $west_length}] $output_length]

# The AC value SRAM sits on the south edge in the middle of the entropy
# decoder's part, its pins facing west to the window and code compare
# logic. No 42 um macro stands north of it.
set value_ram [macro_named u_entropy.*.u_macro]
lassign [macro_size $value_ram] value_width
set entropy_middle [expr {$core_left + ($port_length + $west_length) / 2}]
put_macro $value_ram [expr {$entropy_middle - $value_width / 2}] south R0

# Coefficient cache: four groups along the north edge. Each group is a pair,
# the first mirrored (FN) so that both macros' pins face a shared channel.
set cache_left [expr {$core_left + $west_length}]
set x $cache_left
for {set group 0} {$group < 4} {incr group} {
  set pair [macros_named u_ccache.g_group?${group}?.*.u_macro]
  if {[llength $pair] != 2} {
    error "floorplan: cache group $group has [llength $pair] macros"
  }
  set x [put_macro [lindex $pair 0] $x north MY]
  set x [put_macro [lindex $pair 1] [expr {$x + $channel}] north R0]
  set x [expr {$x + 2 * $halo}]
}
set cache_right [expr {$x - 2 * $halo}]
puts [format "floorplan: cache from %.2f to %.2f um" $cache_left $cache_right]

# Quantization tables on the south edge below the last group, where the
# dequantizer feeds the IDCT; a mirrored pair around a shared channel.
set quant_tables [macros_named u_dequant.*.u_macro]
lassign [macro_size [lindex $quant_tables 0]] quant_width
set x [expr {$cache_right - 2 * $quant_width - $channel}]
set x [put_macro [lindex $quant_tables 0] $x south MY]
put_macro [lindex $quant_tables 1] [expr {$x + $channel}] south R0

# Output stage against the east pins: MCU buffers on the north edge, chroma
# line buffers on the south edge, each a mirrored pair, with the upsampler
# between them. A strip at the east edge is left for the pixel registers.
# The IDCT takes the full height between the cache and the output stage.
set mcu_buffers [macros_named u_mcubuf.*.u_macro]
set line_buffers [macros_named u_upsample.*.u_macro]
set output_left [expr {$core_right - $output_length}]
set x [put_macro [lindex $mcu_buffers 0] $output_left north MY]
put_macro [lindex $mcu_buffers 1] [expr {$x + $channel}] north R0
set x [put_macro [lindex $line_buffers 0] $output_left south MY]
put_macro [lindex $line_buffers 1] [expr {$x + $channel}] south R0
puts [format "floorplan: IDCT from %.2f to %.2f um, output stage to %.2f um" \
  $cache_right $output_left $core_right]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# The channel of each mirrored pair carries both macros' pins. Left open,
# the placer filled it with cells and global routing overflowed there, so
# it gets a soft blockage: empty for global placement, usable by repair.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set channel_count 0
foreach left $macro_boxes {
  foreach right $macro_boxes {
    set gap [expr {[$right xMin] - [$left xMax]}]
    if {[$left yMin] == [$right yMin] && abs($gap - $channel * $dbu) < 0.06 * $dbu} {
      set blockage [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
      $blockage setSoft
      incr channel_count
    }
  }
}
puts "floorplan: $channel_count macro channels blocked for placement"

# rows and taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# Scan pins in chain order: scan_in[i] on the west edge and scan_out[i] on
# the east edge, each at the middle of the i-th of twelve strips from the
# south, so that the stitch by height joins chain i to both of its pins.
set die [[ord::get_db_block] getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set strip_height [expr {[$die dy] / double($dbu) / 12}]
for {set chain 0} {$chain < 12} {incr chain} {
  set y [expr {$die_bottom + ($chain + 0.5) * $strip_height}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M4 -location [list $die_left $y] \
    -pin_size {0.084 0.024} -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M4 -location [list $die_right $y] \
    -pin_size {0.084 0.024} -force_to_die_boundary
}

# Other pins: ports on the west edge, pixels on the east, none on north or
# south, on M4 and M6, each where release 2.0 placed it. The pin placer
# ordered them by the netlist, so the 1 GHz netlist moved 759 of them;
# flow/pin_map.txt, written by scripts/pin_list.py from release 2.0's
# layout, keeps the pins and their order for every later netlist.
set tech [ord::get_db_tech]
set channel [open flow/pin_map.txt]
set mapped 0
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name direction layer_name x0 y0 x1 y1 x y orientation
  if {[string match {scan_in\[*} $name] || [string match {scan_out\[*} $name]} {
    continue
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "floorplan: the pin map names $name, which the netlist lacks"
  }
  foreach old_pin [$bterm getBPins] {
    odb::dbBPin_destroy $old_pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer $layer_name] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  $pin setPlacementStatus PLACED
  incr mapped
}
close $channel
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![llength [$bterm getBPins]]} {
    error "floorplan: port [$bterm getName] has no place in the pin map"
  }
}
puts "floorplan: $mapped pins placed from the pin map"

save_stage 1_floorplan
