name,figure,value
cmsrx,bench_chips_per_cycle,2
cmsrx,bench_cycles,30704
cmsrx,cell_area_um2,9695.51
cmsrx,core_area_um2,28657.8
cmsrx,die_area_um2,30159.9
cmsrx,excepted_endpoints,1820
cmsrx,exceptions,40
cmsrx,hold_slack_ns,0.008003
cmsrx,max_delays_ns,0.941
cmsrx,period_ns,0.9411
cmsrx,power_mw,53.1877
cmsrx,setup_slack_ns,0.030159
cmsrx,synth_cells,60606
cmsrx,timed_endpoints,48714
cmsrx,wire_length_um,312989
