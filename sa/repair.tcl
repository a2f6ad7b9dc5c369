# ==============================================================
# repair.tcl  Tie sharing, pin buffers, electrical and setup repair
# ==============================================================

source flow/stage.tcl
load_stage 3_1_gpl.odb
set block [ord::get_db_block]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# --------------------------------------------------------------
# Tie sharing
# --------------------------------------------------------------

# The floorplan gives each tied pin a tie cell of its own (mostly the
# reset pins of registers without a reset), 16,428 cells and 6% of the
# cell area. Placement put each one beside its pin, so the ties of up to
# eight pins of one kind within a 20 um square are joined here on one
# tie cell, the kit's fanout limit, and the other cells are removed.
set tie_square [expr {round(20 * [$block getDbUnitsPerMicron])}]
set tie_bins [dict create]
set tie_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo} || [string match spare_* [$inst getName]]} continue
  set output [output_iterm $inst]
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
  lassign [$inst getLocation] x y
  dict lappend tie_bins "$master [expr {$x / $tie_square}] [expr {$y / $tie_square}]" [list $x $inst $net [lindex $loads 0]]
  incr tie_cells
}
set removed_ties 0
dict for {bin members} $tie_bins {
  set members [lsort -integer -index 0 $members]
  for {set first 0} {$first < [llength $members]} {incr first 8} {
    set kept_net [lindex $members $first 2]
    foreach member [lrange $members [expr {$first + 1}] [expr {$first + 7}]] {
      lassign $member x inst net load
      $load disconnect
      $load connect $kept_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed_ties
    }
  }
}
puts "tie sharing: $tie_cells tie cells, $removed_ties removed"

estimate_parasitics -placement

buffer_ports -inputs -buffer_cell sg13g2_buf_1
buffer_ports -outputs -buffer_cell sg13g2_buf_4

# --------------------------------------------------------------
# Input buffers at their pins
# --------------------------------------------------------------

# The chip sees one small buffer behind each data and reset input, so
# that a pin presents at most 10 fF. Each buffer, or the long-wire
# buffer that placement put on a pass-through input, is moved to just
# inside the core beside its pin and held at sg13g2_buf_1 (2.1 fF)
# together with the net from the pin, and the wire behind it is
# repaired like any other. sg13g2_buf_1 is the one buffer narrow enough
# (1.92 um) for a row under the pass-through pins, 2.19 um apart.
# scan_en and test_mode get theirs below, and each clock pin its root
# buffer in the tree stage. The supplies are joined first, since
# global_connect leaves held cells alone.
global_connect
set core [$block getCoreArea]
set inset [expr {round(2.0 * [$block getDbUnitsPerMicron])}]

# Sites taken by fixed cells and by the buffers so far, by row
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set taken [dict create]
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} continue
  set box [$inst getBBox]
  set row [expr {([$box yMin] - [$core yMin]) / $row_height}]
  for {set column [expr {([$box xMin] - [$core xMin]) / $site_width}]} \
      {$column * $site_width + [$core xMin] < [$box xMax]} {incr column} {
    dict set taken $row,$column 1
  }
}

set pin_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk_core clk_cap scan_en test_mode}} continue
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    utl::error FLW 19 "input [$bterm getName] drives [llength $loads] pins after buffer_ports"
  }
  set buffer [[lindex $loads 0] getInst]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
  }

  # On the row and site grid, in the free sites nearest the pin (box to
  # box), and fixed there, so that legalization moves the rest instead
  set width [expr {int(ceil([[$buffer getMaster] getWidth] / double($site_width)))}]
  set rows [expr {[$core dy] / $row_height}]
  set target_column [expr {($x - [$core xMin]) / $site_width}]
  set target_row [expr {min(($y - [$core yMin]) / $row_height, $rows - 1)}]
  set best ""
  foreach row [list $target_row [expr {$target_row - 1}] [expr {$target_row + 1}]] {
    if {$row < 0 || $row >= $rows} continue
    for {set step -100} {$step <= 100} {incr step} {
      set column [expr {$target_column + $step}]
      if {$column < 0 || ($column + $width) * $site_width > [$core dx]} continue
      set free 1
      for {set i 0} {$i < $width} {incr i} {
        if {[dict exists $taken $row,[expr {$column + $i}]]} { set free 0; break }
      }
      if {!$free} continue
      set left [expr {[$core xMin] + $column * $site_width}]
      set bottom [expr {[$core yMin] + $row * $row_height}]
      set gap_x [expr {max(0, max($left - [$pin_box xMax], [$pin_box xMin] - $left - $width * $site_width))}]
      set gap_y [expr {max(0, max($bottom - [$pin_box yMax], [$pin_box yMin] - $bottom - $row_height))}]
      set cost [expr {hypot($gap_x, $gap_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $column] }
    }
  }
  if {$best eq ""} {
    utl::error FLW 22 "no free site near the pin of [$bterm getName]"
  }
  lassign $best cost row column
  for {set i 0} {$i < $width} {incr i} { dict set taken $row,[expr {$column + $i}] 1 }
  set x [expr {[$core xMin] + $column * $site_width}]
  set y [expr {[$core yMin] + $row * $row_height}]
  $buffer setOrient [dict get $row_orients $y]
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM

  # Beside a pass-through pin the cell joins the fence there, which
  # legalization would otherwise push it out of
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        [$block findGroup [$region getName]] addInst $buffer
      }
    }
  }
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [[$bterm getNet] getName]]
  incr pin_buffers
}
puts "input buffers at their pins: $pin_buffers"

# --------------------------------------------------------------
# Regional reset stages
# --------------------------------------------------------------

# The hub's and each lane's reset stage, and the gate that bypasses it
# in test mode, stand at the centre of the reset pins that they drive, so
# that each region's reset tree starts inside the region. Placement had
# put all five beside the core synchronizer at the west end, and its
# buffers already split the nets, so the pins are found through them.
proc reset_pins {net} {
  set pins {}
  set frontier [list $net]
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
          lappend pins $iterm
          continue
        }
        if {[dict exists $seen $inst] || [[$inst getMaster] isBlock] ||
            [[$inst getMaster] isSequential]} continue
        dict set seen $inst 1
        set output [output_iterm $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
    set frontier $next
  }
  return $pins
}

set regional_stages 0
foreach inst [$block getInsts] {
  if {![string match {*_reset*.stage_reg} [$inst getName]]} continue
  set bypass ""
  set most 0
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if {![$load isInputSignal] || [[[$load getInst] getMaster] isSequential]} continue
    set output [output_iterm [$load getInst]]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set pins [reset_pins [$output getNet]]
    if {[llength $pins] > $most} {
      set bypass [$load getInst]
      set most [llength $pins]
      set region_pins $pins
    }
  }
  if {$most < 100} {
    utl::error FLW 20 "no reset tree found behind [$inst getName]"
  }
  set x_sum 0.0
  set y_sum 0.0
  foreach pin $region_pins {
    lassign [[$pin getInst] getLocation] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set x [expr {round($x_sum / $most)}]
  set y [expr {round($y_sum / $most)}]
  $bypass setLocation $x $y
  $inst setLocation $x [expr {$y + [[$inst getMaster] getHeight]}]
  puts [format "reset stage %s and %s at (%.0f, %.0f) um, %d reset pins" [$inst getName] [$bypass getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] $most]
  incr regional_stages
}
if {$regional_stages != 5} {
  utl::error FLW 21 "$regional_stages regional reset stages found, five expected"
}

# --------------------------------------------------------------
# Electrical repair
# --------------------------------------------------------------

# Each pass-through bit crosses the die from its first register at the
# north edge to its second at the south edge, 1,520 um on one net from a
# 1x scan flop. Unbuffered, 105 of the 137 hops read over 200 fF and the
# worst 307 fF at sign-off's slow corner (limit 300), after the ECO's
# reroute had lengthened it by 39% (0.194 to 0.270 pF nominal). A wire
# longer than 1,000 um therefore gets a buffer.
repair_design -max_wire_length 1000 -verbose

# scan_en and test_mode are constant under case analysis in every mode,
# so buffer_ports and the resizer leave their nets alone. Each gets an
# input buffer at its pin, and the fanout behind it is repaired with the
# case analysis lifted. The test bypass nets now reach the regional
# reset stages across the die (lp-1: 466 fF routed, limit 300), so their
# long wires get buffers too.
foreach port {scan_en test_mode} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {max([$pin_box xMin], [$core xMin])}]]
  set y [ord::dbu_to_microns [$pin_box yMin]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net $port -location [list $x $y] \
    -buffer_name ${port}_input -net_name ${port}_buffered
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length 1000 -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Both corners stay loaded, and setup is repaired against the slow one,
# where it is signed off.
repair_timing -setup -sequence $::env(REPAIR_SEQUENCE) \
  -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

set stage_notes [list "tie cells removed" $removed_ties]
finish_stage 3_2_repair
