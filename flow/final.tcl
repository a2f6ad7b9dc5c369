# ==============================================================
# final.tcl  Final database, views and extracted timing
# ==============================================================

source flow/stage.tcl
source flow/rc_corners.tcl
load_stage 5_4_eco.odb
set cells_legal 1

# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------

global_connect
check_supplies
check_grid
check_macros
check_constrained
check_antennas -report_file $report_dir/6_antennas.rpt
set antennas [ant::antenna_violation_count]

# --------------------------------------------------------------
# Database and views
# --------------------------------------------------------------

# Extraction drops the router's patches, so the views are written first
write_db      $flow_build/6_final.odb
write_def     $flow_build/6_final.def
write_verilog $flow_build/6_final.v
write_sdc     $flow_build/6_final.sdc

# --------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_build/6_final.spef
read_corner_parasitics $flow_build/6_final.spef

set stage_notes [list "antenna nets" $antennas]
report_stage 6_final
