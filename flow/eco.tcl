# ==============================================================
# eco.tcl  Hold and antenna repair on the routed database
# ==============================================================

source flow/stage.tcl
load_stage 5_3_antenna.odb
set cells_legal 1
set block [ord::get_db_block]

# Parasitics extracted from this database in a session of its own,
# since extraction drops the router's patches from the database
read_spef $flow_build/5_3_antenna.spef

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2        $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3        $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)

# --------------------------------------------------------------
# Hold buffers
# --------------------------------------------------------------

# Placed cells are locked, so that only the new buffers move when they
# are legalized
remove_fillers
set existing {}
set locked {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Shift paths are repaired under the shift constraints, as at the clock
# tree stage
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
read_constraints constraints/shift.sdc
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
read_constraints
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of the new buffers lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "eco: [dict size $touched] nets routed again"

filler_placement $::env(ROW_FILL_CELLS)
global_connect
check_placement -verbose

# --------------------------------------------------------------
# Detailed route of the changed nets
# --------------------------------------------------------------

detailed_route \
  -droute_end_iter      $::env(ROUTE_END_ITER) \
  -output_drc           $report_dir/5_4_eco_drc.rpt \
  -verbose 1

set drc_report [open $report_dir/5_4_eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $drc_report]]
close $drc_report

# --------------------------------------------------------------
# Antenna rounds
# --------------------------------------------------------------

# Rerouted nets can break the antenna rule again. Each round gives the
# offending nets diodes and routes them again, up to three rounds.
set rounds 0
check_antennas -report_file $report_dir/5_4_antennas.rpt
while {[ant::antenna_violation_count] && $rounds < 3} {
  incr rounds
  remove_fillers
  repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_placement
  filler_placement $::env(ROW_FILL_CELLS)
  global_connect
  detailed_route \
    -droute_end_iter $::env(ROUTE_END_ITER) \
    -output_drc      $report_dir/5_4_eco_drc.rpt \
    -verbose 1
  set drc_report [open $report_dir/5_4_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc_report]]
  close $drc_report
  check_antennas -report_file $report_dir/5_4_antennas.rpt
}
set antennas [ant::antenna_violation_count]
check_placement -verbose

set stage_notes [list "router markers" $markers "antenna nets" $antennas \
  "antenna rounds" $rounds "nets routed again" [dict size $touched]]
finish_stage 5_4_eco
