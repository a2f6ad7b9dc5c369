# ==============================================================
# views.tcl  Hand-off LEF and Liberty of the final block
# ==============================================================

# One corner is loaded per session. With several loaded, the fast view
# takes the slow corner's clock-to-output and hides hold misses above.
set corner     $::env(VIEW_CORNER)
set view_dir   $::env(VIEW_DIR)
set flow_build $::env(FLOW_BUILD)
file mkdir $view_dir

foreach lib [set ::env([string toupper $corner]_LIB_FILES)] {
  read_liberty $lib
}
read_db $flow_build/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/rc_corners.tcl
read_spef [corner_spef $flow_build/6_final.spef $corner]

write_timing_model -library_name bahia_cfar_$corner $view_dir/bahia_cfar_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/bahia_cfar.lef
}
