name,figure,value
cmsrx,bench_chips_per_cycle,2
cmsrx,bench_cycles,31469
cmsrx,cell_area_um2,9569.42
cmsrx,core_area_um2,28657.8
cmsrx,die_area_um2,30159.9
cmsrx,excepted_endpoints,1864
cmsrx,exceptions,40
cmsrx,hold_slack_ns,0.008031
cmsrx,max_delays_ns,0.941
cmsrx,period_ns,0.9411
cmsrx,power_mw,80.113
cmsrx,setup_slack_ns,0.031577
cmsrx,synth_cells,58992
cmsrx,timed_endpoints,48240
cmsrx,wire_length_um,305683
