# ==============================================================
# route_b.tcl  Route of the rewired nets, every other net held
# ==============================================================

source flow/reroute.tcl

set work_dir   $::env(ECO_WORK)
set report_dir $::env(FLOW_BUILD)/reports
file mkdir $report_dir
set_thread_count $::env(NUM_CORES)

# --------------------------------------------------------------
# Scratch design
# --------------------------------------------------------------

# The detailed router moves the wires of neighbouring nets and clock
# trunks whatever their wire type, so every net but the rewired ones is
# held here as special wiring. Read from the database, this session
# crashes, so it starts from the DEF of the rewired database.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $work_dir/b_1_rewire.def
set block [ord::get_db_block]

set listing [open $work_dir/b_touched_nets.txt r]
set touched {}
set routed {}
foreach name [split [string trim [read $listing]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    utl::error FLW 100 "rewired net $name is missing or still has wires"
  }
  dict set touched $name 1
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend routed $name }
}
close $listing

# Held nets that an earlier round released lose their wires and are
# routed with the rewired nets
set released_file $work_dir/b_released_nets.txt
set released {}
if {[file exists $released_file]} {
  set listing [open $released_file r]
  set released [split [string trim [read $listing]] \n]
  close $listing
}
foreach name $released {
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  dict set touched $name 1
  lappend routed $name
}

# --------------------------------------------------------------
# Held nets
# --------------------------------------------------------------

set opcode {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcode [set odb::dbWireDecoder_$name] $name
}

# Each wire becomes special boxes of the same shapes. A segment's box
# comes from the wire itself, which knows its width and extensions. A
# patch is given relative to the last point.
set held {}
set boxes 0
set start [clock seconds]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set path_start 1
    while {[set step [dict get $opcode [$decoder next]]] ne "END_DECODE"} {
      switch $step {
        PATH - JUNCTION - SHORT - VWIRE {
          set path_start 1
        }
        POINT - POINT_EXT {
          if {!$path_start} {
            set shape [$wire getShape [$decoder getJunctionId]]
            odb::dbSBox_create $swire [$shape getTechLayer] \
              [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            incr boxes
          }
          set path_start 0
          set point [lrange [expr {$step eq "POINT" ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        }
        VIA - TECH_VIA {
          set shape [$wire getShape [$decoder getJunctionId]]
          lassign [$shape getViaXY] x y
          set via [expr {$step eq "VIA" ? [$shape getVia] : [$shape getTechVia]}]
          odb::dbSBox_create $swire $via $x $y NONE
          incr boxes
        }
        RECT {
          set index [$decoder getJunctionId]
          lassign $point x y
          odb::dbSBox_create $swire [$decoder getLayer] \
            [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
            [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}] NONE
          incr boxes
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  dict set held [$net getName] 1
}
puts "held nets: [dict size $held], $boxes special boxes, [expr {[clock seconds] - $start}] s"

# --------------------------------------------------------------
# Global and detailed route
# --------------------------------------------------------------

# Held nets named in the router's markers, which block a pin
proc blocking_nets {drc_file} {
  set stream [open $drc_file r]
  set names {}
  foreach {-> name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [dict exists $::held $name] && $name ni $names} { lappend names $name }
  }
  close $stream
  return $names
}

routing_layers
global_route -verbose

# Antennas are mended by layer changes alone. The command wants a diode
# cell, but with -jumper_only it places none, which the cell count shows.
set cells [llength [$block getInsts]]
repair_antennas $::env(ANTENNA_DIODE) -jumper_only -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
if {[llength [$block getInsts]] != $cells} {
  utl::error FLW 101 "antenna repair added cells"
}

# Pin access points are chosen per cell master, blind to the held
# wires, and the held wires cover some of them. Twelve points a pin
# leave the router more ways in. Ten iterations settle what the router
# can mend in the first rounds, and what stays is a pin under a held
# wire. The last round gets the flow's full count.
set round [expr {$::env(ROUTE_ROUND)}]
set last_round 3
set start [clock seconds]
detailed_route \
  -droute_end_iter   [expr {$round < $last_round ? 10 : $::env(ROUTE_END_ITER)}] \
  -min_access_points 12 \
  -output_drc        $report_dir/b_2_route_drc.rpt \
  -verbose 1
set markers [count_markers $report_dir/b_2_route_drc.rpt]
puts "detailed route, round $round: $markers markers, [expr {[clock seconds] - $start}] s"

# A spare cell's pins lie under wires that A drew over it while it was
# unused. Where the router finds no way in, the held signal nets in its
# markers are released for the next round, which make runs. Clock nets
# and nets with a wiring rule are never released.
if {$markers && $round < $last_round} {
  set blocking {}
  foreach name [blocking_nets $report_dir/b_2_route_drc.rpt] {
    set net [$block findNet $name]
    if {[$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL"} {
      lappend blocking $name
    } else {
      puts "round $round: $name ([$net getSigType]) stays held"
    }
  }
  set listing [open $released_file a]
  foreach name $blocking {
    puts $listing $name
  }
  close $listing
  puts "round $round: released [llength $blocking] nets for the next round: [join $blocking " "]"
  exit
}

check_antennas -report_file $report_dir/b_2_antennas.rpt
set antennas [ant::antenna_violation_count]

set unrouted {}
foreach name $routed {
  if {[[$block findNet $name] getWire] eq "NULL"} { lappend unrouted $name }
}

set report [open $report_dir/b_2_route.rpt w]
puts $report [format "%-28s %10s" "nets held" [dict size $held]]
puts $report [format "%-28s %10s" "special boxes" $boxes]
puts $report [format "%-28s %10s" "nets routed" [expr {[llength $routed] - [llength $unrouted]}]]
puts $report [format "%-28s %10s" "held nets released" [llength $released]]
puts $report [format "%-28s %10s" "rounds" $round]
puts $report [format "%-28s %10s" "nets left unrouted" [llength $unrouted]]
puts $report [format "%-28s %10s" "router markers" $markers]
puts $report [format "%-28s %10s" "antenna nets" $antennas]
close $report
puts [exec cat $report_dir/b_2_route.rpt]

if {$markers || $antennas || [llength $unrouted]} {
  utl::error FLW 102 "route of the rewired nets: $markers markers, $antennas antenna nets, unrouted: $unrouted"
}

write_db  $work_dir/b_2_route.odb
write_def $work_dir/b_2_route.def
