# ==============================================================
# power_groups.tcl  Sign-off power split by clock level and group
# ==============================================================

# Reads a final database and sign-off's per-instance power table, and
# adds each instance's power to one group: clock cells by their level
# below the clock pin, clock gates, registers, SRAMs, hold buffers and
# the data logic.
read_db $::env(POWER_ODB)
set block [ord::get_db_block]

# --------------------------------------------------------------
# Instance power
# --------------------------------------------------------------

set table [open $::env(POWER_TSV)]
set header [split [gets $table] "\t"]
set name_column [lsearch -regexp $header {^(instance|name)$}]
set total_column [lsearch -regexp $header {^total}]
if {$name_column < 0 || $total_column < 0} {
  error "power_groups: no instance or total column in $::env(POWER_TSV): $header"
}
set scale [expr {[string match *_w* [lindex $header $total_column]] ? 1e3 :
                 [string match *_uw* [lindex $header $total_column]] ? 1e-3 : 1.0}]
set power [dict create]
set rows 0
while {[gets $table line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != [llength $header]} {
    error "power_groups: line [expr {$rows + 2}] has [llength $fields] fields, the header [llength $header]"
  }
  dict set power [lindex $fields $name_column] [expr {[lindex $fields $total_column] * $scale}]
  incr rows
}
close $table

# --------------------------------------------------------------
# Clock network by level
# --------------------------------------------------------------

proc is_gate {master} { return [string match *lgcp* $master] }

# Buffers, inverters and delay cells from each clock pin down to the
# registers, the SRAMs and the gates' outputs; a gate counts as one level
set level [dict create]
set frontier {}
foreach clock {clk_core clk_cap} {
  lappend frontier [list [[$block findBTerm $clock] getNet] 1]
}
while {[llength $frontier]} {
  set next {}
  foreach entry $frontier {
    lassign $entry net depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $level [string map {\\ ""} [$inst getName]]]} continue
      if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master] && ![is_gate $master]} continue
      if {[is_gate $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      dict set level [string map {\\ ""} [$inst getName]] $depth
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  set frontier $next
}

# --------------------------------------------------------------
# Groups
# --------------------------------------------------------------

set groups [dict create]
set counts [dict create]
set unmatched 0
set physical 0
# The table names instances without the database's escapes
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {fill|tap|antenna|decap} $master_name]} {
    incr physical
    continue
  }
  if {![dict exists $power $name]} {
    incr unmatched
    continue
  }
  if {[$master isBlock]} {
    set group "SRAMs"
  } elseif {[is_gate $master_name]} {
    set group "clock gates"
  } elseif {[dict exists $level $name]} {
    set group [format "clock cells, level %02d" [dict get $level $name]]
  } elseif {[string match hold* $name] || [string match eco_delay_* $name]} {
    set group "hold buffers"
  } elseif {[regexp {^sg13g2_(s?df|dl[lh])} $master_name]} {
    set group "registers"
  } else {
    set group "data logic"
  }
  if {![dict exists $groups $group]} { dict set groups $group 0.0 }
  dict set groups $group [expr {[dict get $groups $group] + [dict get $power $name]}]
  dict incr counts $group
}

set total 0.0
puts [format "%-28s %8s %10s" group cells "power (mW)"]
foreach group [lsort [dict keys $groups]] {
  puts [format "%-28s %8d %10.2f" $group [dict get $counts $group] [dict get $groups $group]]
  set total [expr {$total + [dict get $groups $group]}]
}
puts [format "%-28s %8s %10.2f" total "" $total]
puts "instances in the table: $rows, fill, tap and diode cells left out: $physical, cells without a row: $unmatched"
if {$unmatched} {
  error "power_groups: $unmatched cells have no power row"
}

# The groups must add up to sign-off's own figures of the same run
package require json
set report [open $::env(POWER_REPORT)]
set figures [dict get [json::json2dict [read $report]] figures]
close $report
set clock_total [dict get $groups "clock gates"]
dict for {group value} $groups {
  if {[string match "clock cells*" $group]} { set clock_total [expr {$clock_total + $value}] }
}
foreach {figure value} [list power_mw $total clock_power_mw $clock_total \
                          sequential_power_mw [dict get $groups registers] macro_power_mw [dict get $groups SRAMs]] {
  set signed [dict get $figures $figure]
  puts [format "%-22s groups %9.3f  sign-off %9.3f" $figure $value $signed]
  if {abs($value - $signed) > 0.01} {
    error "power_groups: $figure differs from sign-off's"
  }
}
