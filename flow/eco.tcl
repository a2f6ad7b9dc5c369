# ==============================================================
# eco.tcl  Hold and antenna repair on the routed database
# ==============================================================

source flow/stage.tcl
source flow/reroute.tcl
source flow/rc_corners.tcl
load_stage 5_3_antenna.odb
set cells_legal 1

# Parasitics extracted from this database in a session of its own,
# since extraction drops the router's patches from the database
read_corner_parasitics $flow_build/5_3_antenna.spef

routing_layers

# --------------------------------------------------------------
# Repairs
# --------------------------------------------------------------

remove_fillers
global_route -start_incremental
set cells [lock_placed_cells]

# Loads that routing made longer than placement foresaw. Loads keep 5%
# and setup 20 ps from the limits, for the nets and cells that the
# repairs add after extraction.
repair_design -cap_margin 5 -slew_margin 5 -verbose
repair_timing -setup -sequence $::env(REPAIR_SEQUENCE) -setup_margin 0.02 -verbose

# Hold in func mode, then shift paths under the shift constraints. The
# margin covers the shift from this extraction to the final one.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
read_constraints constraints/shift.sdc
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# The resizer leaves removal alone and gives up on a few hold endpoints
# (RSZ-0064). Each endpoint below the margin of hold or removal slack in
# any mode gets a delay cell at its pin, unless its setup slack is under
# 1 ns. The resets are timed in the test modes only.
set delay_cell sg13g2_dlygate4sd3_1
set delay_cells 0
foreach sdc_file {constraints/shift.sdc constraints/capture.sdc constraints/func.sdc} {
  # Reading an SDC adds to the exceptions already read, and func mode's
  # reset exceptions would hide removal in the test modes
  unset_path_exceptions -from [get_ports {rst_core_n rst_cap_n}]
  read_constraints $sdc_file
  # Endpoints are collected first, since an edit invalidates the paths
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $::env(ECO_HOLD_MARGIN) \
                  -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin slack_max] >= 1.0} { lappend endpoints [get_full_name $pin] }
  }
  foreach name $endpoints {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_delay_$delay_cells -net_name eco_delay_net_$delay_cells
    incr delay_cells
  }
}
puts "eco: $delay_cells delay cells at hold and removal endpoints"

# The resizer does not buffer a macro output, so an SRAM output whose
# net holds more than 60 fF at the slow corner on this extraction gets
# a buffer at its pin that takes over the net (route-8: envelope_table
# A_DOUT[4] at 67.1 fF in sign-off, limit 64 fF).
proc net_capacitance {net_name} {
  sta::redirect_string_begin
  report_net -corner slow -digits 5 $net_name
  set report [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)-?([0-9.]*)} $report -> low high]} {
    utl::error FLW 87 "no capacitance for net $net_name"
  }
  return [expr {$high eq "" ? $low : $high}]
}

set macro_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set cap [net_capacitance [$net getName]]
    if {$cap <= 0.060} continue
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_macro_$macro_buffers -net_name eco_macro_net_$macro_buffers
    puts [format "eco: %s drives %.1f fF, buffered at its pin" [$iterm getName] [expr {$cap * 1000}]]
    incr macro_buffers
  }
}
puts "eco: $macro_buffers macro outputs buffered"

# Diodes for pins that the repairs and the buffers above moved to new
# nets
source flow/diodes.tcl
set diodes [sram_pin_diodes]
puts "eco: $diodes diodes at SRAM pins"

detailed_placement
unlock_cells $cells
set nets [destroy_new_cell_wires $cells]
global_route -end_incremental
puts "eco: $nets nets routed again"

filler_placement $::env(ROW_FILL_CELLS)
global_connect
check_placement -verbose

# --------------------------------------------------------------
# Detailed route of the changed nets
# --------------------------------------------------------------

set markers [route_changes $report_dir/5_4_eco_drc.rpt]

# --------------------------------------------------------------
# Antenna rounds
# --------------------------------------------------------------

lassign [antenna_rounds $markers $report_dir/5_4_eco_drc.rpt $report_dir/5_4_antennas.rpt] markers rounds
set antennas [ant::antenna_violation_count]
check_placement -verbose

set stage_notes [list "macro outputs buffered" $macro_buffers "SRAM pin diodes" $diodes "router markers" $markers \
  "antenna nets" $antennas "antenna rounds" $rounds "nets routed again" $nets]
finish_stage 5_4_eco
