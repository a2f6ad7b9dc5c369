# ==============================================================
# utilization.tcl  Bad floorplan: utilization moved to FLOOR_UTILIZATION
# ==============================================================

# Standard cells are removed, or copies of the largest one added, until
# the utilization as the floorplan check counts it (every instance but
# row fill, over the core) crosses FLOOR_UTILIZATION percent. On a
# placed database the copies stand exactly on that cell, so that they
# lie in no halo and as near a spare group as it does.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
set target [expr {$::env(FLOOR_UTILIZATION) / 100.0 * $core_area}]

set area 0.0
set anchor ""
set removable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  lappend removable $inst
  if {$anchor eq "" || [$master getWidth] > [[$anchor getMaster] getWidth]} { set anchor $inst }
}

set changed 0
if {$area > $target} {
  foreach inst $removable {
    if {$area <= $target} break
    set master [$inst getMaster]
    set area [expr {$area - [$master getWidth] * double([$master getHeight])}]
    odb::dbInst_destroy $inst
    incr changed -1
  }
} else {
  set master [$anchor getMaster]
  while {$area <= $target} {
    set inst [odb::dbInst_create $block $master utilization_copy_$changed]
    if {[$anchor isPlaced]} {
      $inst setOrient [$anchor getOrient]
      $inst setLocation {*}[$anchor getLocation]
      $inst setPlacementStatus PLACED
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    incr changed
  }
}
puts [format "utilization edit: %+d cells, %.1f%%" $changed [expr {100.0 * $area / $core_area}]]
