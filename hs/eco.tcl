# ==============================================================
# eco.tcl  Hold and antenna repair of hs on the routed database
# ==============================================================

source flow/stage.tcl
source flow/reroute.tcl
source flow/rc_corners.tcl
source hs/balance.tcl
# Two rounds, each on the parasitics extracted from its input: the
# repairs of the first and their new wires move setup by up to half a
# nanosecond at the final extraction, which the second round repairs
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
load_stage $eco_input.odb
set cells_legal 1

# Parasitics extracted from this database in a session of its own,
# since extraction drops the router's patches from the database
read_corner_parasitics $flow_build/$eco_input.spef

# Clock nets above the leaves go back to Metal4 and Metal5 when they are
# routed again, as at global route
proc routing_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment Metal2        $::env(GRT_ADJUST_METAL2)
  set_global_routing_layer_adjustment Metal3        $::env(GRT_ADJUST_METAL3)
  set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)
}
routing_layers

# --------------------------------------------------------------
# Repairs
# --------------------------------------------------------------

remove_fillers
global_route -start_incremental
set cells [lock_placed_cells]
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# A cell that the repairs resized can overlap its locked neighbour and
# leaves its pins off its wires, so it is legalized and routed again
# like a new one
set resized 0
proc release_resized_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::masters $name] || [dict get $::masters $name] eq [[$inst getMaster] getName]} continue
    if {![dict exists $::cells $name]} continue
    $inst setPlacementStatus PLACED
    dict unset ::cells $name
    incr ::resized
  }
}

# Clock gates far from the tree cell they drive
#
# The weak gate then drives the distance itself, and the cell behind it
# sees a slow edge (hs-5: _260207__clone_453, 195 um from its element,
# whose registers arrived 0.30 ns after the clock's mean). Such a gate
# is moved onto that cell, legalized beside it, and its clock nets lose
# their wires, since they are not signal nets.
set moved_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![balance_is_gate $inst]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set load [$iterm getInst] ; break }
  }
  if {$load eq ""} continue
  lassign [$inst getLocation] x y
  lassign [$load getLocation] load_x load_y
  set distance [ord::dbu_to_microns [expr {abs($load_x - $x) + abs($load_y - $y)}]]
  if {$distance <= $::env(HS_ECO_GATE_DISTANCE)} continue
  $inst setPlacementStatus PLACED
  $inst setLocation $load_x $load_y
  dict unset cells [$inst getName]
  lappend moved_gates $inst
  puts [format "eco: clock gate %s moved %.1f um onto %s" [$inst getName] $distance [$load getName]]
}

# The tree below the trunk sized again on this extraction (hs/balance.tcl),
# before the repairs, which then see the clock arrivals it leaves
lassign [balance_tree [dict create distribution $::env(HS_ECO_DISTRIBUTION_CELLS) \
  element $::env(HS_ECO_ELEMENT_CELLS) leaf $::env(HS_ECO_LEAF_CELLS)] \
  $::env(HS_ECO_BALANCE_BAND) $::env(HS_ECO_BALANCE_ROUNDS)] balanced balance_spread

# Loads that routing made longer than placement foresaw. Loads keep 5%
# from the limits, for the nets and cells that the repairs add after
# extraction, and setup keeps the derivative's margin.
repair_design -cap_margin 5 -slew_margin 5 -verbose

# The setup repair builds its wire trees from the global routes of the
# nets that repair_design changed, and can stop on a new buffer's net
# routed to only part of its pins (RSZ-0074, lp-4). Those cells are
# legalized and their nets routed globally first.
release_resized_cells
detailed_placement
global_route -end_incremental
global_route -start_incremental

repair_timing -setup -sequence $::env(REPAIR_SEQUENCE) -setup_margin $::env(HS_ECO_SETUP_MARGIN) -verbose

# Hold in func mode, then shift paths under the shift constraints. The
# margin covers the shift from this extraction to the final one.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
read_constraints hs/constraints/shift.sdc
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# The resizer leaves removal alone and gives up on a few hold endpoints
# (RSZ-0064). Each endpoint below the margin of hold or removal slack in
# any mode gets a delay cell at its pin, unless its setup slack is under
# 1 ns. The resets are timed in the test modes only.
set delay_cell sg13g2_dlygate4sd3_1
set delay_cells 0
foreach sdc_file {hs/constraints/shift.sdc hs/constraints/capture.sdc hs/constraints/func.sdc} {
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

release_resized_cells
puts "eco: $resized cells resized"

detailed_placement
unlock_cells $cells
set nets [destroy_new_cell_wires $cells]
foreach inst $moved_gates {
  foreach pin {CLK GCLK} {
    set net [[$inst findITerm $pin] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr nets
  }
}
global_route -end_incremental
puts "eco: $nets nets routed again"

filler_placement $::env(ROW_FILL_CELLS)
global_connect
check_placement -verbose

# --------------------------------------------------------------
# Detailed route of the changed nets
# --------------------------------------------------------------

set markers [route_changes $report_dir/${eco_output}_drc.rpt]

# --------------------------------------------------------------
# Antenna rounds
# --------------------------------------------------------------

lassign [antenna_rounds $markers $report_dir/${eco_output}_drc.rpt $report_dir/${eco_output}_antennas.rpt] markers rounds
set antennas [ant::antenna_violation_count]
check_placement -verbose

set stage_notes [list "clock gates moved" [llength $moved_gates] "clock cells resized for balance" $balanced \
  "clk_core leaf spread after balance (ns)" [format %.3f $balance_spread] "router markers" $markers "antenna nets" $antennas \
  "antenna rounds" $rounds "nets routed again" $nets "cells resized" $resized]
finish_stage $eco_output
