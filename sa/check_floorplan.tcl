# ==============================================================
# check_floorplan.tcl  Floorplan, pins and spares of bahia_cfar-sa
# ==============================================================

# Reads FLOOR_ODB, applies FLOOR_EDIT if given, prints one line per
# check and exits with 1 if any check fails.

read_db $::env(FLOOR_ODB)
if {[info exists ::env(FLOOR_EDIT)] && $::env(FLOOR_EDIT) ne ""} {
  source $::env(FLOOR_EDIT)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set failures 0

proc result {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

set macros {}
set cells {}
set spares {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  } else {
    lappend cells $inst
  }
}

# --------------------------------------------------------------
# Utilization
# --------------------------------------------------------------

# 63 to 67% while the cells are unplaced (floorplan). Port buffers,
# repair, the clock trees and hold buffers then add area, so a placed or
# routed block may reach 71%. Row fill is not counted.
set area 0.0
set placed 1
foreach inst [concat $macros $cells $spares] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  if {![$inst isPlaced]} { set placed 0 }
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
lassign [expr {$placed ? {63 71} : {63 67}}] low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% (window %s to %s%%)" $utilization $low $high]

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

# Required halo box: 40 um on the pin edge, 20 um on the others
proc halo_box {inst} {
  set box [$inst getBBox]
  set pin [expr {round($::env(MACRO_HALO_PIN) * $::dbu)}]
  set other [expr {round($::env(MACRO_HALO_OTHER) * $::dbu)}]
  set below [expr {[$inst getOrient] eq "R0" ? $pin : $other}]
  set above [expr {[$inst getOrient] eq "MX" ? $pin : $other}]
  return [list \
    [expr {max([$::core xMin], [$box xMin] - $other)}] \
    [expr {max([$::core yMin], [$box yMin] - $below)}] \
    [expr {min([$::core xMax], [$box xMax] + $other)}] \
    [expr {min([$::core yMax], [$box yMax] + $above)}]]
}

set blockages [lmap blockage [$block getBlockages] { box_list [$blockage getBBox] }]
set halo_faults {}
foreach macro $macros {
  set halo [halo_box $macro]
  lassign $halo x1 y1 x2 y2
  set covered 0
  foreach blockage $blockages {
    lassign $blockage bx1 by1 bx2 by2
    if {$bx1 <= $x1 && $by1 <= $y1 && $bx2 >= $x2 && $by2 >= $y2} { set covered 1 }
  }
  if {!$covered} { lappend halo_faults "[$macro getName] has no blockage over its halo" }
  foreach inst [concat $cells $spares] {
    if {[$inst isPlaced] && [overlaps [box_list [$inst getBBox]] $halo]} {
      lappend halo_faults "[$inst getName] in the halo of [$macro getName]"
    }
  }
}
result halos [expr {![llength $halo_faults]}] \
  [expr {[llength $halo_faults] ? [lindex $halo_faults 0] : "[llength $macros] macros, 40 um pin edge, 20 um others"}]

set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set row_faults {}
set west_pairs {}
set east_pairs {}
set envelope ""
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[regexp {lane\\?\[(\d+)\\?\]\.u_lane\.bank\\?\[(\d+)\\?\]} $name -> lane bank]} {
    set north [expr {$lane < 2}]
    set orient [expr {$north ? "R0" : "MX"}]
    if {[$macro getOrient] ne $orient} {
      lappend row_faults "$name is [$macro getOrient], not $orient"
    }
    set edge_gap [expr {$north ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
    if {$edge_gap < 0 || $edge_gap > $row_height} {
      lappend row_faults [format "%s is %.1f um from its core edge" $name [um $edge_gap]]
    }
    set west [expr {$lane % 2 == 0}]
    if {$west != ([$box xMax] < $centre_x)} {
      lappend row_faults "$name is at the wrong end of its row"
    }
    if {$west} { lappend west_pairs [list $bank [$box xMin] [$box xMax]] } else { lappend east_pairs [list $bank [$box xMin] [$box xMax]] }
  } elseif {[string match envelope_table* $name]} {
    set envelope $macro
  }
}
foreach pairs [list $west_pairs $east_pairs] {
  foreach a $pairs {
    foreach b $pairs {
      if {[lindex $a 0] < [lindex $b 0] && [lindex $a 1] > [lindex $b 1]} {
        lappend row_faults "bank [lindex $a 0] lies east of bank [lindex $b 0]"
      }
    }
  }
}
if {$envelope eq ""} {
  lappend row_faults "no envelope table"
} else {
  set box [$envelope getBBox]
  if {[$box xMin] - [$core xMin] > round(20 * $dbu)} {
    lappend row_faults "envelope table is not at the west edge"
  }
}
result macro_rows [expr {![llength $row_faults]}] \
  [expr {[llength $row_faults] ? [lindex $row_faults 0] : "north R0, south MX, envelope table west"}]

# The corridor between the pairs holds no macro in the bank rows, is at
# least 300 um wide and is centred on the die. Each bank row reaches
# from its core edge to the farthest edge of its banks.
set corridor_left [tcl::mathfunc::max {*}[lmap pair $west_pairs { lindex $pair 2 }]]
set corridor_right [tcl::mathfunc::min {*}[lmap pair $east_pairs { lindex $pair 1 }]]
set north_row [$core yMax]
set south_row [$core yMin]
foreach macro $macros {
  if {![regexp {lane\\?\[(\d+)\\?\]\.u_lane\.bank} [$macro getName] -> lane]} continue
  set box [$macro getBBox]
  if {$lane < 2} {
    set north_row [expr {min($north_row, [$box yMin])}]
  } else {
    set south_row [expr {max($south_row, [$box yMax])}]
  }
}
set width [um [expr {$corridor_right - $corridor_left}]]
set offset [um [expr {abs(($corridor_left + $corridor_right) / 2.0 - $centre_x)}]]
set intruder ""
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMax] > $corridor_left && [$box xMin] < $corridor_right &&
      ([$box yMax] > $north_row || [$box yMin] < $south_row)} {
    set intruder [$macro getName]
  }
}
result corridor [expr {$width >= $::env(CORRIDOR_WIDTH) && $offset <= 1.0 && $intruder eq ""}] \
  [format "%.1f um wide, %.2f um off centre%s" $width $offset [expr {$intruder ne "" ? ", $intruder inside" : ""}]]

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------

proc expected_edge {name} {
  foreach {pattern edge} {
    s_axis_* west clk_* west rst_* west scan_en west test_mode west scan_in* west
    m_axis_* east scan_out* east cap_in_* north cap_out_* south
  } {
    if {[string match $pattern $name]} { return $edge }
  }
  return unknown
}

set pin_faults {}
set layer_faults {}
set positions {}
set top_layer [[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)]
set window [expr {$::env(PIN_WINDOW_WIDTH) / 2.0 * $dbu}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes [lmap bpin [$bterm getBPins] { lindex [$bpin getBoxes] 0 }]
  if {![llength $shapes] || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend pin_faults "$name is not placed"
    continue
  }
  set shape [lindex $shapes 0]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set distances [dict create \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set expected [expected_edge $name]
  if {$edge ne $expected} {
    lappend pin_faults "$name on the $edge edge, not $expected"
  }
  if {$edge in {north south} && abs($x - $centre_x) > $window} {
    lappend pin_faults "$name outside the centre window"
  }
  if {[[$shape getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
    lappend layer_faults "$name on [[$shape getTechLayer] getName]"
  }
  dict set positions $name $x
}
result pin_sides [expr {![llength $pin_faults]}] \
  [expr {[llength $pin_faults] ? [lindex $pin_faults 0] : "[dict size $positions] pins on their edges"}]

set misaligned {}
dict for {name x} $positions {
  if {![string match cap_in_* $name]} continue
  set partner [string map {cap_in_ cap_out_} $name]
  if {![dict exists $positions $partner] || [dict get $positions $partner] != $x} {
    lappend misaligned $partner
  }
}
result passthrough_x [expr {![llength $misaligned]}] \
  [expr {[llength $misaligned] ? "[llength $misaligned] cap_out pins off their cap_in x, first [lindex $misaligned 0]" : "every cap_out bit at its cap_in x"}]

# --------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------

if {[$top_layer getName] ne "Metal5"} {
  lappend layer_faults "MAX_ROUTING_LAYER is [$top_layer getName]"
}
# Each path and via of a routed signal net, read from its wire encoding
set decoder [odb::dbWireDecoder]
set top_level [$top_layer getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {[$layer getRoutingLevel] > $top_level} {
      lappend layer_faults "[$net getName] on [$layer getName]"
      break
    }
  }
}
result routing_layers [expr {![llength $layer_faults]}] \
  [expr {[llength $layer_faults] ? [lindex $layer_faults 0] : "signals on Metal1 to Metal5"}]

# --------------------------------------------------------------
# Spares
# --------------------------------------------------------------

set groups {}
set spare_area 0.0
foreach inst $spares {
  regexp {^(spare_x\d+_y\d+)_} [$inst getName] -> group
  lassign [box_list [$inst getBBox]] x1 y1 x2 y2
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] gx1 gy1 gx2 gy2
    set x1 [expr {min($x1, $gx1)}]; set y1 [expr {min($y1, $gy1)}]
    set x2 [expr {max($x2, $gx2)}]; set y2 [expr {max($y2, $gy2)}]
  }
  dict set groups $group [list $x1 $y1 $x2 $y2]
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight])}]
}

# Groups bucketed on the pitch, so that each cell looks at its neighbours
set reach [expr {round($::env(SPARE_PITCH) * $dbu)}]
set buckets {}
dict for {group box} $groups {
  lassign $box x1 y1 x2 y2
  for {set bx [expr {$x1 / $reach}]} {$bx <= $x2 / $reach} {incr bx} {
    for {set by [expr {$y1 / $reach}]} {$by <= $y2 / $reach} {incr by} {
      dict lappend buckets $bx,$by $box
    }
  }
}
proc group_distance {box x y} {
  lassign $box gx1 gy1 gx2 gy2
  return [expr {max(0, $gx1 - $x, $x - $gx2) + max(0, $gy1 - $y, $y - $gy2)}]
}

set uncovered 0
set first_uncovered ""
set worst 0
set worst_cell ""
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  if {![$inst isPlaced]} continue
  lassign [box_list [$inst getBBox]] x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set nearest inf
  for {set bx [expr {$x / $reach - 1}]} {$bx <= $x / $reach + 1} {incr bx} {
    for {set by [expr {$y / $reach - 1}]} {$by <= $y / $reach + 1} {incr by} {
      if {![dict exists $buckets $bx,$by]} continue
      foreach box [dict get $buckets $bx,$by] {
        set nearest [expr {min($nearest, [group_distance $box $x $y])}]
      }
    }
  }
  if {$nearest > $reach} {
    incr uncovered
    if {$first_uncovered eq ""} { set first_uncovered [$inst getName] }
    # Beyond the neighbouring buckets only a search of every group
    # gives the distance
    dict for {group box} $groups {
      set nearest [expr {min($nearest, [group_distance $box $x $y])}]
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}
result spare_coverage [expr {[dict size $groups] && !$uncovered}] \
  [expr {$uncovered ? "$uncovered cells beyond $::env(SPARE_PITCH) um, first $first_uncovered" : "[dict size $groups] groups, every placed cell within $::env(SPARE_PITCH) um"}]

set spare_percent [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}]
result spare_area [expr {$spare_percent >= $::env(SPARE_AREA_PCT)}] \
  [format "%.2f%% of the cell area (at least %s%%)" $spare_percent $::env(SPARE_AREA_PCT)]

if {$worst_cell eq ""} {
  set reach_text "no placed cell"
} elseif {$worst > 1e300} {
  set reach_text "no group for $worst_cell"
} else {
  set reach_text [format "worst placed cell %.1f um from its nearest group (%s)" [um $worst] $worst_cell]
}
puts [format "%-4s %-22s %d groups, %.0f um2 (%.2f%% of the cell area), %s" INFO spare_figures \
  [dict size $groups] [expr {$spare_area / $dbu / $dbu}] $spare_percent $reach_text]

puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
