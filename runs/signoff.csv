name,figure,value
bagan_rcm,bench_cycles_per_crossing,3
bagan_rcm,bench_latency_cycles,10
bagan_rcm,cell_area_um2,615386
bagan_rcm,core_area_um2,1.54852e+06
bagan_rcm,die_area_um2,1.60667e+06
bagan_rcm,excepted_endpoints,2840
bagan_rcm,exceptions,16
bagan_rcm,hold_slack_ns,0.051803
bagan_rcm,max_delays_ns,8
bagan_rcm,period_ns,8.3167
bagan_rcm,power_mw,8.33823
bagan_rcm,setup_slack_ns,0.183419
bagan_rcm,synth_cells,28580
bagan_rcm,timed_endpoints,24564
bagan_rcm,wire_length_um,2.23992e+06
bagan_rcm_final,bench_cycles_per_crossing,3
bagan_rcm_final,bench_latency_cycles,10
bagan_rcm_final,cell_area_um2,694144
bagan_rcm_final,core_area_um2,1.54852e+06
bagan_rcm_final,die_area_um2,1.60667e+06
bagan_rcm_final,excepted_endpoints,2856
bagan_rcm_final,exceptions,16
bagan_rcm_final,hold_slack_ns,0.035884
bagan_rcm_final,max_delays_ns,8
bagan_rcm_final,period_ns,8.3167
bagan_rcm_final,power_mw,9.75359
bagan_rcm_final,setup_slack_ns,0.352621
bagan_rcm_final,synth_cells,30370
bagan_rcm_final,timed_endpoints,27892
bagan_rcm_final,wire_length_um,2.34508e+06
bagan_rcm_metal,bench_cycles_per_crossing,3
bagan_rcm_metal,bench_latency_cycles,10
bagan_rcm_metal,cell_area_um2,694144
bagan_rcm_metal,core_area_um2,1.54852e+06
bagan_rcm_metal,die_area_um2,1.60667e+06
bagan_rcm_metal,excepted_endpoints,2868
bagan_rcm_metal,exceptions,16
bagan_rcm_metal,hold_slack_ns,0.036094
bagan_rcm_metal,max_delays_ns,8
bagan_rcm_metal,period_ns,8.3167
bagan_rcm_metal,power_mw,9.75744
bagan_rcm_metal,setup_slack_ns,0.351111
bagan_rcm_metal,synth_cells,30369
bagan_rcm_metal,timed_endpoints,27916
bagan_rcm_metal,wire_length_um,2.35174e+06
