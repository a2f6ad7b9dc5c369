# ==============================================================
# stitch.tcl  Scan chains stitched by placed location
# ==============================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set cap_chain $::env(SCAN_CAP_CHAIN)

# --------------------------------------------------------------
# Scan flops by clock
# --------------------------------------------------------------

set flops [dict create clk_core {} clk_cap {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clocks [get_property [get_pins $name/CLK] clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 40 "$name is clocked by [llength $clocks] clocks"
  }
  dict lappend flops [get_name [lindex $clocks 0]] $inst
}

# --------------------------------------------------------------
# Synchronizer pairs
# --------------------------------------------------------------

# A synchronizer's first stage may feed nothing but its second stage, so
# the two are stitched as one unit, first stage ahead. A chain then never
# ends on a first stage.
set follower {}
set leader {}
foreach inst [$block getInsts] {
  if {![string match *.stage1_reg [$inst getName]]} continue
  set sinks {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {[llength $sinks] == 1 && [[[lindex $sinks 0] getMTerm] getName] eq "D"} {
    set second [[lindex $sinks 0] getInst]
    dict set follower $inst $second
    dict set leader $second $inst
  }
}

# --------------------------------------------------------------
# Order by location
# --------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Within a band the chain runs west to east in columns 20 um wide, up one
# column and down the next, from scan_in on the west edge to scan_out on
# the east edge.
proc serpentine {insts} {
  set column [expr {round(20 * $::dbu)}]
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set index [expr {$x / $column}]
    lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Horizontal bands of equal count, south to north
proc bands {insts count} {
  set sorted [lmap entry [lsort -integer -index 0 [lmap inst $insts { list [lindex [centre $inst] 1] $inst }]] { lindex $entry 1 }]
  set size [expr {int(ceil([llength $sorted] / double($count)))}]
  set result {}
  for {set band 0} {$band < $count} {incr band} {
    lappend result [lrange $sorted [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
  }
  return $result
}

# Second stages ride with their first stage
proc with_pairs {order} {
  set result {}
  foreach inst $order {
    if {[dict exists $::leader $inst]} continue
    lappend result $inst
    if {[dict exists $::follower $inst]} { lappend result [dict get $::follower $inst] }
  }
  return $result
}

set chains {}
set band 0
foreach members [bands [dict get $flops clk_core] $core_chains] {
  dict set chains $band [with_pairs [serpentine $members]]
  incr band
}
# The clk_cap flops stand in two fences at the north and south ends of
# the corridor, so the chain covers the north fence and then the south.
lassign [bands [dict get $flops clk_cap] 2] south north
dict set chains $cap_chain [with_pairs [concat [serpentine $north] [serpentine $south]]]

# --------------------------------------------------------------
# Connections
# --------------------------------------------------------------

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_q]
    $iterm connect $net
  }
  return $net
}

set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-6s %-9s %8s %12s" chain clock flops "length (mm)"]
dict for {chain members} $chains {
  set previous [port_net "scan_in\[$chain\]"]
  set length 0
  set last_point [centre [lindex $members 0]]
  foreach inst $members {
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
    lassign [centre $inst] x y
    incr length [expr {abs($x - [lindex $last_point 0]) + abs($y - [lindex $last_point 1])}]
    set last_point [list $x $y]
  }

  # The RTL ties scan_out low. The tie goes, and the port takes the last
  # flop's output.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$old ne "NULL" && ![llength [$old getBTerms]]} {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {![llength [$old getITerms]]} { odb::dbNet_destroy $old }
  }

  set clock [expr {$chain == $cap_chain ? "clk_cap" : "clk_core"}]
  puts $report [format "%-6d %-9s %8d %12.1f" $chain $clock [llength $members] [expr {$length / double($dbu) / 1000}]]
}
close $report
puts [exec cat $report_dir/scan_chains.rpt]

# Chain order, one flop a line, for the testbench and pattern tools
set listing [open $report_dir/scan_chains.txt w]
dict for {chain members} $chains {
  foreach inst $members {
    puts $listing "$chain [$inst getName]"
  }
}
close $listing
