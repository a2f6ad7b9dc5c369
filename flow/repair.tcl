# ==============================================================
# repair.tcl  Port buffers, electrical and setup repair
# ==============================================================

source flow/stage.tcl
load_stage 3_1_gpl.odb

estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design -verbose

# Both corners stay loaded, and setup is repaired against the slow one,
# where it is signed off.
repair_timing -setup -sequence $::env(REPAIR_SEQUENCE) \
  -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

finish_stage 3_2_repair
