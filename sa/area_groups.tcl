# ==============================================================
# area_groups.tcl  Standard-cell area by group of one database
# ==============================================================

read_db $::env(AREA_ODB)
if {[info exists ::env(AREA_EDIT)] && $::env(AREA_EDIT) ne ""} {
  source $::env(AREA_EDIT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# --------------------------------------------------------------
# Synthesis netlist
# --------------------------------------------------------------

# Cells that keep their synthesis name and master (or its scan twin)
# are logic. The synthesis database of the same flow folder is read
# beside the stage's, unless AREA_SYNTH_ODB names another.
set synth_odb [file join [file dirname $::env(AREA_ODB)] 1_synth.odb]
if {[info exists ::env(AREA_SYNTH_ODB)] && $::env(AREA_SYNTH_ODB) ne ""} {
  set synth_odb $::env(AREA_SYNTH_ODB)
}
if {![file exists $synth_odb]} {
  puts "area_groups: no synthesis database $synth_odb"
  exit 1
}
set synth_masters [dict create]
if {[file normalize $synth_odb] eq [file normalize $::env(AREA_ODB)]} {
  set synth_block $block
} else {
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db $synth_odb
  set synth_block [[$synth_db getChip] getBlock]
}
foreach inst [$synth_block getInsts] {
  dict set synth_masters [$inst getName] [[$inst getMaster] getName]
}
if {$synth_block ne $block} { odb::dbDatabase_destroy $synth_db }

# --------------------------------------------------------------
# Rules
# --------------------------------------------------------------

set groups {
  logic   "logic and flops"
  clock   "clock tree and gates"
  port    "port buffers"
  repair  "repair buffers, resized"
  hold    "hold buffers"
  spare   "spares"
  antenna "antenna diodes"
  tie     "tie cells"
}
set apart {
  fill   "fill and decap"
  tap    "tap cells"
  macros "macros"
}

# Names that the stages after synthesis give their cells: the tree
# builders (lp/cts.tcl, and TritonCTS with its split buffers in A's
# flow), the ECO's delay cells and the fix stage's macro buffers, and
# the resizer's own prefixes
set clock_names   {^clk_(core|cap)_ ^clock_enable_and_[0-9]+$ ^(clkbuf|clkload|delaybuf)[_0-9] ^clock_split_[0-9]+$}
set hold_names    {^hold[0-9]+$ ^eco_delay_[0-9]+$}
set port_names    {^(input|output)[0-9]+$ ^(scan_en|test_mode)_input[0-9]*$}
set repair_names  {^(place|wire|fanout|load_slew|max_cap|max_length|rebuffer|split|clone|buffer|gain)[0-9]+$ ^fix_macro_[0-9]+$}

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[regexp $pattern $name]} { return 1 }
  }
  return 0
}

# Sign-off counts a row cell only if it has a signal pin
proc has_signal {master} {
  if {![info exists ::signal_cache($master)]} {
    set ::signal_cache($master) 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set ::signal_cache($master) 1; break }
    }
  }
  return $::signal_cache($master)
}

proc is_buffer {master} {
  return [string match sg13g2_buf_* [$master getName]]
}

# A buffer alone on the net of an input port, or driving an output
# port. The repair stage also makes placement's long-wire buffers on
# pass-through inputs into pin buffers.
proc on_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![llength [$net getBTerms]]} continue
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && ![string match sg13g2_antenna* [[[$other getInst] getMaster] getName]]} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$iterm isInputSignal] && [$bterm getIoType] eq "INPUT" && $loads == 1} { return 1 }
      if {[$iterm isOutputSignal] && [$bterm getIoType] eq "OUTPUT"} { return 1 }
    }
  }
  return 0
}

proc classify {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]

  if {[$master isBlock]} { return macros }
  if {[regexp {^sg13g2_(fill|decap)_} $master_name]} {
    return [expr {[has_signal $master] ? "" : "fill"}]
  }
  if {$type eq "CORE_WELLTAP"} { return tap }
  if {![string match CORE* $type] || ![has_signal $master]} { return "" }

  if {[string match spare_* $name]} { return spare }
  if {[string match sg13g2_tie* $master_name]} { return tie }
  if {$type eq "CORE_ANTENNACELL" || [string match sg13g2_antenna* $master_name]} { return antenna }
  if {[string match *lgcp* $master_name]} { return clock }

  if {[dict exists $::synth_masters $name]} {
    set synthesized [dict get $::synth_masters $name]
    regsub {^sg13g2_df} $synthesized sg13g2_sdf twin
    return [expr {$master_name in [list $synthesized $twin] ? "logic" : "repair"}]
  }

  if {[matches $::clock_names $name]} { return clock }
  if {[matches $::hold_names $name]} { return hold }
  if {[matches $::port_names $name] || ([is_buffer $master] && [on_port $inst])} { return port }
  if {[matches $::repair_names $name]} { return repair }
  return ""
}

# --------------------------------------------------------------
# Sums
# --------------------------------------------------------------

foreach {group title} [concat $groups $apart] {
  set count($group) 0
  set area($group) 0
}
set unclassified {}
foreach inst [$block getInsts] {
  set group [classify $inst]
  if {$group eq ""} {
    lappend unclassified "[$inst getName] ([[$inst getMaster] getName])"
    continue
  }
  set master [$inst getMaster]
  incr count($group)
  incr area($group) [expr {[$master getWidth] * [$master getHeight]}]
}

if {[llength $unclassified]} {
  foreach entry [lrange $unclassified 0 49] { puts "unclassified: $entry" }
  puts "area_groups: [llength $unclassified] unclassified in $::env(AREA_ODB)"
  exit 1
}

proc um2 {value} {
  return [expr {$value / double($::dbu) / $::dbu}]
}

set cells 0
set cell_area 0
foreach {group title} $groups {
  incr cells $count($group)
  incr cell_area $area($group)
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy]}]
# Synthesis has no core yet
set utilization -
if {$core_area} {
  set utilization [format %.4f [expr {100.0 * ($cell_area + $area(macros)) / $core_area}]]
}

# --------------------------------------------------------------
# Table
# --------------------------------------------------------------

puts ""
puts "Standard-cell area of $::env(AREA_ODB)"
puts ""
puts [format "%-26s %9s %14s %7s" group cells "area (um2)" share]
foreach {group title} $groups {
  puts [format "%-26s %9d %14.2f %6.2f%%" $title $count($group) [um2 $area($group)] \
    [expr {$cell_area ? 100.0 * $area($group) / $cell_area : 0}]]
}
puts [format "%-26s %9d %14.2f" "standard cells" $cells [um2 $cell_area]]
puts ""
foreach {group title} $apart {
  puts [format "%-26s %9d %14.2f" "$title, apart" $count($group) [um2 $area($group)]]
}
puts [format "%-26s %9s %14.2f" "core" "" [um2 $core_area]]
puts [format "%-26s %9s %14s" "utilization" "" [expr {$core_area ? [format %.2f%% $utilization] : "-"}]]
puts ""

foreach {group title} $groups {
  puts [format "group\t%s\t%d\t%.4f" $group $count($group) [um2 $area($group)]]
}
foreach {group title} $apart {
  puts [format "apart\t%s\t%d\t%.4f" $group $count($group) [um2 $area($group)]]
}
puts [format "total\tcells\t%d\t%.4f" $cells [um2 $cell_area]]
puts [format "core\tarea\t-\t%.4f" [um2 $core_area]]
puts "utilization\tpercent\t-\t$utilization"
