# ==============================================================
# clock_report.tcl  Clock skew, insertion and SRAM lead of hs
# ==============================================================

# The derivative's report with the SRAM clock pins taken out of the
# register figures. The SRAM pins hang on a tap of their own and are
# clocked early by design, so they get a line of their own with their
# lead on the registers' mean.

source flow/stage.tcl
source flow/rc_corners.tcl
load_stage [file tail $::env(CLOCK_ODB)]
if {![info exists ::clock_tree_built]} {
  utl::error FLW 60 "$::env(CLOCK_ODB) has no clock tree"
}

# Each corner reads the SPEF with its own wire capacitance, as sign-off
# does, and a database without one gets the placement estimate
set spef $flow_build/[file rootname [file tail $::env(CLOCK_ODB)]].spef
if {[file exists $spef]} {
  read_corner_parasitics $spef
  set parasitics "extracted, slow and fast RC"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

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
set sram_sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    dict lappend sram_sinks [get_name [lindex $clocks 0]] $pin
  } else {
    dict lappend sinks [get_name [lindex $clocks 0]] $pin
  }
}
if {[llength [dict get $sram_sinks clk_core]] != 17} {
  utl::error FLW 65 "[llength [dict get $sram_sinks clk_core]] SRAM clock pins found on clk_core, 17 expected"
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
    dict set register_mean $clock $corner $mean
  }
}

# --------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------

puts $report ""
puts $report "SRAM clock pins against the registers' mean arrival (lead = register mean - SRAM arrival)"
puts $report ""
puts $report [format "%-9s %-6s %7s %10s %10s %10s %10s %10s" \
  clock corner pins "min (ns)" "max (ns)" "mean (ns)" "min lead" "max lead"]
dict for {clock pins} $sram_sinks {
  foreach corner {slow fast} delay {max min} {
    set values [lmap pin $pins { arrival $pin $corner $delay }]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set reference [dict get $register_mean $clock $corner]
    puts $report [format "%-9s %-6s %7d %10.3f %10.3f %10.3f %10.3f %10.3f" \
      $clock $corner [llength $values] $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [expr {$reference - $high}] [expr {$reference - $low}]]
  }
}

# --------------------------------------------------------------
# Sink groups
# --------------------------------------------------------------

# The tree above a sink, from its pin up to the clock port. Returns the
# number of buffers, inverters and delay cells, the number of clock
# gates, and the clock gate nearest to the sink.
proc tree_above {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set buffers 0
  set gates 0
  set nearest_gate ""
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} break
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate ; break }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      incr gates
      if {$nearest_gate eq ""} { set nearest_gate [$inst getName] }
      set iterm [$inst findITerm CLK]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] ||
              [string match sg13g2_dlygate* $master]} {
      incr buffers
      set iterm [$inst findITerm A]
    } else {
      utl::error FLW 64 "clock path through $master ([$inst getName]) not understood"
    }
  }
  return [list $buffers $gates $nearest_gate]
}

# Region of a sink by its instance name
proc sink_region {inst_name is_macro} {
  if {$is_macro} { return "sram $inst_name" }
  if {[string match spare_* $inst_name]} { return "spare flops" }
  if {[regexp {^lane\[(\d)\]} $inst_name -> lane]} { return "lane $lane" }
  if {[regexp {^(u_passthrough)} $inst_name]} { return "pass-through" }
  return "hub"
}

set group_arrivals [dict create]
set group_depths [dict create]
set gate_arrivals [dict create]
set port_set [dict create]
foreach clock [dict keys $port_pins] {
  foreach pin [dict get $port_pins $clock] { dict set port_set [get_full_name $pin] 1 }
}
foreach clock [dict keys $sinks] {
  set pins [dict get $sinks $clock]
  if {[dict exists $sram_sinks $clock]} { lappend pins {*}[dict get $sram_sinks $clock] }
  foreach pin $pins {
    set inst [get_cells -of_objects $pin]
    set inst_name [get_full_name $inst]
    set is_macro [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
    lassign [tree_above $pin] buffers gates nearest_gate
    set gated [expr {$gates ? "gated" : "free"}]
    set groups [list "$clock [sink_region $inst_name $is_macro]"]
    if {!$is_macro} { lappend groups "$clock [sink_region $inst_name 0] $gated" }
    if {[dict exists $port_set [get_full_name $pin]]} { lappend groups "$clock port registers" }
    set values [list [arrival $pin slow max] [arrival $pin fast min]]
    foreach group $groups {
      dict lappend group_arrivals $group $values
      dict lappend group_depths $group [list $buffers $gates]
    }
    if {$nearest_gate ne ""} { dict lappend gate_arrivals $nearest_gate $values }
  }
}

proc spread_line {name entries} {
  set slow {}
  set fast {}
  foreach entry $entries {
    lappend slow [lindex $entry 0]
    lappend fast [lindex $entry 1]
  }
  set count [llength $slow]
  return [format "%-34s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $name $count \
    [tcl::mathfunc::min {*}$slow] [expr {[tcl::mathop::+ {*}$slow] / $count}] [tcl::mathfunc::max {*}$slow] \
    [tcl::mathfunc::min {*}$fast] [expr {[tcl::mathop::+ {*}$fast] / $count}] [tcl::mathfunc::max {*}$fast]]
}

puts $report ""
puts $report "Arrival by sink group (ns) and cells above the sink (buffers, inverters and delay cells, clock gates)"
puts $report ""
puts $report [format "%-34s %6s %8s %8s %8s %8s %8s %8s %12s %8s" group sinks \
  "slow min" "mean" "max" "fast min" "mean" "max" buffers gates]
foreach group [lsort -dictionary [dict keys $group_arrivals]] {
  set buffers {}
  set gates {}
  foreach depth [dict get $group_depths $group] {
    lappend buffers [lindex $depth 0]
    lappend gates [lindex $depth 1]
  }
  puts $report [format "%s %12s %8s" [spread_line $group [dict get $group_arrivals $group]] \
    "[tcl::mathfunc::min {*}$buffers]-[tcl::mathfunc::max {*}$buffers]" \
    "[tcl::mathfunc::min {*}$gates]-[tcl::mathfunc::max {*}$gates]"]
}

# Gates whose registers spread most, worst first
set gate_lines {}
foreach gate [dict keys $gate_arrivals] {
  set slow {}
  foreach entry [dict get $gate_arrivals $gate] { lappend slow [lindex $entry 0] }
  lappend gate_lines [list [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}] $gate]
}
puts $report ""
puts $report "Registers behind each clock gate: [llength $gate_lines] gates, the 20 widest spreads"
puts $report ""
foreach line [lrange [lsort -real -decreasing -index 0 $gate_lines] 0 19] {
  puts $report [spread_line [lindex $line 1] [dict get $gate_arrivals [lindex $line 1]]]
}

# --------------------------------------------------------------
# SRAM paths with the lead
# --------------------------------------------------------------

# The lead helps the reads and takes from the write side's setup, and
# the earlier macro clock moves read hold. Both sides at both corners,
# in the mode that the flow reads (func).
proc worst_path {pins corner delay} {
  set path [lindex [find_timing_paths -to $pins -corner $corner -path_delay $delay -group_path_count 1] 0]
  if {$path eq ""} {
    utl::error FLW 66 "no $delay path at the $corner corner to [llength $pins] SRAM pins"
  }
  return [format "%8.3f  %s <- %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
set sram_inputs {}
foreach pattern {*u_macro/?_ADDR* *u_macro/?_DIN* *u_macro/?_BM* *u_macro/?_MEN *u_macro/?_WEN *u_macro/?_REN} {
  lappend sram_inputs {*}[get_pins -quiet -hierarchical $pattern]
}
set read_registers [get_pins -quiet -hierarchical {*u_sram.read_data*_reg/D envelope_table.read_data*_reg/D}]
if {![llength $sram_inputs] || ![llength $read_registers]} {
  utl::error FLW 67 "SRAM input pins ([llength $sram_inputs]) or read registers ([llength $read_registers]) not found"
}
puts $report ""
puts $report "SRAM paths, worst slack (ns), func mode"
puts $report ""
puts $report "  write side setup, slow: [worst_path $sram_inputs slow max]"
puts $report "  write side hold, fast:  [worst_path $sram_inputs fast min]"
puts $report "  read side setup, slow:  [worst_path $read_registers slow max]"
puts $report "  read side hold, fast:   [worst_path $read_registers fast min]"

close $report
puts [exec cat $report_dir/${name}_clock.rpt]
