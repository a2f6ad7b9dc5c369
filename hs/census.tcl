# ==============================================================
# census.tcl  Endpoint slacks at 7.143 ns for the census
# ==============================================================

# A placed database is timed with ideal clocks on the placement
# estimate, a final one with propagated clocks on its extraction. One
# mode a session, both corners, every endpoint within the window below.
source flow/stage.tcl
sta::set_recovery_removal_checks_enabled 1

set input $::env(CENSUS_INPUT)
set mode $::env(CENSUS_MODE)
load_stage $input
set parasitics [load_parasitics $input]

# Window of the dump
# Setup and recovery endpoints up to 1.5 ns, hold and removal up to
# 0.5 ns, so that later runs can compare margins as well as misses.
set window {max 1.5 min 0.5}

set out [open $flow_build/census_$mode.tsv w]
puts $out "# $input, $mode mode, parasitics: $parasitics"
puts $out [join {mode corner check slack endpoint startpoint start_clock end_clock} \t]
foreach corner {slow fast} {
  foreach {delay limit} $window {
    set ends [find_timing_paths -corner $corner -path_delay $delay -group_path_count 10000000 \
                -endpoint_path_count 1 -slack_max $limit]
    foreach end $ends {
      set start_clock [get_property $end startpoint_clock]
      set end_clock [get_property $end endpoint_clock]
      puts $out [join [list $mode $corner [$end check_role] \
        [format %.4f [get_property $end slack]] \
        [get_full_name [get_property $end endpoint]] \
        [get_full_name [get_property $end startpoint]] \
        [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
        [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]] \t]
    }
    puts "census: $mode $corner $delay [llength $ends] endpoints within $limit ns"
  }
}
close $out
