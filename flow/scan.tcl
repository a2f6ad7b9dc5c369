# ==============================================================
# scan.tcl  Scan flop replacement ahead of the power grid
# ==============================================================

source flow/stage.tcl
load_stage 2_1_floorplan.odb
set block [ord::get_db_block]

# --------------------------------------------------------------
# Flop replacement
# --------------------------------------------------------------

# scan_replace crashes on IHP when cell supply pins are connected, as
# they are once the grid or global_connect has run. The pins are freed
# for the swap and connected again below.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      $iterm disconnect
    }
  }
}

set_dft_config -max_chains [expr {$::env(SCAN_CHAINS) - 1}] -clock_mixing no_mix
report_dft_config
scan_replace
global_connect

# --------------------------------------------------------------
# Scan enable and scan data
# --------------------------------------------------------------

# Each scan input takes its own flop's output until the chains are
# stitched by location after global placement. An open input would
# leave the pin as an unconstrained endpoint.

set scan_enable [$block findNet scan_en]
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops]} {
  utl::error FLW 20 "[llength $plain_flops] flops have no scan twin: [lrange $plain_flops 0 9]"
}

set stage_notes [list "scan flops" $scan_flops]
finish_stage 2_2_scan
