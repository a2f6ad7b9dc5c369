# ==============================================================
# clock_report.tcl  Clock skew, insertion delay and port spread
# ==============================================================

source flow/stage.tcl
load_stage [file tail $::env(CLOCK_ODB)]
if {![info exists ::clock_tree_built]} {
  utl::error FLW 60 "$::env(CLOCK_ODB) has no clock tree"
}
set parasitics [load_parasitics $::env(CLOCK_ODB)]

# --------------------------------------------------------------
# Register clock pins by clock
# --------------------------------------------------------------

proc clock_pin {inst} {
  foreach pin [get_pins -quiet [get_full_name $inst]/*] {
    if {[get_property $pin is_register_clock]} { return $pin }
  }
  return ""
}

set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  dict lappend sinks [get_name [lindex $clocks 0]] $pin
}
if {![dict size $sinks]} {
  utl::error FLW 61 "no register clock pins found"
}

# Arrival of the rising clock edge at a pin, at one corner
proc arrival {pin corner delay} {
  set value [get_property $pin arrival_${delay}_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    utl::error FLW 62 "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# --------------------------------------------------------------
# Port registers
# --------------------------------------------------------------

set port_pins [dict create clk_core {} clk_cap {}]
set port_groups {
  clk_core {s_axis_* m_axis_tready} {s_axis_tready m_axis_*}
  clk_cap  {cap_in_*}               {cap_out_*}
}
# The first register behind each input and the last one ahead of each
# output, found as the ends of the port paths
foreach {clock inputs outputs} $port_groups {
  set insts {}
  foreach path [find_timing_paths -from [get_ports $inputs] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend insts [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  }
  foreach path [find_timing_paths -to [get_ports $outputs] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend insts [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
  }
  foreach inst [lsort -unique $insts] {
    set pin [clock_pin [get_cells $inst]]
    if {$pin ne ""} { dict lappend port_pins $clock $pin }
  }
  if {![llength [dict get $port_pins $clock]]} {
    utl::error FLW 63 "no port registers found on $clock"
  }
}

# --------------------------------------------------------------
# Report
# --------------------------------------------------------------

set name [file rootname [file tail $::env(CLOCK_ODB)]]
set report [open $report_dir/${name}_clock.rpt w]
puts $report "parasitics: $parasitics"
puts $report ""
puts $report [format "%-9s %-6s %7s %10s %10s %10s %10s %8s %10s" \
  clock corner sinks "min (ns)" "max (ns)" "mean (ns)" "skew (ns)" ports "spread (ns)"]
foreach clock [dict keys $sinks] {
  foreach corner {slow fast} delay {max min} {
    set values {}
    foreach pin [dict get $sinks $clock] {
      lappend values [arrival $pin $corner $delay]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set spread 0.0
    foreach pin [dict get $port_pins $clock] {
      set spread [expr {max($spread, abs([arrival $pin $corner $delay] - $mean))}]
    }
    puts $report [format "%-9s %-6s %7d %10.3f %10.3f %10.3f %10.3f %8d %10.3f" \
      $clock $corner [llength $values] $low $high $mean [expr {$high - $low}] \
      [llength [dict get $port_pins $clock]] $spread]
  }
}
close $report
puts [exec cat $report_dir/${name}_clock.rpt]
