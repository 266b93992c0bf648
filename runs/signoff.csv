name,figure,value
hdu_tile,bench_dispatch_per_kcycle,2885
hdu_tile,bench_virus_end_ns,2259.6
hdu_tile,bench_virus_start_ns,243.6
hdu_tile,cell_area_um2,4686.97
hdu_tile,core_area_um2,7041.89
hdu_tile,die_area_um2,7224.32
hdu_tile,excepted_endpoints,0
hdu_tile,exceptions,4
hdu_tile,hold_slack_ns,0.002437
hdu_tile,period_ns,1.1198
hdu_tile,power_mw,13.432
hdu_tile,setup_slack_ns,0.02618
hdu_tile,synth_cells,26733
hdu_tile,timed_endpoints,24680
hdu_tile,wire_length_um,250022
hdu_top,bench_dispatch_per_kcycle,2885
hdu_top,bench_virus_end_ns,2259.6
hdu_top,bench_virus_start_ns,243.6
hdu_top,cell_area_um2,8327.35
hdu_top,core_area_um2,90515.7
hdu_top,die_area_um2,91185.7
hdu_top,excepted_endpoints,939
hdu_top,exceptions,6
hdu_top,hold_slack_ns,0.008857
hdu_top,max_delays_ns,2.2396
hdu_top,multicycles,3
hdu_top,period_ns,1.1198
hdu_top,power_mw,151.536
hdu_top,setup_slack_ns,0.012348
hdu_top,synth_cells,29583
hdu_top,timed_endpoints,55722
hdu_top,wire_length_um,1.03832e+06
