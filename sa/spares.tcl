# ==============================================================
# spares.tcl  Spare groups of sa on the squares with free rows
# ==============================================================

source flow/stage.tcl
load_stage 2_3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# --------------------------------------------------------------
# Clock leaf and core reset
# --------------------------------------------------------------

# The spare flop hangs on the clk_core net, which the tree builder will
# buffer like any other leaf, and on the reset net that most clk_core
# flops share.
set clock_net [[$block findBTerm clk_core] getNet]
set reset_use {}
foreach iterm [$clock_net getITerms] {
  set reset [[$iterm getInst] findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
    dict incr reset_use [[$reset getNet] getName]
  }
}
set reset_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $reset_use] 0]
set reset_net [$block findNet $reset_name]
puts "spare flops: clock [$clock_net getName], reset $reset_name"

# --------------------------------------------------------------
# Free space, row by row
# --------------------------------------------------------------

set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]

# Nearest spot, by Manhattan distance, where a group of the given width
# fits in one row clear of every obstacle
proc nearest_spot {x y width} {
  set best {}
  set best_distance inf
  set order [lsort -integer -index 0 [lmap row_y [dict keys $::rows] { list [expr {abs($row_y - $y)}] $row_y }]]
  foreach entry $order {
    lassign $entry dy row_y
    if {$dy >= $best_distance} break
    foreach segment [dict get $::rows $row_y] {
      lassign $segment from to orient
      set free [list [list $from $to]]
      foreach box $::obstacles {
        lassign $box x1 y1 x2 y2
        if {$y2 <= $row_y || $y1 >= $row_y + $::row_height} continue
        set cut {}
        foreach interval $free {
          lassign $interval a b
          if {$x2 <= $a || $x1 >= $b} { lappend cut $interval; continue }
          if {$x1 > $a} { lappend cut [list $a $x1] }
          if {$x2 < $b} { lappend cut [list $x2 $b] }
        }
        set free $cut
      }
      foreach interval $free {
        lassign $interval a b
        if {$b - $a < $width} continue
        set spot_x [expr {min(max($x - $width / 2, $a), $b - $width)}]
        set distance [expr {abs($spot_x + $width / 2 - $x) + $dy}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $spot_x $row_y $orient]
        }
      }
    }
  }
  return $best
}

# Free row length inside a box, clear of every obstacle
proc free_length {x1 y1 x2 y2} {
  set length 0
  dict for {row_y segments} $::rows {
    if {$row_y >= $y2 || $row_y + $::row_height <= $y1} continue
    foreach segment $segments {
      lassign $segment from to
      set free [list [list [expr {max($from, $x1)}] [expr {min($to, $x2)}]]]
      foreach box $::obstacles {
        lassign $box bx1 by1 bx2 by2
        if {$by2 <= $row_y || $by1 >= $row_y + $::row_height} continue
        set cut {}
        foreach interval $free {
          lassign $interval a b
          if {$bx2 <= $a || $bx1 >= $b} { lappend cut $interval; continue }
          if {$bx1 > $a} { lappend cut [list $a $bx1] }
          if {$bx2 < $b} { lappend cut [list $bx2 $b] }
        }
        set free $cut
      }
      foreach interval $free {
        lassign $interval a b
        if {$b > $a} { incr length [expr {$b - $a}] }
      }
    }
  }
  return $length
}

# --------------------------------------------------------------
# Groups
# --------------------------------------------------------------

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set masters [lmap name $::env(SPARE_CELLS) { $db findMaster $name }]
set group_width 0
foreach master $masters {
  incr group_width [$master getWidth]
}

set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set columns [expr {int(ceil([$core dx] / double($pitch)))}]
set lines [expr {int(ceil([$core dy] / double($pitch)))}]
# The spare flop shifts its own output until the scan stitch puts it on
# a chain
set scan_enable [$block findNet scan_en]
set tie_pins {A B A1 A2 B1 A0 S D}
set groups 0
set skipped 0
set spare_area 0
set gates {}

for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set x [expr {[$core xMin] + $column * $pitch + $pitch / 2}]
    set y [expr {[$core yMin] + $line * $pitch + $pitch / 2}]

    # A square that lies wholly under macros and halos holds no cell to
    # serve, so it gets no group
    set square [list [expr {$x - $pitch / 2}] [expr {$y - $pitch / 2}] \
      [expr {min($x + $pitch / 2, [$core xMax])}] [expr {min($y + $pitch / 2, [$core yMax])}]]
    if {[free_length {*}$square] == 0} {
      incr skipped
      continue
    }
    # One site of slack, so that the group can move up onto the site grid
    set spot [nearest_spot $x $y [expr {$group_width + $site_width}]]
    if {![llength $spot]} {
      utl::error FLW 30 "no room for the spare group near ([expr {$x / $dbu}], [expr {$y / $dbu}])"
    }
    lassign $spot spot_x spot_y orient
    set offgrid [expr {($spot_x - [$core xMin]) % $site_width}]
    if {$offgrid} { incr spot_x [expr {$site_width - $offgrid}] }
    lappend obstacles [list $spot_x $spot_y [expr {$spot_x + $group_width}] [expr {$spot_y + $row_height}]]

    set prefix [format "spare_x%02d_y%02d" $column $line]
    set tie_outputs {}
    set tie_loads {}
    set cursor $spot_x
    foreach master $masters {
      set name [regsub {^sg13g2_} [$master getName] {}]
      if {[$master getName] eq "sg13g2_tielo"} { append name [llength $tie_outputs] }
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setOrient $orient
      $inst setLocation $cursor $spot_y
      $inst setPlacementStatus FIRM
      incr cursor [$master getWidth]
      incr spare_area [expr {[$master getWidth] * [$master getHeight]}]

      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$master getName] eq "sg13g2_tielo" && $pin eq "L_LO"} {
          lappend tie_outputs $iterm
        } elseif {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$pin eq "RESET_B"} {
          $iterm connect $reset_net
        } elseif {$pin eq "SCE"} {
          $iterm connect $scan_enable
        } elseif {$pin eq "SCD"} {
          $iterm connect [odb::dbNet_create $block ${prefix}_q]
          [$inst findITerm Q] connect [$iterm getNet]
        } elseif {[$iterm isInputSignal] && $pin in $tie_pins} {
          lappend tie_loads $iterm
        }
      }
      if {![string match sg13g2_sdf* [$master getName]]} {
        lappend gates ${prefix}_$name
      }
    }

    # The kit's fanout limit of 8 holds on tie nets too
    if {[llength $tie_loads] > 8 * [llength $tie_outputs]} {
      utl::error FLW 32 "[llength $tie_loads] tied inputs need more than [llength $tie_outputs] tie cells"
    }
    set number 0
    foreach output $tie_outputs {
      set tie_net [odb::dbNet_create $block ${prefix}_tie$number]
      $output connect $tie_net
      foreach load [lrange $tie_loads [expr {8 * $number}] [expr {8 * $number + 7}]] {
        $load connect $tie_net
      }
      incr number
    }
    incr groups
  }
}

global_connect

# Gates keep their place and size. The flop is left free, since a
# dont_touch flop stops the clock tree builder.
foreach name $gates {
  set_dont_touch [get_cells $name]
}

# --------------------------------------------------------------
# Spare area
# --------------------------------------------------------------

set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
}
set spare_percent [expr {100.0 * $spare_area / $cell_area}]
if {$spare_percent < $::env(SPARE_AREA_PCT)} {
  utl::error FLW 31 [format "spare area is %.2f%% of the cell area, below %s%%" $spare_percent $::env(SPARE_AREA_PCT)]
}

set stage_notes [list \
  "spare groups"        $groups \
  "squares under macros" $skipped \
  "spare area (um2)"    [format "%.0f" [expr {$spare_area / double($dbu * $dbu)}]] \
  "spare area (%)"      [format "%.2f" $spare_percent]]

finish_stage 2_4_spares
