# Setup and hold in scan capture on the routed layout with its extracted
# parasitics, at SS and FF; fails on a slack under the margin.
# Environment: CAPTURE_DB, CAPTURE_SPEF, CAPTURE_SDC, CAPTURE_HOLD_MARGIN
# (ps, default 0).

source flow/corners.tcl

read_db $::env(CAPTURE_DB)
read_spef $::env(CAPTURE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CAPTURE_SDC)
set_propagated_clock [all_clocks]

set hold_margin 0.0
if {[info exists ::env(CAPTURE_HOLD_MARGIN)]} {
  set hold_margin $::env(CAPTURE_HOLD_MARGIN)
}

# The register port's flops, and the data pins on both sides of the paths
# that function cuts: the request and acknowledge levels into their
# synchronizers and the held request and read data.
set port_registers [all_registers -clock reg_clk]
if {![llength $port_registers]} {
  puts "check_capture: FAIL, no register port flops found"
  exit 1
}
set port_names {}
foreach register $port_registers {
  dict set port_names [get_full_name $register] 1
}
set core_registers {}
foreach register [all_registers -clock clk] {
  if {![dict exists $port_names [get_full_name $register]]} {
    lappend core_registers $register
  }
}
set port_data [get_pins -of_objects $port_registers -filter "name == D"]
set core_data [get_pins -of_objects $core_registers -filter "name == D"]

set failures 0
foreach corner {ss ff} {
  puts "check_capture: corner $corner"
  report_checks -path_delay min -corner $corner -from $port_registers -to $core_data -format end -group_path_count 5
  report_checks -path_delay min -corner $corner -from $core_registers -to $port_data -format end -group_path_count 5
  report_checks -path_delay min -corner $corner -from $port_registers -to $core_data -fields {slew cap input_pins}
  report_checks -path_delay min -corner $corner -group_path_count 3 -format end
  report_checks -path_delay max -corner $corner -group_path_count 3 -format end

  foreach {side margin} [list min $hold_margin max 0.0] {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      puts "check_capture: FAIL, no $side path at $corner"
      incr failures
      continue
    }
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set check [expr {$side eq "min" ? "hold" : "setup"}]
    if {$slack < $margin} {
      puts [format "check_capture: FAIL, %s slack %.1f ps at %s, under %.1f ps, at %s" $check $slack $corner $margin $endpoint]
      incr failures
    } else {
      puts [format "check_capture: %s slack %.1f ps at %s, at %s" $check $slack $corner $endpoint]
    }
  }
}

if {$failures} {
  puts "check_capture: FAIL, $failures checks"
  exit 1
}
puts "check_capture: PASS"
