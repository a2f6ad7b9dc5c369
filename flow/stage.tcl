# ==============================================================
# stage.tcl  Loading, checks and reports shared by the stages
# ==============================================================

set flow_build $::env(FLOW_BUILD)
set report_dir $flow_build/reports
file mkdir $report_dir
set_thread_count $::env(NUM_CORES)

# --------------------------------------------------------------
# Loading
# --------------------------------------------------------------

proc load_stage {input} {
  global flow_build

  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
  foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

  read_db $flow_build/$input
  if {[clock_tree_in $input]} { set ::clock_tree_built 1 }
  read_constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Extracted parasitics where the final stage wrote them, read with each
# corner's wire capacitance as sign-off reads it, else the placement
# estimate. Returns which one was used.
proc load_parasitics {input} {
  set spef $::flow_build/[file rootname [file tail $input]].spef
  if {[file exists $spef]} {
    source flow/rc_corners.tcl
    read_corner_parasitics $spef
    return "extracted, wire capacitance x1.12 at the slow corner and x0.88 at the fast corner"
  }
  estimate_parasitics -placement
  return "placement estimate"
}

# Stages from the clock tree on read the SDC with propagated clocks
proc clock_tree_in {input} {
  return [expr {[scan [file tail $input] %d stage] == 1 && $stage >= 4}]
}

# A pattern that matches nothing only warns in OpenSTA, so the warnings
# are caught and turned into an error here.
proc read_constraints {{sdc_file ""}} {
  if {$sdc_file eq ""} { set sdc_file $::env(SDC_FILE) }
  utl::teeStringBegin
  read_sdc $sdc_file
  set log [utl::teeStringEnd]
  set misses [regexp -all -line {^.*(not found|no valid objects).*$} $log]
  if {$misses} {
    utl::error FLW 1 "$sdc_file: $misses constraint patterns match nothing"
  }
}


# --------------------------------------------------------------
# Stage checks
# --------------------------------------------------------------

proc check_constrained {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]} {
    utl::error FLW 2 "unconstrained endpoints or unclocked registers, see check_setup above"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isFixed]} {
      utl::error FLW 3 "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 4 "$name lies outside the core"
    }
    foreach other $macros {
      if {$other eq $macro} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        utl::error FLW 5 "$name overlaps [$other getName]"
      }
    }
  }
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open} {
    utl::error FLW 6 "$open supply pins are not on a supply net"
  }
}

# Cells off the rows touch no rail, so until detailed placement only the
# grid itself and the macros are checked.
proc check_grid {} {
  set block [ord::get_db_block]
  set scope [expr {[info exists ::cells_legal] ? "" : "-floorplanning"}]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getSWires]]} {
      check_power_grid -net $name -error_file $::report_dir/grid_$name.rpt {*}$scope
    }
  }
}

# --------------------------------------------------------------
# Pass-through fences
# --------------------------------------------------------------

# Stage 1 sits at the north end of the corridor under the cap_in pins,
# stage 2 at the south end over the cap_out pins. Each fence is as wide
# as the corridor between the halos and holds its cells at about a
# third of its area. Returns {name {members box}}.
proc passthrough_fences {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]

  set west_edge [$core xMin]
  set east_edge [$core xMax]
  set middle_x [expr {[$core xMin] + [$core dx] / 2}]
  set middle_y [expr {[$core yMin] + [$core dy] / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] <= $middle_y && [$box yMax] >= $middle_y} continue
    if {([$box xMin] + [$box xMax]) / 2 < $middle_x} {
      set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
  }
  set halo [expr {round($::env(MACRO_HALO_OTHER) * $dbu)}]
  set left [expr {$west_edge + $halo}]
  set right [expr {$east_edge - $halo}]

  set fences {}
  foreach {name pattern north} {passthrough_stage1 u_passthrough.stage1_* 1 passthrough_stage2 u_passthrough.stage2_* 0} {
    set members {}
    set area 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      lappend members $inst
      set master [$inst getMaster]
      incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    if {![llength $members]} {
      utl::error FLW 41 "no instance matches $pattern"
    }
    set height [expr {int(ceil(3.0 * $area / ($right - $left) / $row_height)) * $row_height}]
    if {$north} {
      set box [list $left [expr {[$core yMax] - $height}] $right [$core yMax]]
    } else {
      set box [list $left [$core yMin] $right [expr {[$core yMin] + $height}]]
    }
    dict set fences $name [dict create members $members box $box]
  }
  return $fences
}

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------

proc utilization {} {
  set block [ord::get_db_block]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] * 1e-6}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] * 1e-6}]
  return [list $cells $macros $core_area [expr {100.0 * ($cells + $macros) / $core_area}]]
}

proc report_stage {name} {
  global report_dir
  set report [open $report_dir/$name.rpt w]
  lassign [utilization] cells macros core percent
  puts $report [format "%-28s %12.0f" "std-cell area (um2)" $cells]
  puts $report [format "%-28s %12.0f" "macro area (um2)" $macros]
  puts $report [format "%-28s %12.0f" "core area (um2)" $core]
  puts $report [format "%-28s %12.1f" "utilization (%)" $percent]
  if {[llength [info globals stage_notes]] && [llength $::stage_notes]} {
    foreach {key value} $::stage_notes {
      puts $report [format "%-28s %12s" $key $value]
    }
  }
  puts $report ""
  puts $report [format "%-10s %-6s %10s %12s %10s" clock check "WNS (ns)" "TNS (ns)" endpoints]
  foreach {corner delay check} {slow max setup fast min hold} {
    foreach clock {clk_core clk_cap} {
      set worst [get_property [lindex [find_timing_paths -path_group $clock -corner $corner \
                                        -path_delay $delay -group_path_count 1] 0] slack]
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -path_group $clock -corner $corner -path_delay $delay \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        incr failing
      }
      puts $report [format "%-10s %-6s %10.3f %12.3f %10d" $clock $check $worst $total $failing]
    }
  }
  # Recovery and removal of the asynchronous resets
  set worst [get_property [lindex [find_timing_paths -path_group asynchronous -corner slow \
                                    -path_delay max -group_path_count 1] 0] slack]
  puts $report [format "%-10s %-6s %10.3f" resets recovery $worst]
  close $report
  puts [exec cat $report_dir/$name.rpt]
}

proc finish_stage {name} {
  global flow_build
  global_connect
  check_supplies
  check_grid
  check_macros
  check_constrained
  report_stage $name
  write_db $flow_build/$name.odb
}
