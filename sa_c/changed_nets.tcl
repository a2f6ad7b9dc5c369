# ==============================================================
# changed_nets.tcl  Wire length by layer of the C stepping's nets
# ==============================================================

read_db $::env(NETS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

set listing [open $::env(NETS_LIST) r]
set names [split [string trim [read $listing]] \n]
close $listing

set listing [open $::env(NETS_CROSSING) r]
set crossing [split [string trim [read $listing]] \n]
close $listing

set path_codes  [lmap name {PATH JUNCTION SHORT VWIRE} { set odb::dbWireDecoder_$name }]
set point_codes [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]

proc value_of {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

set report [open $::env(NETS_REPORT) w]
puts $report [format "%-44s %4s %s %9s %7s" net pins [join [lmap layer [lrange $layers 0 4] { format %8s $layer }] ""] total upper]
set totals {}
set crossing_totals {}
set missing 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $report "$name: not in the database"
    incr missing
    continue
  }
  set pins [llength [$net getITerms]]
  if {$pins < 2} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts $report "$name: no wire"
    incr missing
    continue
  }

  # Segment lengths, centre to centre, by layer
  set length {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set path_start 1
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in $path_codes} {
      set path_start 1
      continue
    }
    if {$step ni $point_codes} continue
    if {!$path_start} {
      set shape [$wire getShape [$decoder getJunctionId]]
      set layer [[$shape getTechLayer] getName]
      set long [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
      dict set length $layer [expr {[value_of $length $layer] + $long / double($dbu)}]
    }
    set path_start 0
  }
  set total 0.0
  set upper 0.0
  set columns ""
  foreach layer [lrange $layers 0 4] {
    set value [value_of $length $layer]
    append columns [format %8.1f $value]
    set total [expr {$total + $value}]
    if {$layer in {Metal4 Metal5}} { set upper [expr {$upper + $value}] }
    dict set totals $layer [expr {[value_of $totals $layer] + $value}]
    if {$name in $crossing} {
      dict set crossing_totals $layer [expr {[value_of $crossing_totals $layer] + $value}]
    }
  }
  puts $report [format "%-44s %4d %s %9.1f %6.0f%%" [string map {\\ ""} $name] $pins $columns $total \
    [expr {$total > 0 ? 100.0 * $upper / $total : 0}]]
}
foreach {label table} [list "crossing nets" $crossing_totals "all changed nets" $totals] {
  set all [tcl::mathop::+ 0.0 {*}[dict values $table]]
  set upper [expr {[value_of $table Metal4] + [value_of $table Metal5]}]
  puts $report [format "%-44s %4s %s %9.1f %6.1f%%" $label "" \
    [join [lmap layer [lrange $layers 0 4] { format %8.1f [value_of $table $layer] }] ""] $all \
    [expr {$all > 0 ? 100.0 * $upper / $all : 0}]]
}
close $report
puts [exec cat $::env(NETS_REPORT)]
if {$missing} {
  error "$missing changed nets are missing or have no wire"
}
