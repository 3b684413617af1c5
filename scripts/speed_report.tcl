# Setup at SS and hold at FF of a routed layout in one mode at one speed
# grade, with given parasitics, as paths in JSON for scripts/speed_table.py:
# every setup endpoint under the setup margin and every hold endpoint under
# the hold margin, one path each, and the worst ten setup paths in full.
# Environment: SPEED_DB, SPEED_SPEF_SS, SPEED_SPEF_FF, SPEED_PERIOD_PS,
# SPEED_MODE (func, shift), SPEED_OUT (file prefix), SPEED_SETUP_MARGIN_PS
# (default 0), SPEED_HOLD_MARGIN_PS (default 30).

source flow/corners.tcl
set ::env(CORE_PERIOD_PS) $::env(SPEED_PERIOD_PS)

read_db $::env(SPEED_DB)
read_spef -corner ss $::env(SPEED_SPEF_SS)
read_spef -corner ff $::env(SPEED_SPEF_FF)
set ::clock_tree_built 1
read_sdc constraints/jdec_$::env(SPEED_MODE).sdc
set_propagated_clock [all_clocks]

# The port budgets asked for arrivals while the SDC was read; the loads set
# there reach the delays once the parasitics are read again.
read_spef -corner ss $::env(SPEED_SPEF_SS)
read_spef -corner ff $::env(SPEED_SPEF_FF)
set_cmd_units -time ns -capacitance fF

set setup_margin 0.0
if {[info exists ::env(SPEED_SETUP_MARGIN_PS)]} {
  set setup_margin [expr {$::env(SPEED_SETUP_MARGIN_PS) / 1000.0}]
}
set hold_margin 0.030
if {[info exists ::env(SPEED_HOLD_MARGIN_PS)]} {
  set hold_margin [expr {$::env(SPEED_HOLD_MARGIN_PS) / 1000.0}]
}
set prefix $::env(SPEED_OUT)

set summary [open $prefix.summary w]
puts $summary "mode $::env(SPEED_MODE)"
puts $summary "period_ps $::env(SPEED_PERIOD_PS)"
puts $summary "setup_margin_ns $setup_margin"
puts $summary "hold_margin_ns $hold_margin"
puts $summary [format "worst_setup_ss_ns %.6f" [worst_slack -max -corner ss]]
puts $summary [format "total_setup_ss_ns %.6f" [total_negative_slack -max -corner ss]]
puts $summary [format "worst_hold_ff_ns %.6f" [worst_slack -min -corner ff]]
puts $summary [format "total_hold_ff_ns %.6f" [total_negative_slack -min -corner ff]]

# Memories in Liberty are macros, not registers, to the timer.
set macros {}
foreach lib_cell [get_lib_cells */*] {
  if {[get_property $lib_cell is_memory]} {
    lappend macros [get_name $lib_cell]
  }
}
puts $summary "macros [lsort -unique $macros]"
puts $summary "registers [llength [all_registers -cells]]"
close $summary

report_checks -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $setup_margin -sort_by_slack -format json > $prefix.setup.json
report_checks -path_delay min -corner ff -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $hold_margin -sort_by_slack -format json > $prefix.hold.json
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 4 > $prefix.worst.rpt
puts "speed_report: done"
