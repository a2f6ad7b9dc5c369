# ==============================================================
# congestion.tcl  Global-route congestion map by layer
# ==============================================================

read_db $::env(CONGESTION_ODB)
set out $::env(CONGESTION_DIR)
file mkdir $out

# --------------------------------------------------------------
# Macro and halo boxes
# --------------------------------------------------------------

set block [ord::get_db_block]
set boxes [open $out/blockages.csv w]
puts $boxes "kind,name,x0,y0,x1,y1"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $boxes [format "macro,%s,%.2f,%.2f,%.2f,%.2f" [$inst getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $boxes [format "halo,,%.2f,%.2f,%.2f,%.2f" \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $boxes

# --------------------------------------------------------------
# Heat map per layer, and the picture
# --------------------------------------------------------------

# The router's congestion of each gcell, usage over capacity after the
# layer adjustments, saturating at 100%
proc draw {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1

  foreach layer {All Metal2 Metal3 Metal4 Metal5} {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing rebuild
    gui::dump_heatmap Routing $::out/congestion_$layer.csv
  }

  gui::set_heatmap Routing Layer All
  gui::fit
  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  save_image -resolution [expr {$width / 800.0}] $::env(CONGESTION_PNG)
}

gui::show draw false
