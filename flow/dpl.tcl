# ==============================================================
# dpl.tcl  Detailed placement and legality
# ==============================================================

source flow/stage.tcl
load_stage 3_2_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set cells_legal 1
finish_stage 3_3_dpl
