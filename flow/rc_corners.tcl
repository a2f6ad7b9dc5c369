# ==============================================================
# rc_corners.tcl  Parasitics for the slow and fast corners
# ==============================================================

# The kit's extraction rules give nominal RC. Sign-off times the slow
# corner with 12% more wire capacitance and the fast corner with 12%
# less, so each corner reads a copy of the SPEF whose capacitance unit
# carries that factor. Returns the copy's path.
proc corner_spef {spef corner} {
  set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  set copy [file rootname $spef]_$corner.spef
  exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $spef > $copy
  exec grep -q "^\\*C_UNIT $scale PF\$" $copy
  return $copy
}

proc read_corner_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner [corner_spef $spef $corner]
  }
}
