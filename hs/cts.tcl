# ==============================================================
# cts.tcl  Clock trees of bahia_cfar-hs with the SRAM tap
# ==============================================================

source flow/stage.tcl
load_stage 3_3_dpl.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Clock nets above the leaves are routed on Metal4 and Metal5 (global
# route of lp), and are estimated on those layers here
set_wire_rc -clock -layers {Metal4 Metal5}

# Every sink sees the same stages from its clock pin: a root buffer at
# the pin, a trunk to the regions, a distribution tree in each region,
# one gate level (clock gates, and buffers for free registers), one
# buffer behind each gate and one leaf level. No driver has more than
# eight loads. The gate cell is weak, so it drives that one buffer
# alone and sees the same load everywhere. Drivers above the leaves keep
# to seven loads, because the antenna repair can add a diode to their
# long Metal4 and Metal5 nets (lp-1: one distribution net reached nine).
set root_cell         $::env(HS_CLOCK_ROOT_CELL)
set trunk_cell        $::env(HS_CLOCK_TRUNK_CELL)
set trunk_spacing     [expr {round($::env(HS_CLOCK_TRUNK_SPACING) * $dbu)}]
set distribution_cell $::env(HS_CLOCK_DISTRIBUTION_CELL)
set free_cell         $::env(HS_CLOCK_FREE_CELL)
set element_cell      $::env(HS_CLOCK_ELEMENT_CELL)
set leaf_cell         $::env(HS_CLOCK_LEAF_CELL)
set gate_capacity     $::env(HS_CLOCK_GATE_SINKS)
set gate_diameter     [expr {round($::env(HS_CLOCK_GATE_DIAMETER) * $dbu)}]
set gate_leaves       $::env(HS_CLOCK_GATE_LEAVES)
set fanout            7
set leaf_fanout       8

# --------------------------------------------------------------
# Netlist helpers
# --------------------------------------------------------------

# Points are {x y iterm}, in database units
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y $iterm]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc new_cell {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 70 "no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  set x [expr {min(max($x, [$::core xMin]), [$::core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$::core yMin]), [$::core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::clock_cells
  return $inst
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  utl::error FLW 71 "[$inst getName] has no output"
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  utl::error FLW 72 "[$inst getName] has no input"
}

# Moves each point's pin onto the net
proc attach {points net} {
  foreach point $points {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $net
  }
}

# A buffer that drives the given points from their centroid. Returns its
# input as a point.
proc drive {points cell name} {
  lassign [centroid $points] x y
  set inst [new_cell $cell $name $x $y]
  set net [new_net ${name}_net]
  [output_iterm $inst] connect $net
  attach $points $net
  return [pin_point [input_iterm $inst]]
}

# --------------------------------------------------------------
# Groups by location
# --------------------------------------------------------------

# Splits points into count groups of near-equal size, halving each time
# across the wider spread
proc split_points {points count} {
  if {$count <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set first_count [expr {$count / 2}]
  set cut [expr {round(double([llength $points]) * $first_count / $count)}]
  return [concat [split_points [lrange $points 0 [expr {$cut - 1}]] $first_count] \
                 [split_points [lrange $points $cut end] [expr {$count - $first_count}]]]
}

# A tree with exactly levels buffers above every point and at most eight
# loads on each. Small groups get single-load buffers, so that depth
# stays the same. Returns the top buffer's input.
proc build_tree {points levels cell prefix} {
  set capacity [expr {$::fanout ** ($levels - 1)}]
  set count [expr {int(ceil([llength $points] / double($capacity)))}]
  if {$count > $::fanout} {
    utl::error FLW 73 "$prefix: [llength $points] loads do not fit under $levels levels"
  }
  if {$levels == 1} {
    set children $points
  } else {
    set children {}
    foreach group [split_points $points $count] {
      lappend children [build_tree $group [expr {$levels - 1}] $cell $prefix]
    }
  }
  return [drive $children $cell ${prefix}_[incr ::tree_buffers]]
}

proc levels_for {count} {
  set levels 1
  while {$::fanout ** $levels < $count} { incr levels }
  return $levels
}

# --------------------------------------------------------------
# Nested clock gates
# --------------------------------------------------------------

# A gate clocked by another gate is moved to the gate's own clock, with
# the AND of both enables. Both latches are open while the clock is low,
# so the gated clock is the same, and both test enables are scan_en.
proc is_gate {inst} {
  return [string match *lgcp* [[$inst getMaster] getName]]
}

# The test enable reaches the gates through the repair's buffer tree
proc logic_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[input_iterm [$driver getInst]] getNet]
  }
}

set merged_gates 0
set removed_gates 0
set nested 1
while {$nested} {
  set nested 0
  set emptied {}
  foreach inst [$block getInsts] {
    if {![is_gate $inst]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set driver [$clock_net getFirstOutput]
    if {$driver eq "NULL" || ![is_gate [$driver getInst]]} continue
    set outer [$driver getInst]
    if {[logic_source [[$outer findITerm SCE] getNet]] ne [logic_source [[$inst findITerm SCE] getNet]]} {
      utl::error FLW 74 "[$inst getName] and [$outer getName] have different test enables"
    }
    set enable [$inst findITerm GATE]
    lassign [pin_point $enable] x y
    set both [new_cell sg13g2_and2_1 clock_enable_and_[incr merged_gates] $x $y]
    [$both findITerm A] connect [[$outer findITerm GATE] getNet]
    [$both findITerm B] connect [$enable getNet]
    $enable disconnect
    $enable connect [new_net clock_enable_and_${merged_gates}_net]
    [$enable getNet] setSigType SIGNAL
    [$both findITerm X] connect [$enable getNet]
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect [[$outer findITerm CLK] getNet]
    lappend emptied $outer
    set nested 1
  }
  foreach outer [lsort -unique $emptied] {
    set net [[$outer findITerm GCLK] getNet]
    if {[llength [$net getITerms]] > 1} continue
    odb::dbInst_destroy $outer
    odb::dbNet_destroy $net
    incr removed_gates
  }
}
puts "clock gates: $merged_gates nested gates merged, $removed_gates outer gates left without load removed"

# --------------------------------------------------------------
# Sinks by clock and region
# --------------------------------------------------------------

# Regions by unit: each lane, the east hub (egress), the west hub
# (ingress) and the two pass-through stages. Spare flops, resets and
# other cells of the top level join the region whose centre is nearest.
proc region_of {name} {
  if {[regexp {^lane\\?\[(\d+)\\?\]} $name -> lane]} { return lane$lane }
  if {[string match envelope_table* $name]} { return west_hub }
  if {[string match u_egress* $name]} { return east_hub }
  if {[string match u_ingress* $name]} { return west_hub }
  if {[string match u_passthrough.stage1* $name]} { return capture_north }
  if {[string match u_passthrough.stage2* $name]} { return capture_south }
  return ""
}

# Free sinks by clock and region, each gate's sinks, and the SRAM clock
# pins, as points
array set free {}
array set gates {}
array set sram_pins {}
set unplaced {}
set gate_sinks [dict create]
foreach clock {clk_core clk_cap} {
  set net [[$block findBTerm $clock] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      set gate_net [[$inst findITerm GCLK] getNet]
      dict set gate_sinks $inst [lmap load [$gate_net getITerms] {
        if {![$load isInputSignal]} continue
        pin_point $load
      }]
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend sram_pins($clock) [pin_point $iterm]
      continue
    }
    set region [region_of [$inst getName]]
    if {$region eq ""} {
      lappend unplaced [list $clock [pin_point $iterm]]
    } else {
      lappend free($clock,$region) [pin_point $iterm]
    }
  }
}

proc centres {clock} {
  set centres {}
  foreach key [array names ::free $clock,*] {
    lappend centres [lindex [split $key ,] 1] [centroid $::free($key)]
  }
  return $centres
}

proc nearest {centres x y} {
  set best ""
  foreach {region centre} $centres {
    lassign $centre centre_x centre_y
    set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $region
      set best_distance $distance
    }
  }
  return $best
}

foreach entry $unplaced {
  lassign $entry clock point
  lappend free($clock,[nearest [centres $clock] {*}[lrange $point 0 1]]) $point
}

# Each gate joins the region of most of its sinks
dict for {gate points} $gate_sinks {
  set votes [dict create]
  foreach point $points {
    set region [region_of [[[lindex $point 2] getInst] getName]]
    if {$region ne ""} { dict incr votes $region }
  }
  if {![dict size $votes]} {
    set region [nearest [centres clk_core] {*}[centroid $points]]
  } else {
    set region [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  }
  lappend gates($region) $gate
}

# --------------------------------------------------------------
# Gate level and leaves
# --------------------------------------------------------------

# A gate keeps at most gate_capacity sinks and is cloned for the rest,
# each clone on the same enable and test enable, beside its own sinks.
# Free sinks get a buffer in the gate's place. Under each, the sinks are
# grouped by eight behind one leaf buffer.
set clock_cells 0
set tree_buffers 0
set gate_clones 0

# Every gate-level cell drives the same number of leaf buffers where it
# has the sinks for them, so that the weak gate cell sees one load
proc make_leaves {points prefix} {
  set count [expr {max(int(ceil([llength $points] / double($::leaf_fanout))), min($::gate_leaves, [llength $points]))}]
  set leaves {}
  foreach group [split_points $points $count] {
    lappend leaves [drive $group $::leaf_cell ${prefix}_leaf_[incr ::tree_buffers]]
  }
  return $leaves
}

# Groups of at most gate_capacity sinks within gate_diameter (width plus
# height), so that a gate or its clone stays beside its registers
proc gate_groups {points} {
  set groups {}
  foreach group [split_points $points [expr {int(ceil([llength $points] / double($::gate_capacity)))}]] {
    set xs [lmap point $group { lindex $point 0 }]
    set ys [lmap point $group { lindex $point 1 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $::gate_diameter && [llength $group] > 1} {
      foreach half [split_points $group 2] {
        lappend groups {*}[gate_groups $half]
      }
    } else {
      lappend groups $group
    }
  }
  return $groups
}

set gate_level [dict create]
set balanced {}
foreach clock {clk_core clk_cap} {
  set clock_regions [lsort -unique [lmap key [array names free $clock,*] { lindex [split $key ,] 1 }]]
  if {$clock eq "clk_core"} {
    set clock_regions [lsort -unique [concat $clock_regions [array names gates]]]
  }
  foreach region $clock_regions {
    set elements {}

    if {$clock eq "clk_core" && [info exists gates($region)]} {
      foreach gate $gates($region) {
        set points [dict get $gate_sinks $gate]
        set groups [gate_groups $points]
        set first 1
        foreach group $groups {
          set leaves [make_leaves $group ${clock}_$region]
          lassign [centroid $leaves] x y
          if {$first} {
            set inst $gate
            $inst setLocation $x $y
            set net [[$inst findITerm GCLK] getNet]
            set first 0
          } else {
            set inst [new_cell [[$gate getMaster] getName] [$gate getName]_clone_[incr gate_clones] $x $y]
            [$inst findITerm GATE] connect [[$gate findITerm GATE] getNet]
            [$inst findITerm SCE] connect [[$gate findITerm SCE] getNet]
            set net [new_net [$inst getName]_net]
            [$inst findITerm GCLK] connect $net
          }
          set element [drive $leaves $element_cell ${clock}_${region}_element_[incr tree_buffers]]
          lappend balanced [list [[lindex $element 2] getInst] [lmap point $group { [lindex $point 2] getName }]]
          attach [list $element] $net
          [$inst findITerm CLK] disconnect
          lappend elements [pin_point [$inst findITerm CLK]]
        }
      }
    }

    if {[info exists free($clock,$region)]} {
      set points $free($clock,$region)
      foreach group [gate_groups $points] {
        set leaves [make_leaves $group ${clock}_$region]
        set element [drive $leaves $element_cell ${clock}_${region}_element_[incr tree_buffers]]
        set names [lmap point $group { [lindex $point 2] getName }]
        lappend balanced [list [[lindex $element 2] getInst] $names]
        set free_input [drive [list $element] $free_cell ${clock}_${region}_free_[incr tree_buffers]]
        lappend balanced [list [[lindex $free_input 2] getInst] $names]
        lappend elements $free_input
      }
    }
    dict set gate_level $clock $region $elements
  }
}
puts "clock gates: $gate_clones clones"

# --------------------------------------------------------------
# Distribution in each region
# --------------------------------------------------------------

# Every region of a clock gets as many levels as its largest needs
set region_tops [dict create]
set region_top [dict create]
set distribution_levels [dict create]
dict for {clock clock_regions} $gate_level {
  set levels 1
  dict for {region elements} $clock_regions {
    set levels [expr {max($levels, [levels_for [llength $elements]])}]
  }
  dict for {region elements} $clock_regions {
    set top [build_tree $elements $levels $distribution_cell ${clock}_${region}]
    dict lappend region_tops $clock $top
    dict set region_top $clock $region $top
  }
  dict set distribution_levels $clock $levels
  puts "clock $clock: [dict size $clock_regions] regions, $levels distribution levels"
}

# --------------------------------------------------------------
# Trunk
# --------------------------------------------------------------

# Repeaters evenly spaced on the line from a load to a branch point.
# Returns the input of the one nearest the branch.
proc repeaters {point x y count prefix} {
  lassign $point load_x load_y
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / ($count + 1)}]
    set repeater_x [expr {round($load_x + ($x - $load_x) * $fraction)}]
    set repeater_y [expr {round($load_y + ($y - $load_y) * $fraction)}]
    set point [drive [list $point] $::trunk_cell ${prefix}_trunk_[incr ::tree_buffers]]
    set inst [[lindex $point 2] getInst]
    $inst setLocation $repeater_x $repeater_y
    set point [pin_point [lindex $point 2]]
  }
  return $point
}

proc distance {point x y} {
  return [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
}

# One branch point at the centre of the region tops drives every region
# through the same number of repeaters. Returns the branch's input and
# the stages below it.
proc build_trunk {points prefix} {
  lassign [centroid $points] x y
  set span 0
  foreach point $points {
    set span [expr {max($span, [distance $point $x $y])}]
  }
  set count [expr {max(0, int(ceil(double($span) / $::trunk_spacing)) - 1)}]
  set legs [lmap point $points { repeaters $point $x $y $count $prefix }]
  return [list [drive $legs $::trunk_cell ${prefix}_branch_[incr ::tree_buffers]] [expr {$count + 1}]]
}

# The root buffer stands inside the core beside the clock pin and drives
# the trunk's top through repeaters
set roots {}
dict for {clock tops} $region_tops {
  lassign [build_trunk $tops $clock] top depth
  set bterm [$block findBTerm $clock]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$pin_box xMax], [$core xMin])}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set count [expr {max(0, int(ceil(double([distance $top $x $y]) / $trunk_spacing)) - 1)}]
  set top [repeaters $top $x $y $count $clock]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] { $iterm disconnect }
  set root [new_cell $root_cell ${clock}_root $x $y]
  [input_iterm $root] connect $net
  set root_net [new_net ${clock}_root_net]
  [output_iterm $root] connect $root_net
  attach [list $top] $root_net
  lappend roots $root
  puts "clock $clock: [expr {$depth + $count + 1}] trunk stages below the root"
}

# --------------------------------------------------------------
# SRAM clock tap
# --------------------------------------------------------------

# The SRAM clock pins are clocked early, so that the read paths keep the
# macro's clock-to-output (6.88 ns derated at the slow corner) inside
# the period. Each region's pins hang on a tap of their own, on the
# output of the region's top distribution buffer, with fewer stages
# than the registers below the same buffer, so the offset comes from
# whole stages and follows the registers across corners. The branch
# point above already drives every region's top, so the tap cannot
# start there within the fanout limit. The tap stays out of every
# balance step, which would pull it back to the median.
set tap_cell $::env(HS_SRAM_TAP_CELL)
set tap_lead $::env(HS_SRAM_TAP_LEAD)
set tap_buffers 0
foreach clock [array names sram_pins] {
  set levels [dict get $distribution_levels $clock]
  set stages [expr {$levels + 2 - $tap_lead}]
  if {$stages < 1} {
    utl::error FLW 76 "SRAM tap of $clock: a lead of $tap_lead stages leaves none"
  }
  set by_region [dict create]
  foreach point $sram_pins($clock) {
    set region [region_of [[[lindex $point 2] getInst] getName]]
    if {$region eq ""} { set region [nearest [centres $clock] {*}[lrange $point 0 1]] }
    dict lappend by_region $region $point
  }
  dict for {region points} $by_region {
    set top_iterm [lindex [dict get $region_top $clock $region] 2]
    set leg [[output_iterm [$top_iterm getInst]] getNet]
    lassign [pin_point $top_iterm] top_x top_y
    set tap [drive $points $tap_cell ${clock}_${region}_sram_tap_[incr tree_buffers]]
    incr tap_buffers
    for {set stage 2} {$stage <= $stages} {incr stage} {
      set tap [drive [list $tap] $tap_cell ${clock}_${region}_sram_tap_[incr tree_buffers]]
      [[lindex $tap 2] getInst] setLocation $top_x $top_y
      set tap [pin_point [lindex $tap 2]]
      incr tap_buffers
    }
    [lindex $tap 2] connect $leg
    puts "clock $clock: [llength $points] SRAM clock pins of $region on a tap of $stages stages, [expr {$levels + 2}] above its registers"
  }
}
puts "SRAM tap buffers: $tap_buffers"

# --------------------------------------------------------------
# Fanout and placement
# --------------------------------------------------------------

# No leaf may drive more than eight loads, and no other clock driver
# more than seven
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  set limit [expr {$driver ne "NULL" && [string match *_leaf_* [[$driver getInst] getName]] ? $leaf_fanout : $fanout}]
  set loads [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
  if {$loads > $limit} {
    utl::error FLW 75 "clock net [$net getName] drives $loads loads, limit $limit"
  }
}
puts "clock cells added: $clock_cells"

# The new cells are legalized with the rest, the root buffers first so
# that they stay beside their pins
foreach root $roots { $root setPlacementStatus FIRM }
detailed_placement
foreach root $roots { $root setPlacementStatus PLACED }

# --------------------------------------------------------------
# Constraints on the built tree
# --------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers,
# so the SDC is read again once the tree exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# --------------------------------------------------------------
# Balance by size
# --------------------------------------------------------------

# The regions' wires and the gates' places differ, so the registers
# under one gate-level cell arrive early or late together. The buffer
# behind each gate, and a free group's own gate-level buffer, are made
# one size weaker where their registers' mean arrival (slow corner) is
# early against the clock's median, and one size stronger where it is
# late, for a few rounds.
set sizes $::env(HS_CLOCK_BALANCE_CELLS)
set step $::env(HS_CLOCK_BALANCE_STEP)
set balanced [lmap entry $balanced {
  lassign $entry inst names
  list $inst [lmap name $names { get_pins $name }]
}]
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}
for {set round 1} {$round <= $::env(HS_CLOCK_BALANCE_ROUNDS)} {incr round} {
  foreach clock {clk_core clk_cap} { set means($clock) {} }
  set arrivals {}
  foreach entry $balanced {
    lassign $entry inst pins
    set mean [mean_arrival $pins]
    lappend arrivals $mean
    lappend means([expr {[string match clk_cap* [$inst getName]] ? "clk_cap" : "clk_core"}]) $mean
  }
  foreach clock {clk_core clk_cap} {
    set sorted [lsort -real $means($clock)]
    set target($clock) [lindex $sorted [expr {[llength $sorted] / 2}]]
  }
  set weaker 0
  set stronger 0
  foreach entry $balanced mean $arrivals {
    set inst [lindex $entry 0]
    set clock [expr {[string match clk_cap* [$inst getName]] ? "clk_cap" : "clk_core"}]
    set index [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$mean < $target($clock) - $step && $index > 0} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index - 1}]]]
      incr weaker
    } elseif {$mean > $target($clock) + $step && $index < [llength $sizes] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
      incr stronger
    }
  }
  set sorted [lsort -real $arrivals]
  puts [format "balance round %d: cell means %.3f to %.3f ns, %d made weaker, %d stronger" \
    $round [lindex $sorted 0] [lindex $sorted end] $weaker $stronger]
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
report_clock_skew

if {[info exists ::env(HS_CLOCK_ONLY)]} {
  write_db $flow_build/4_1_tree.odb
  exit
}

# --------------------------------------------------------------
# Setup and hold repair
# --------------------------------------------------------------

repair_timing -setup -sequence $::env(REPAIR_SEQUENCE) \
  -setup_margin $::env(HS_SETUP_MARGIN) -verbose

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_buffer_percent 10 -verbose

# Shift paths are held off by case analysis in func mode, so their hold
# is repaired under the shift constraints and then func is read again.
read_constraints hs/constraints/shift.sdc
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_buffer_percent 5 -verbose

read_constraints
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

set cells_legal 1
finish_stage 4_1_cts
