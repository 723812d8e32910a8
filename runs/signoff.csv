name,figure,value
cmsrx,bench_chips_per_cycle,2
cmsrx,bench_cycles,30704
cmsrx,cell_area_um2,9536.84
cmsrx,core_area_um2,28657.8
cmsrx,die_area_um2,30159.9
cmsrx,excepted_endpoints,1820
cmsrx,exceptions,40
cmsrx,hold_slack_ns,0.006455
cmsrx,max_delays_ns,0.941
cmsrx,period_ns,0.9411
cmsrx,power_mw,52.7819
cmsrx,setup_slack_ns,0.031211
cmsrx,synth_cells,59335
cmsrx,timed_endpoints,48602
cmsrx,wire_length_um,307522
