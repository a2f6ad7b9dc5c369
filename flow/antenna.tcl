# ==============================================================
# antenna.tcl  Antenna repair on the routed database
# ==============================================================

source flow/stage.tcl
load_stage 5_2_route.odb
set cells_legal 1

# --------------------------------------------------------------
# Diodes
# --------------------------------------------------------------

# Detailed routing leaves a few long nets over the ratio that global
# routing saw. The row fill makes way for their diodes and is put back
# once they are legal.
check_antennas -report_file $report_dir/5_3_antennas_before.rpt
remove_fillers
repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
detailed_placement
filler_placement $::env(ROW_FILL_CELLS)
global_connect
check_placement -verbose

# --------------------------------------------------------------
# Routing of the changed nets
# --------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -droute_end_iter      $::env(ROUTE_END_ITER) \
  -output_drc           $report_dir/5_3_antenna_drc.rpt \
  -verbose 1

set drc_report [open $report_dir/5_3_antenna_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $drc_report]]
close $drc_report
check_antennas -report_file $report_dir/5_3_antennas.rpt
set antennas [ant::antenna_violation_count]

set stage_notes [list "router markers" $markers "antenna nets" $antennas]
finish_stage 5_3_antenna
