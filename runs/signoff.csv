name,figure,value
bagan_rcm,bench_cycles_per_crossing,3
bagan_rcm,bench_latency_cycles,10
bagan_rcm,cell_area_um2,672373
bagan_rcm,core_area_um2,1.54852e+06
bagan_rcm,die_area_um2,1.60667e+06
bagan_rcm,excepted_endpoints,2842
bagan_rcm,exceptions,16
bagan_rcm,hold_slack_ns,0.047557
bagan_rcm,max_delays_ns,8
bagan_rcm,period_ns,8.3167
bagan_rcm,power_mw,9.86941
bagan_rcm,setup_slack_ns,0.26821
bagan_rcm,synth_cells,28580
bagan_rcm,timed_endpoints,24435
bagan_rcm,wire_length_um,2.18125e+06
