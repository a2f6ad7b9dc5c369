run,date,commit,stage,clk_core_wns_ns,clk_core_tns_ns,clk_cap_wns_ns,hold_wns_ns,overflow,drc,std_cell_area_um2,utilization_pct,note
