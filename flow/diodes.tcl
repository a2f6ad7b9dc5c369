# ==============================================================
# diodes.tcl  Antenna diodes at the SRAM pins
# ==============================================================

# The SRAM abstracts give check_antennas neither the gates behind an
# input nor the macro's own wire, so repair_antennas can leave nets into
# and out of an SRAM over the limit in the GDS. Each SRAM input, and
# each gate that an SRAM output drives, therefore gets a diode of its
# own, placed at the pin for the next legalization. A pin whose net
# already has a diode within 150 um is skipped. The reach allows for
# legalization outside the 40 um halo among the registers at the pins,
# so a later call adds only what repairs have moved to new nets.
# Returns the number of diodes added.
proc sram_pin_diodes {} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  set added 0

  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[$iterm isInputSignal]} {
        incr added [pin_diode $iterm $diode_master]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_master [[$load getInst] getMaster]
          if {![$load isInputSignal] || [$load_master isBlock]} continue
          if {[$load_master getName] eq [$diode_master getName]} continue
          incr added [pin_diode $load $diode_master]
        }
      }
    }
  }

  global_connect
  return $added
}

# One diode on the pin's net at the pin, moved out of any placement
# blockage (the SRAM halos) across its nearest edge. Returns 1 if a
# diode was added, 0 if one already stood within reach.
proc pin_diode {iterm diode_master} {
  set block [ord::get_db_block]
  set reach [expr {150 * [$block getDbUnitsPerMicron]}]
  set width [$diode_master getWidth]
  set height [$diode_master getHeight]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }

  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {[[$inst getMaster] getName] ne [$diode_master getName]} continue
    lassign [$inst getLocation] diode_x diode_y
    if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} { return 0 }
  }

  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    set exits [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $width}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $width}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $height}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $height}]]]
    lassign [lindex [lsort -integer -index 0 $exits] 0] distance x y
  }

  set index [incr ::sram_diode_index]
  while {[$block findInst sram_diode_$index] ne "NULL"} { set index [incr ::sram_diode_index] }
  set diode [odb::dbInst_create $block $diode_master sram_diode_$index]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $diode setPlacementStatus PLACED
  return 1
}
