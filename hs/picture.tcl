# ==============================================================
# picture.tcl  Layout and clock pictures of bahia_cfar-hs
# ==============================================================

proc draw_placement {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Nets/*" visible false
  if {[info exists ::env(PICTURE_ROUTING)] && $::env(PICTURE_ROUTING)} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Layers/TopMetal1" visible false
    gui::set_display_controls "Layers/TopMetal2" visible false
  } elseif {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK)} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/Clock" visible false
    gui::set_display_controls "Layers/TopMetal1" visible false
    gui::set_display_controls "Layers/TopMetal2" visible false
  } else {
    gui::set_display_controls "Shape Types/Routing/*" visible false
  }

  # One colour per lane, the pass-through in a fifth. The clock picture
  # colours each clock net and its driver by tree level instead.
  if {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK)} {
    draw_clock_levels
  } else {
    set group 0
    foreach pattern {lane??0* lane??1* lane??2* lane??3* u_passthrough*} {
      select -type Inst -name $pattern -highlight $group
      incr group
    }
  }
  gui::clear_selections

  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  save_image -resolution [expr {$width / 800.0}] $::env(PICTURE_PNG)
}

# Tree levels by the name of the net's driver: root and trunk, region
# distribution, gate level (clock gates, their clones, the buffers of
# free groups and the buffer behind each gate), leaves, and the SRAM tap
proc clock_level {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return trunk }
  set inst [$driver getInst]
  set name [$inst getName]
  if {[string match *lgcp* [[$inst getMaster] getName]]} { return gate }
  if {[regexp {^clk_(core|cap)_root$} $name] || [regexp {_(trunk|branch)_[0-9]+$} $name]} { return trunk }
  if {[string match *_sram_tap_* $name]} { return tap }
  if {[string match *_leaf_* $name]} { return leaf }
  if {[string match *_element_* $name] || [string match *_free_* $name]} { return gate }
  if {[string match clk_* $name]} { return distribution }
  return ""
}

proc draw_clock_levels {} {
  set groups {trunk 0 distribution 1 gate 2 leaf 3 tap 4}
  set counts [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    set gated [expr {$driver ne "NULL" && [string match *lgcp* [[[$driver getInst] getMaster] getName]]}]
    if {[$net getSigType] ne "CLOCK" && !$gated} continue
    set level [clock_level $net]
    if {$level eq ""} {
      utl::error FLW 90 "clock net [$net getName] has a driver of no known tree level"
    }
    # Leaf wires would cover the die, so the leaves show as cells only
    if {$level ne "leaf"} {
      select -type Net -name [$net getName] -highlight [dict get $groups $level]
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      select -type Inst -name [[$driver getInst] getName] -highlight [dict get $groups $level]
    }
    dict incr counts $level
  }
  puts "clock nets by level: $counts"
}

read_db $::env(PICTURE_ODB)
gui::show draw_placement false
