# ==============================================================
# gpl.tcl  Fences, global placement and scan stitching
# ==============================================================

source flow/stage.tcl
load_stage 2_4_spares.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# --------------------------------------------------------------
# Pass-through fences
# --------------------------------------------------------------

set fences [passthrough_fences]
set boxes [dict map {name fence} $fences { dict get $fence box }]
set fences [dict map {name fence} $fences { dict get $fence members }]

# The global placer miscounts free area inside a region when the die
# holds macros (GPL-0302, then GPL-0304). The fences are kept clear by
# blockages during global placement instead, and become regions after.
set fence_blockages [lmap box [dict values $boxes] { odb::dbBlockage_create $block {*}$box }]

# --------------------------------------------------------------
# Global placement
# --------------------------------------------------------------

set placement_args [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} { lappend placement_args -timing_driven }
if {$::env(GPL_ROUTABILITY_DRIVEN)} { lappend placement_args -routability_driven }

utl::teeStringBegin
global_placement {*}$placement_args
set placement_log [utl::teeStringEnd]
set overflow [lindex [regexp -all -line -inline {^\s*[0-9]+ \|\s+([0-9.]+) \|} $placement_log] end]
set routing_overflow [lindex [regexp -all -inline {Total routing overflow:\s*([0-9.]+)} $placement_log] end]

# --------------------------------------------------------------
# Fences
# --------------------------------------------------------------

foreach blockage $fence_blockages {
  odb::dbBlockage_destroy $blockage
}

# Members start on an even grid inside their fence, and detailed
# placement legalizes them there.
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
dict for {name members} $fences {
  lassign [dict get $boxes $name] x1 y1 x2 y2
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]

  set count [llength $members]
  set columns [expr {int(ceil(sqrt($count * double($x2 - $x1) / ($y2 - $y1))))}]
  set lines [expr {int(ceil($count / double($columns)))}]
  set index 0
  foreach inst $members {
    $group addInst $inst
    set x [expr {$x1 + ($index % $columns) * ($x2 - $x1) / $columns}]
    set y [expr {$y1 + ($index / $columns) * ($y2 - $y1) / $lines}]
    $inst setLocation $x [expr {$y - ($y - $y1) % $row_height}]
    incr index
  }

  # Spare groups on the grid inside a fence join it, so that the fenced
  # registers keep a spare group within reach.
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      $group addInst $inst
    }
  }
}

# --------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------

source flow/stitch.tcl

set stage_notes [list \
  "stage 1 fence cells" [llength [dict get $fences passthrough_stage1]] \
  "stage 2 fence cells" [llength [dict get $fences passthrough_stage2]] \
  "placement overflow"  $overflow \
  "routing overflow (estimate)" $routing_overflow]
finish_stage 3_1_gpl
