name,figure,value
cmsrx,bench_chips_per_cycle,2
cmsrx,bench_cycles,31469
cmsrx,cell_area_um2,9437.85
cmsrx,core_area_um2,28657.8
cmsrx,die_area_um2,30159.9
cmsrx,excepted_endpoints,1864
cmsrx,exceptions,40
cmsrx,hold_slack_ns,0.008084
cmsrx,max_delays_ns,0.941
cmsrx,period_ns,0.9411
cmsrx,power_mw,52.3129
cmsrx,setup_slack_ns,0.031837
cmsrx,synth_cells,58447
cmsrx,timed_endpoints,48260
cmsrx,wire_length_um,301881
