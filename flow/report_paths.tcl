# ==============================================================
# report_paths.tcl  Placed timing, reserves and worst paths
# ==============================================================

source flow/stage.tcl
load_stage [file tail $::env(REPORT_ODB)]
set parasitics [load_parasitics $::env(REPORT_ODB)]

set name [file rootname [file tail $::env(REPORT_ODB)]]
set report [open $report_dir/${name}_paths.rpt w]
puts $report "Parasitics: $parasitics\n"

# --------------------------------------------------------------
# Reserves for the B stepping
# --------------------------------------------------------------

proc worst_slack {patterns} {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet -hierarchical $pattern]
  }
  if {![llength $pins]} {
    utl::error FLW 50 "no pin matches $patterns"
  }
  set path [lindex [find_timing_paths -to $pins -corner slow -path_delay max -group_path_count 1] 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Each B-stepping change adds a gate to one of these paths, so each must
# keep the reserve in setup slack.
set reserve $::env(RESERVE_NS)
set short_reserves 0
puts $report "Reserve paths, slow corner, setup slack (ns), at least $reserve"
foreach {label patterns} {
  "masker write data"      {*u_lane.masker_write_data*_reg/D *u_sram.pin_write_data*_reg/D}
  "masker FIFO input"      {*u_lane.masker_word*_reg/D *u_masker_fifo.word*_reg/D *u_masker_fifo.write_pointer*_reg/D *u_masker_fifo.word*u_gate*/GATE}
} {
  lassign [worst_slack $patterns] slack endpoint
  set verdict [expr {$slack >= $reserve ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr short_reserves }
  puts $report [format "  %-4s %-22s %8.3f  %s" $verdict $label $slack $endpoint]
}

# --------------------------------------------------------------
# Worst endpoints
# --------------------------------------------------------------

foreach {corner delay check count} {slow max setup 15 fast min hold 10} {
  foreach group {clk_core clk_cap} {
    puts $report "\nWorst $check endpoints of $group, $corner corner"
    foreach path [find_timing_paths -path_group $group -corner $corner -path_delay $delay \
                    -group_path_count $count -endpoint_path_count 1] {
      puts $report [format "  %8.3f  %-60s <- %s" [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
  }
}
close $report

report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} \
  -digits 3 > $report_dir/${name}_worst_path.rpt
puts [exec cat $report_dir/${name}_paths.rpt]
if {$short_reserves} {
  utl::error FLW 51 "$short_reserves reserve paths below $reserve ns"
}
