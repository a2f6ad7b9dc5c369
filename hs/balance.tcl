# ==============================================================
# balance.tcl  Clock tree balance of hs on extracted parasitics
# ==============================================================

# The tree stage sizes the buffer behind each gate on wire estimates.
# In lp-1 the routed clock nets above the leaves differed from those
# estimates net by net (an element net of the west hub: 31 fF at global
# route, 79 fF extracted), so the routed leaf groups moved by -0.02 to
# +0.35 ns against the global route's timing and the skew grew from
# 0.42 to 0.55 ns. The ECO therefore sizes the tree's two lowest levels
# again on the routed database's own extraction, where the wires are
# known: first the gate-level buffers (elements), then the leaves.
#
# A cell is made one size stronger when the mean slow-corner arrival at
# its registers is later than the clock's median by more than the band,
# and one size weaker when it is earlier by more than the band. Cells
# inside the band are left alone, so that only the outliers are moved,
# legalized and routed again. The parasitics of the nets stay those of
# the extraction, which holds for a cell swapped in place.

# The cells from slowest to strongest; each level moves within a
# contiguous part of them. The two delay cells have sg13g2_buf_1's
# output stage behind a slower input, 0.11 and 0.18 ns later than it at
# the slow corner, for the small groups that arrive early with
# sg13g2_buf_1 alone (lp-2: single-leaf groups 0.2 to 0.3 ns before the
# median).
set balance_ladder {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The clock of a tree cell, from its name
proc balance_clock {inst} {
  return [expr {[string match clk_cap* [$inst getName]] ? "clk_cap" : "clk_core"}]
}

# Input pins on a cell's output net, antenna diodes left out
proc balance_loads {inst} {
  set loads {}
  foreach iterm [[[balance_output $inst] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq $::env(ANTENNA_DIODE)} continue
    lappend loads $iterm
  }
  return $loads
}

proc balance_mean {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

# The kind of a tree cell, from its name: leaf, element, free, tap (the
# SRAM clock tap, never sized here), distribution (the region levels),
# or "" for the root, trunk, branch and every other cell
proc balance_kind {inst} {
  if {![regexp {^clk_(core|cap)_(.+)_[0-9]+$} [$inst getName] -> clock middle]} { return "" }
  if {$middle in {trunk branch}} { return "" }
  if {[string match *_sram_tap $middle]} { return tap }
  foreach kind {leaf element free} {
    if {[string match *_$kind $middle]} { return $kind }
  }
  return distribution
}

proc balance_is_gate {inst} {
  return [string match sg13g2_slgcp_* [[$inst getMaster] getName]]
}

proc balance_output {inst} {
  return [$inst findITerm [expr {[balance_is_gate $inst] ? "GCLK" : "X"}]]
}

# Sink pins below a tree cell or clock gate, through the tree cells and
# gates under it, down to the leaves' loads
proc balance_sinks {inst} {
  set name [$inst getName]
  if {[dict exists $::balance_memo $name]} { return [dict get $::balance_memo $name] }
  set pins {}
  if {[balance_kind $inst] eq "leaf"} {
    foreach iterm [balance_loads $inst] { lappend pins [get_pins [$iterm getName]] }
  } else {
    foreach iterm [balance_loads $inst] {
      set child [$iterm getInst]
      if {[balance_kind $child] ne "" || ([balance_is_gate $child] && [[$iterm getMTerm] getName] eq "CLK")} {
        lappend pins {*}[balance_sinks $child]
      }
    }
  }
  dict set ::balance_memo $name $pins
  return $pins
}

# Distribution levels below the region's top, counted from zero
proc balance_depth {inst} {
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || [balance_kind [$driver getInst]] ne "distribution"} { return 0 }
  return [expr {[balance_depth [$driver getInst]] + 1}]
}

# Returns the number of cells resized and the clk_core leaves' spread
# after the last round, and prints each round. Each level is sized in
# its own rounds, from the top: the distribution levels one by one, the
# buffers behind the gates, then the leaves.
proc balance_tree {sizes_by_kind band rounds} {
  set block [ord::get_db_block]
  set ::balance_memo [dict create]
  set leaves {}
  set levels [dict create]
  foreach inst [$block getInsts] {
    set kind [balance_kind $inst]
    if {$kind in {"" free tap}} continue
    set pins [balance_sinks $inst]
    if {![llength $pins]} continue
    if {$kind eq "leaf"} { lappend leaves [list $inst $pins] }
    if {$kind eq "distribution"} { set kind distribution_[balance_depth $inst] }
    dict lappend levels $kind [list $inst $pins]
  }
  if {![llength $leaves] || ![dict exists $levels element]} {
    utl::error FLW 80 "clock balance: no leaf or element buffers found"
  }
  set order [lsort [lmap kind [dict keys $levels] { expr {[string match distribution_* $kind] ? $kind : [continue]} }]]
  lappend order element leaf

  set changed [dict create]
  foreach level $order {
    set sizes [dict get $sizes_by_kind [lindex [split $level _] 0]]
    set entries [dict get $levels $level]
    set lowest [lsearch -exact $::balance_ladder [lindex $sizes 0]]
    set highest [lsearch -exact $::balance_ladder [lindex $sizes end]]
    if {$lowest < 0 || $highest < $lowest} {
      utl::error FLW 81 "clock balance: $level sizes $sizes are not a part of the ladder"
    }

    # Cells that the tree stage left outside the level's sizes are moved
    # to the nearest one first. A buffer behind a gate above sg13g2_buf_8
    # slowed the gate more than it gained (lp-2: 0.43 ns gate delay
    # behind sg13g2_buf_16, against 0.17 ns).
    foreach entry $entries {
      set inst [lindex $entry 0]
      set index [lsearch -exact $::balance_ladder [[$inst getMaster] getName]]
      if {$index < 0} continue
      set new [expr {min(max($index, $lowest), $highest)}]
      if {$new != $index} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $::balance_ladder $new]]
        dict set changed [$inst getName] 1
      }
    }
    for {set round 1} {$round <= $rounds} {incr round} {
      # The median of the leaves' means, for each clock
      set means [dict create clk_core {} clk_cap {}]
      foreach entry $leaves {
        dict lappend means [balance_clock [lindex $entry 0]] [balance_mean [lindex $entry 1]]
      }
      dict for {clock values} $means {
        set sorted [lsort -real $values]
        dict set target $clock [lindex $sorted [expr {[llength $sorted] / 2}]]
        dict set spread $clock [expr {[lindex $sorted end] - [lindex $sorted 0]}]
      }
      set stronger 0
      set weaker 0
      foreach entry $entries {
        lassign $entry inst pins
        set mean [balance_mean $pins]
        set goal [dict get $target [balance_clock $inst]]
        set index [lsearch -exact $::balance_ladder [[$inst getMaster] getName]]
        if {$index < 0} continue
        set new -1
        if {$mean > $goal + $band && $index < $highest} {
          set new [expr {$index + 1}]
          incr stronger
        } elseif {$mean < $goal - $band && $index > $lowest} {
          set new [expr {$index - 1}]
          incr weaker
        }
        if {$new >= 0} {
          $inst swapMaster [[ord::get_db] findMaster [lindex $::balance_ladder $new]]
          dict set changed [$inst getName] 1
        }
      }
      puts [format "clock balance, %s round %d: clk_core leaf means %.3f ns apart (median %.3f), clk_cap %.3f; %d made faster, %d slower" \
        $level $round [dict get $spread clk_core] [dict get $target clk_core] [dict get $spread clk_cap] $stronger $weaker]
      if {!$stronger && !$weaker} break
    }
  }

  # The spread after the last change
  set means {}
  foreach entry $leaves {
    if {[balance_clock [lindex $entry 0]] eq "clk_core"} { lappend means [balance_mean [lindex $entry 1]] }
  }
  set sorted [lsort -real $means]
  set after [expr {[lindex $sorted end] - [lindex $sorted 0]}]
  puts [format "clock balance: %d tree cells resized, clk_core leaf means %.3f to %.3f ns (%.3f apart)" \
    [dict size $changed] [lindex $sorted 0] [lindex $sorted end] $after]
  return [list [dict size $changed] $after]
}
