# ==============================================================
# move_macro.tcl  Bad floorplan: one bank off its row, one pin
# ==============================================================

# Lane 1 bank 0 drops 100 um below the north core edge, and
# cap_out_data[5] moves one pitch away from cap_in_data[5].

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[regexp {lane\\?\[1\\?\]\.u_lane\.bank\\?\[0\\?\]\.u_sram\.u_macro} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y - 100 * $dbu}]
  }
}

set pin [lindex [[$block findBTerm {cap_out_data[5]}] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu + 4.8}]
place_pin -pin_name {cap_out_data[5]} -layer Metal2 -pin_size {0.2 0.8} \
  -location [list $x [expr {[$shape yMin] / double($dbu)}]] -force_to_die_boundary
