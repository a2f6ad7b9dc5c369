# ==============================================================
# bahia_cfar.sdc  Speed grade clocks, port budgets and exceptions
# ==============================================================

# Each mode file sets sdc_mode (func, shift or capture) and then reads
# this file. The flow places and repairs in func mode.

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

if {$sdc_mode in {shift capture}} {
  set core_period       40.0
  set cap_period        40.0
  set core_setup_margin 0.25
  set cap_setup_margin  0.25
} else {
  set core_period       7.143
  set cap_period        10.0
  set core_setup_margin 0.25
  set cap_setup_margin  0.30
}
set hold_margin 0.05

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cap  -period $cap_period  [get_ports clk_cap]

set_clock_uncertainty -setup $core_setup_margin [get_clocks clk_core]
set_clock_uncertainty -setup $cap_setup_margin  [get_clocks clk_cap]
set_clock_uncertainty -hold  $hold_margin       [get_clocks {clk_core clk_cap}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------
# Test mode pins
# --------------------------------------------------------------

# Mode select. Functional mode holds both test pins low; shift and
# capture hold test_mode high, which bypasses the reset synchronizers.
switch $sdc_mode {
  func {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
  shift {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
  capture {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
}

# --------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_cap}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]

set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast cap_out_*}]

# --------------------------------------------------------------
# Port groups
# --------------------------------------------------------------

set ingress_inputs   [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set ingress_outputs  [get_ports s_axis_tready]
set egress_inputs    [get_ports m_axis_tready]
set egress_outputs   [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set passthrough_in   [get_ports {cap_in_data* cap_in_valid cap_in_side*}]
set passthrough_out  [get_ports {cap_out_data* cap_out_valid cap_out_side*}]
set core_scan_in     [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set cap_scan_in      [get_ports {scan_in[7]}]
set cap_scan_out     [get_ports {scan_out[7]}]
set test_controls    [get_ports {scan_en test_mode}]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set cap_reference  [at_mean_arrival clk_cap]

set core_test_budget [expr {0.25 * $core_period}]
set cap_test_budget  [expr {0.25 * $cap_period}]

if {$sdc_mode eq "func"} {

  # ------------------------------------------------------------
  # Ingress, clk_core
  # ------------------------------------------------------------

  set_input_delay  {*}$core_reference -max 3.3 $ingress_inputs
  set_input_delay  {*}$core_reference -min 0.0 $ingress_inputs
  set_output_delay {*}$core_reference -max 3.3 $ingress_outputs
  set_output_delay {*}$core_reference -min 0.0 $ingress_outputs

  # ------------------------------------------------------------
  # Egress, clk_core
  # ------------------------------------------------------------

  set_input_delay  {*}$core_reference -max 4.2 $egress_inputs
  set_input_delay  {*}$core_reference -min 0.0 $egress_inputs
  set_output_delay {*}$core_reference -max 4.2 $egress_outputs
  set_output_delay {*}$core_reference -min 0.0 $egress_outputs

  # ------------------------------------------------------------
  # Pass-through, clk_cap
  # ------------------------------------------------------------

  set_input_delay  {*}$cap_reference  -max 5.5 $passthrough_in
  set_input_delay  {*}$cap_reference  -min 0.0 $passthrough_in
  set_output_delay {*}$cap_reference  -max 4.5 $passthrough_out
  set_output_delay {*}$cap_reference  -min 0.0 $passthrough_out

  # ------------------------------------------------------------
  # Resets
  # ------------------------------------------------------------

  # rst_core_n and rst_cap_n are asynchronous inputs. The bound makes the
  # assertion reach every register within one period of its clock, so a
  # reset of the minimum length (four cycles) holds each register for at
  # least three.
  set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
  set_max_delay -ignore_clock_latency $cap_period  -from [get_ports rst_cap_n]
  # Hold has no meaning for an asynchronous input.
  set_false_path -hold -from [get_ports {rst_core_n rst_cap_n}]

} else {

  # ------------------------------------------------------------
  # Functional ports under test, clk_core
  # ------------------------------------------------------------

  set core_inputs  [concat $ingress_inputs $egress_inputs [get_ports rst_core_n]]
  set core_outputs [concat $ingress_outputs $egress_outputs]

  set_input_delay  {*}$core_reference -max $core_test_budget $core_inputs
  set_input_delay  {*}$core_reference -min 0.0               $core_inputs
  set_output_delay {*}$core_reference -max $core_test_budget $core_outputs
  set_output_delay {*}$core_reference -min 0.0               $core_outputs

  # ------------------------------------------------------------
  # Functional ports under test, clk_cap
  # ------------------------------------------------------------

  set cap_inputs [concat $passthrough_in [get_ports rst_cap_n]]

  set_input_delay  {*}$cap_reference  -max $cap_test_budget  $cap_inputs
  set_input_delay  {*}$cap_reference  -min 0.0               $cap_inputs
  set_output_delay {*}$cap_reference  -max $cap_test_budget  $passthrough_out
  set_output_delay {*}$cap_reference  -min 0.0               $passthrough_out
}

# --------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------

set_input_delay  {*}$core_reference -max $core_test_budget $core_scan_in
set_input_delay  {*}$core_reference -min 0.0               $core_scan_in
set_output_delay {*}$core_reference -max $core_test_budget $core_scan_out
set_output_delay {*}$core_reference -min 0.0               $core_scan_out

set_input_delay  {*}$cap_reference  -max $cap_test_budget  $cap_scan_in
set_input_delay  {*}$cap_reference  -min 0.0               $cap_scan_in
set_output_delay {*}$cap_reference  -max $cap_test_budget  $cap_scan_out
set_output_delay {*}$cap_reference  -min 0.0               $cap_scan_out

set_input_delay  {*}$core_reference -max $core_test_budget $test_controls
set_input_delay  {*}$core_reference -min 0.0               $test_controls
set_input_delay  {*}$cap_reference  -max $cap_test_budget  $test_controls -add_delay
set_input_delay  {*}$cap_reference  -min 0.0               $test_controls -add_delay

# --------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05
