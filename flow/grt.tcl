# ==============================================================
# grt.tcl  Global route, repair on routed estimates, antennas
# ==============================================================

source flow/stage.tcl
load_stage 4_1_cts.odb
set cells_legal 1

# --------------------------------------------------------------
# Layers and capacity
# --------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2        $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3        $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)

# --------------------------------------------------------------
# Global route
# --------------------------------------------------------------

# The router is run in full twice, before and after repair. Incremental
# routing after a design-wide legalization took longer than 15 minutes
# here, against 20 seconds for a full route.
proc route_globally {report} {
  utl::teeStringBegin
  global_route -congestion_report_file $::report_dir/$report -verbose
  set route_log [utl::teeStringEnd]
  set totals [regexp -all -line -inline {^Total\s.*$} $route_log]
  if {![llength $totals]} {
    utl::error FLW 50 "no usage table in the global route log"
  }
  return [lindex [lindex $totals end] end]
}

route_globally 5_1_congestion_first.rpt

# --------------------------------------------------------------
# Repair on global-route parasitics
# --------------------------------------------------------------

estimate_parasitics -global_routing
repair_design -verbose
repair_timing -setup -sequence $::env(REPAIR_SEQUENCE) \
  -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_buffer_percent 5 -verbose

# SRAM pin diodes go in after the last placement repairs, so that no
# hold buffer parts a diode from its pin
source flow/diodes.tcl
set diodes [sram_pin_diodes]
puts "grt: $diodes diodes at SRAM pins"

detailed_placement
set overflow [route_globally 5_1_congestion.rpt]

# --------------------------------------------------------------
# Antennas
# --------------------------------------------------------------

repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose

estimate_parasitics -global_routing
set stage_notes [list "global route overflow" $overflow "SRAM pin diodes" $diodes]
finish_stage 5_1_grt
