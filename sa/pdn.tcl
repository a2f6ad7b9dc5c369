# ==============================================================
# pdn.tcl  Power grid of sa, straps spread over its core
# ==============================================================

source flow/stage.tcl
load_stage 2_2_scan.odb

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------
# Core grid
# --------------------------------------------------------------

# Each layer's straps are spread evenly between two outer straps that
# stand the inset inside the core's edges, no further apart than the
# pitch. The block's supply pins lie on the TopMetal2 straps.
set core [[ord::get_db_block] getCoreArea]
set inset $::env(PDN_STRAP_INSET)
proc strap_pitch {length} {
  set span [expr {$length - 2 * $::inset}]
  set gaps [expr {int(ceil($span / $::env(PDN_STRAP_PITCH) - 1e-9))}]
  return [expr {round(100.0 * $span / $gaps) / 100.0}]
}
set pitch_x [strap_pitch [ord::dbu_to_microns [$core dx]]]
set pitch_y [strap_pitch [ord::dbu_to_microns [$core dy]]]
puts [format "strap pitch %.2f um on TopMetal1, %.2f um on TopMetal2" $pitch_x $pitch_y]

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe  -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core_grid -layer TopMetal1 -width 2.20 -pitch $pitch_x -offset $inset -extend_to_boundary
add_pdn_stripe  -grid core_grid -layer TopMetal2 -width 2.20 -pitch $pitch_y -offset $inset -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# --------------------------------------------------------------
# SRAM grid
# --------------------------------------------------------------

# The SRAM supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4.
# Metal5 stripes cross them and reach the TopMetal1 straps above.
define_pdn_grid -macro -name sram_grid -voltage_domains CORE \
  -cells {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
add_pdn_stripe  -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 10.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

set stage_notes [list \
  "TopMetal1 strap pitch (um)" $pitch_x \
  "TopMetal2 strap pitch (um)" $pitch_y]

finish_stage 2_3_pdn
