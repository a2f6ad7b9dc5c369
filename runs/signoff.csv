name,figure,value
bahia_cfar,bench_latency_cycles,470
bahia_cfar,bench_shot_cycles,520
bahia_cfar,cell_area_um2,2.12946e+06
bahia_cfar,core_area_um2,4.75701e+06
bahia_cfar,die_area_um2,4.96093e+06
bahia_cfar,excepted_endpoints,12
bahia_cfar,exceptions,9
bahia_cfar,hold_slack_ns,0.026061
bahia_cfar,max_delays_ns,18.333
bahia_cfar,period_ns,8.333
bahia_cfar,power_mw,108.847
bahia_cfar,setup_slack_ns,0.492559
bahia_cfar,synth_cells,147878
bahia_cfar,timed_endpoints,104876
bahia_cfar,wire_length_um,5.70887e+06
