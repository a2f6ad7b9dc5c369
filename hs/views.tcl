# ==============================================================
# views.tcl  Hand-off views of the speed grade at one corner
# ==============================================================

source flow/stage.tcl
source flow/rc_corners.tcl

set step      $::env(VIEW_STEP)
set corner    $::env(VIEW_CORNER)
if {$step ni {record model check}} {
  utl::error FLW 73 "unknown view step $step"
}
set view_dir  $::env(VIEW_DIR)
set check_dir $view_dir/check
file mkdir $check_dir

# --------------------------------------------------------------
# Final database at one corner
# --------------------------------------------------------------

# One corner is loaded per session. With several loaded, the fast view
# takes the slow corner's clock-to-output and hides hold misses above.
foreach lib [set ::env([string toupper $corner]_LIB_FILES)] {
  read_liberty $lib
}
read_db $flow_build/6_final.odb

# The corner copy goes next to the nominal SPEF in the view folder, so
# that no session writes into the flow build
read_spef [corner_spef $view_dir/bahia_cfar.spef $corner]
set ::clock_tree_built 1

# --------------------------------------------------------------
# Views and checks
# --------------------------------------------------------------

proc add_header {path line} {
  set stream [open $path]
  set body [read $stream]
  close $stream
  set stream [open $path w]
  puts -nonewline $stream "$line\n$body"
  close $stream
}

set sample_ports {
  s_axis_tdata[0] s_axis_tvalid s_axis_tlast s_axis_tready
  m_axis_tready m_axis_tdata[0] m_axis_tvalid m_axis_tlast
  cap_in_data[0] cap_in_side[0] cap_in_valid cap_out_data[0] cap_out_side[0] cap_out_valid
  scan_in[0] scan_in[7] scan_out[0] scan_out[7]
  rst_core_n rst_cap_n
}

# Worst setup and hold slack of the paths through each sampled port,
# and the register clock pins that the port delays refer to
proc port_timing {sdc_file} {
  set lines {}
  foreach name $::sample_ports {
    set port [get_ports $name]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths $side $port -path_delay $delay -group_path_count 1] 0]
      lappend slacks [expr {$path eq "" ? "none" : [get_property $path slack]}]
    }
    lappend lines [list slack $name {*}$slacks]
  }

  set stream [open $sdc_file]
  set text [read $stream]
  close $stream
  set references {}
  foreach {_ clock pin} [regexp -all -inline -line -- \
                           {-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $pin 1
  }
  dict for {clock pins} $references {
    foreach pin [dict keys $pins] { lappend lines [list reference $clock $pin] }
  }
  return $lines
}

if {$step eq "record"} {

  # ------------------------------------------------------------
  # Mode constraints as sign-off reads them
  # ------------------------------------------------------------

  set mode $::env(VIEW_MODE)
  read_constraints hs/constraints/$mode.sdc
  set written $check_dir/${mode}_$corner.sdc
  write_sdc -no_timestamp -digits 6 $written

  set stream [open $check_dir/${mode}_$corner.timing w]
  puts $stream [join [port_timing $written] \n]
  close $stream

  # Setup is signed off at the slow corner, so the hand-off SDC keeps the
  # reference registers that lie nearest the mean clock arrival there.
  # A stepping that keeps another's clock tree (VIEW_REFERENCE names that
  # stepping's views) keeps its reference registers too, so that its
  # ports keep the budgets the chip was integrated with; the read-back
  # check below allows for the arrival difference of the two registers.
  if {$corner eq "slow"} {
    set view $view_dir/bahia_cfar_$mode.sdc
    set stream [open $written]
    set text [read $stream]
    close $stream
    if {[info exists ::env(VIEW_REFERENCE)] && $::env(VIEW_REFERENCE) ne ""} {
      set stream [open $::env(VIEW_REFERENCE)/bahia_cfar_$mode.sdc]
      set reference_text [read $stream]
      close $stream
      set pattern {-clock \[get_clocks \{(\S+)\}\](.*)-reference_pin \[get_pins \{([^\}]+)\}\]}
      set kept {}
      foreach {_ clock _ pin} [regexp -all -inline -line -- $pattern $reference_text] {
        dict set kept $clock $pin
      }
      set lines {}
      foreach line [split $text \n] {
        if {[regexp -- $pattern $line _ clock _ pin] && [dict exists $kept $clock]} {
          if {[get_pins -quiet [dict get $kept $clock]] eq ""} {
            utl::error FLW 73 "reference register [dict get $kept $clock] of $::env(VIEW_REFERENCE) is not in this database"
          }
          set line [string map [list "\{$pin\}" "\{[dict get $kept $clock]\}"] $line]
        }
        lappend lines $line
      }
      set text [join $lines \n]
      puts "views: $mode reference registers kept from $::env(VIEW_REFERENCE): $kept"
    }
    set stream [open $view w]
    puts -nonewline $stream $text
    close $stream
    add_header $view "# Written by hs/views.tcl through make hs-views (hs/views.mk) from the final database"
  }

} elseif {$step eq "model"} {

  # ------------------------------------------------------------
  # Timing model
  # ------------------------------------------------------------

  # The model reads the func SDC without set_driving_cell and set_load.
  # A driver on the clock ports adds its delay to every arc, while the
  # chip that places the block times its own drivers and loads through
  # the model's tables and pin capacitances. write_timing_model already
  # sets port loads aside, so set_load would not change the model.
  set stream [open $view_dir/bahia_cfar_func.sdc]
  set commands [split [string map [list "\\\n" " "] [read $stream]] \n]
  close $stream
  set kept [lsearch -all -inline -not -regexp $commands {^\s*(set_driving_cell|set_load)\s}]
  set model_sdc $check_dir/model_$corner.sdc
  set stream [open $model_sdc w]
  puts -nonewline $stream [join $kept \n]
  close $stream
  read_constraints $model_sdc

  set library $view_dir/bahia_cfar_$corner.lib
  write_timing_model -library_name bahia_cfar_$corner $library
  add_header $library "/* Written by hs/views.tcl through make hs-views (hs/views.mk) from the final database */"

  if {$corner eq "slow"} {
    set lef $view_dir/bahia_cfar.lef
    write_abstract_lef -bloat_occupied_layers $lef
    add_header $lef "# Written by hs/views.tcl through make hs-views (hs/views.mk) from the final database"
  }

} elseif {$step eq "check"} {

  # ------------------------------------------------------------
  # Hand-off SDC read back
  # ------------------------------------------------------------

  set mode $::env(VIEW_MODE)
  set sdc_file $::env(VIEW_SDC)
  set stream [open $sdc_file]
  set text [read $stream]
  close $stream
  if {[regexp -line {^(.*[;\[])?\s*source\s.*$} $text line]} {
    utl::error FLW 70 "$sdc_file reads another file: $line"
  }
  read_constraints $sdc_file

  set stream [open $check_dir/${mode}_$corner.timing]
  set original [split [string trim [read $stream]] \n]
  close $stream
  set handoff [port_timing $sdc_file]

  # The hand-off SDC keeps the slow corner's reference registers. At the
  # fast corner sign-off picks its own, so a port slack may move by the
  # difference of the two registers' clock arrivals, late ones for setup
  # and early ones for hold.
  set shifts {setup 0.0 hold 0.0}
  foreach entry $original {
    if {[lindex $entry 0] ne "reference"} continue
    lassign $entry _ clock pin
    foreach other [lsearch -all -inline -exact -index 1 $handoff $clock] {
      if {[lindex $other 0] ne "reference"} continue
      foreach check {setup hold} delay {max min} {
        set before [get_property [get_pins $pin] arrival_${delay}_rise]
        set after [get_property [get_pins [lindex $other 2]] arrival_${delay}_rise]
        dict lappend shifts $check [expr {abs($after - $before)}]
      }
    }
  }
  dict for {check values} $shifts {
    puts "reference shifts for $check (ns): [lmap value $values {format %.4f $value}]"
  }

  puts [format "%-18s %-6s %10s %10s %10s" port check original hand-off difference]
  set compared 0
  set misses 0
  foreach entry $original {
    if {[lindex $entry 0] ne "slack"} continue
    lassign $entry _ name
    set other [lsearch -inline -exact -index 1 $handoff $name]
    foreach check {setup hold} before [lrange $entry 2 3] after [lrange $other 2 3] {
      set matched [expr {$before eq $after}]
      set difference ""
      if {[string is double -strict $before] && [string is double -strict $after]} {
        set difference [format %.4f [expr {$after - $before}]]
        foreach shift [dict get $shifts $check] {
          if {abs(abs($after - $before) - $shift) <= 0.0001} { set matched 1 }
        }
        incr compared
      }
      puts [format "%-18s %-6s %10s %10s %10s" $name $check $before $after $difference]
      if {!$matched} {
        incr misses
        puts "VIEW MISMATCH $name $check"
      }
    }
  }
  puts "$compared slacks compared at the $corner corner"
  if {!$compared} {
    utl::error FLW 71 "no sampled port has a timed path in $mode mode"
  }
  if {$misses} {
    utl::error FLW 72 "$sdc_file: $misses port slacks differ from hs/constraints/$mode.sdc at the $corner corner"
  }
}
