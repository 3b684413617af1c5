# Constraints of both modes as the routed block resolves them: the port
# budgets' reference pins become the registers that sit at the mean clock
# arrival at SS. The port delays are then gathered by interface, each group
# under a line that names the interface and its budget.

source flow/handoff_setup.tcl
read_corner SS
read_db $layout_dir/final.odb
read_spef $handoff_dir/jdec_SS_TT_FF.spef
set ::clock_tree_built 1

set interface_names {
  m_axi "AXI4 manager (m_axi_*, with m_axi_aresetn)"
  bs "bitstream input (bs_*)"
  pix "pixel output (pix_*)"
  reg "register port (reg_*, with reg_rst_n)"
  scan "scan (scan_*)"
  clock_reset "core clock, register port clock and core reset (clk, reg_clk, rst_n)"
}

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

# Port delays of one written file, one line a group of ports that share
# clock, edge, value and reference pin, by interface
proc group_port_delays {file mode source} {
  global interface_names
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel

  set before {}
  set after {}
  set groups {}
  set count 0
  foreach line $lines {
    if {![string match {set_input_delay *} $line] && ![string match {set_output_delay *} $line]} {
      if {$count} {
        lappend after $line
      } else {
        lappend before $line
      }
      continue
    }
    if {![regexp {^(set_(input|output)_delay .*) \[get_ports \{([^\}]+)\}\]$} $line -> command kind port]} {
      error "handoff: $file: unread port delay: $line"
    }
    incr count
    set interface [interface_of $port]
    dict lappend groups $interface [list $command $kind $port]
  }
  if {!$count} {
    error "handoff: $file has no port delays"
  }

  set section {}
  foreach {interface title} $interface_names {
    if {![dict exists $groups $interface]} {
      continue
    }
    set budgets {}
    set ports {}
    foreach entry [dict get $groups $interface] {
      lassign $entry command kind port
      regexp {^set_\w+ (\S+) -clock \[get_clocks \{?(\w+)\}?\]} $command -> value clock
      set side [expr {[string match {* -max *} $command] ? "max" : "min"}]
      dict set budgets "$kind delay on $clock, $side" [format %g $value] 1
      dict lappend ports $command $port
    }
    lappend section "" "# $title"
    dict for {label values} $budgets {
      lappend section "#   $label [join [lsort -real [dict keys $values]] {, }] ps"
    }
    dict for {command names} $ports {
      lappend section "$command \[get_ports {$names}\]"
    }
  }

  set header [list \
    "# jdec, $mode mode: written by flow/handoff_sdc.tcl from $source on the routed block." \
    "# Port delays count from the mean clock arrival at the block's registers, the" \
    "# reference pin of each, and are gathered by interface with their budgets in ps."]
  set channel [open $file w]
  puts $channel [join [concat $header $before $section {""} $after] "\n"]
  close $channel
  puts "handoff: $file, $count port delays in [dict size $groups] interfaces"
}

# function at each speed grade: 900 MHz, then 1 GHz
set ::env(CORE_PERIOD_PS) 1111
set_mode func
define_scene func_ss -mode func -liberty [corner_libraries SS]
read_sdc constraints/jdec_func.sdc
write_sdc -mode func -map_hpins $handoff_dir/jdec_func.sdc
group_port_delays $handoff_dir/jdec_func.sdc "func (900 MHz)" "constraints/jdec_func.sdc at CORE_PERIOD_PS 1111"

set ::env(CORE_PERIOD_PS) 1000
set_mode func_1ghz
define_scene func_1ghz_ss -mode func_1ghz -liberty [corner_libraries SS]
read_sdc constraints/jdec_func.sdc
write_sdc -mode func_1ghz -map_hpins $handoff_dir/jdec_func_1ghz.sdc
group_port_delays $handoff_dir/jdec_func_1ghz.sdc "func (1 GHz)" "constraints/jdec_func.sdc at CORE_PERIOD_PS 1000"

set_mode shift
define_scene shift_ss -mode shift -liberty [corner_libraries SS]
read_sdc constraints/jdec_shift.sdc
write_sdc -mode shift -map_hpins $handoff_dir/jdec_shift.sdc
group_port_delays $handoff_dir/jdec_shift.sdc shift constraints/jdec_shift.sdc

# Both files read back as the chip would read them, each in a mode of its own
foreach mode {func func_1ghz shift} {
  set_mode ${mode}_check
  define_scene ${mode}_check_ss -mode ${mode}_check -liberty [corner_libraries SS]
  read_sdc $handoff_dir/jdec_$mode.sdc
  puts "handoff: $handoff_dir/jdec_$mode.sdc read back, [llength [all_clocks]] clocks"
}
