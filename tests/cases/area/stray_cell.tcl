# ==============================================================
# stray_cell.tcl  Bad area table: one cell of no known origin
# ==============================================================

# One sg13g2_buf_2 named stray_cell is added beside the first placed
# cell, unconnected. No synthesis, flow or resizer name covers it.

set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_2]
set stray [odb::dbInst_create $block $master stray_cell]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    $stray setLocation {*}[$inst getLocation]
    $stray setPlacementStatus PLACED
    break
  }
}
