name,figure,value
bahia_cfar,bench_latency_cycles,470
bahia_cfar,bench_shot_cycles,520
bahia_cfar,cell_area_um2,2.16402e+06
bahia_cfar,core_area_um2,4.75701e+06
bahia_cfar,die_area_um2,4.96093e+06
bahia_cfar,excepted_endpoints,12
bahia_cfar,exceptions,9
bahia_cfar,hold_slack_ns,0.056467
bahia_cfar,max_delays_ns,18.333
bahia_cfar,period_ns,8.333
bahia_cfar,power_mw,107.25
bahia_cfar,setup_slack_ns,0.295235
bahia_cfar,synth_cells,149692
bahia_cfar,timed_endpoints,106484
bahia_cfar,wire_length_um,5.78694e+06
bahia_cfar-b,bench_latency_cycles,470
bahia_cfar-b,bench_shot_cycles,520
bahia_cfar-b,cell_area_um2,2.16402e+06
bahia_cfar-b,core_area_um2,4.75701e+06
bahia_cfar-b,die_area_um2,4.96093e+06
bahia_cfar-b,excepted_endpoints,12
bahia_cfar-b,exceptions,9
bahia_cfar-b,hold_slack_ns,0.056532
bahia_cfar-b,max_delays_ns,18.333
bahia_cfar-b,period_ns,8.333
bahia_cfar-b,power_mw,107.27
bahia_cfar-b,setup_slack_ns,0.295183
bahia_cfar-b,synth_cells,149520
bahia_cfar-b,timed_endpoints,106496
bahia_cfar-b,wire_length_um,5.80225e+06
bahia_cfar-hs,bench_latency_cycles,470
bahia_cfar-hs,bench_shot_cycles,520
bahia_cfar-hs,cell_area_um2,1.9716e+06
bahia_cfar-hs,core_area_um2,4.84551e+06
bahia_cfar-hs,die_area_um2,4.96093e+06
bahia_cfar-hs,excepted_endpoints,12
bahia_cfar-hs,exceptions,9
bahia_cfar-hs,hold_slack_ns,0.080476
bahia_cfar-hs,max_delays_ns,17.143
bahia_cfar-hs,period_ns,7.143
bahia_cfar-hs,power_mw,85.7705
bahia_cfar-hs,setup_slack_ns,0.433307
bahia_cfar-hs,synth_cells,149212
bahia_cfar-hs,timed_endpoints,111620
bahia_cfar-hs,wire_length_um,6.04673e+06
bahia_cfar-lp,bench_latency_cycles,470
bahia_cfar-lp,bench_shot_cycles,520
bahia_cfar-lp,cell_area_um2,1.93556e+06
bahia_cfar-lp,core_area_um2,4.84551e+06
bahia_cfar-lp,die_area_um2,4.96093e+06
bahia_cfar-lp,excepted_endpoints,12
bahia_cfar-lp,exceptions,9
bahia_cfar-lp,hold_slack_ns,0.074546
bahia_cfar-lp,max_delays_ns,18.333
bahia_cfar-lp,period_ns,8.333
bahia_cfar-lp,power_mw,72.7686
bahia_cfar-lp,setup_slack_ns,0.548999
bahia_cfar-lp,synth_cells,149683
bahia_cfar-lp,timed_endpoints,107951
bahia_cfar-lp,wire_length_um,5.90325e+06
bahia_cfar-sa,bench_latency_cycles,470
bahia_cfar-sa,bench_shot_cycles,520
bahia_cfar-sa,cell_area_um2,1.82011e+06
bahia_cfar-sa,core_area_um2,3.79179e+06
bahia_cfar-sa,die_area_um2,3.89456e+06
bahia_cfar-sa,excepted_endpoints,12
bahia_cfar-sa,exceptions,9
bahia_cfar-sa,hold_slack_ns,0.081136
bahia_cfar-sa,max_delays_ns,18.333
bahia_cfar-sa,period_ns,8.333
bahia_cfar-sa,power_mw,69.0825
bahia_cfar-sa,setup_slack_ns,0.499855
bahia_cfar-sa,synth_cells,149683
bahia_cfar-sa,timed_endpoints,106382
bahia_cfar-sa,wire_length_um,5.05278e+06
bahia_cfar-sa-c,bench_latency_cycles,470
bahia_cfar-sa-c,bench_shot_cycles,520
bahia_cfar-sa-c,cell_area_um2,1.82011e+06
bahia_cfar-sa-c,core_area_um2,3.79179e+06
bahia_cfar-sa-c,die_area_um2,3.89456e+06
bahia_cfar-sa-c,excepted_endpoints,12
bahia_cfar-sa-c,exceptions,9
bahia_cfar-sa-c,hold_slack_ns,0.081293
bahia_cfar-sa-c,max_delays_ns,18.333
bahia_cfar-sa-c,period_ns,8.333
bahia_cfar-sa-c,power_mw,69.1286
bahia_cfar-sa-c,setup_slack_ns,0.462482
bahia_cfar-sa-c,synth_cells,150267
bahia_cfar-sa-c,timed_endpoints,106394
bahia_cfar-sa-c,wire_length_um,5.07086e+06
