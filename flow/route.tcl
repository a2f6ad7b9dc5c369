# ==============================================================
# route.tcl  Row fill and detailed routing
# ==============================================================

source flow/stage.tcl
load_stage 5_1_grt.odb
set cells_legal 1

# --------------------------------------------------------------
# Row fill
# --------------------------------------------------------------

# Fill goes in before routing, so the router sees its pins and rails
filler_placement $::env(ROW_FILL_CELLS)
global_connect
check_placement -verbose

# --------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -droute_end_iter      $::env(ROUTE_END_ITER) \
  -output_drc           $report_dir/5_2_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

set drc_report [open $report_dir/5_2_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $drc_report]]
close $drc_report
check_antennas -report_file $report_dir/5_2_antennas.rpt
set antennas [ant::antenna_violation_count]

set stage_notes [list "router markers" $markers "antenna nets" $antennas]
finish_stage 5_2_route
