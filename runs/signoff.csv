name,figure,value
hdu_tile,bench_dispatch_per_kcycle,2885
hdu_tile,cell_area_um2,5094.89
hdu_tile,core_area_um2,7041.89
hdu_tile,die_area_um2,7224.32
hdu_tile,excepted_endpoints,0
hdu_tile,exceptions,4
hdu_tile,hold_slack_ns,0.008811
hdu_tile,period_ns,1.1198
hdu_tile,power_mw,12.7825
hdu_tile,setup_slack_ns,0.037764
hdu_tile,synth_cells,26733
hdu_tile,timed_endpoints,24680
hdu_tile,wire_length_um,252948
hdu_top,bench_dispatch_per_kcycle,2885
hdu_top,cell_area_um2,8448.83
hdu_top,core_area_um2,90515.7
hdu_top,die_area_um2,91185.7
hdu_top,excepted_endpoints,937
hdu_top,exceptions,6
hdu_top,hold_slack_ns,0.013601
hdu_top,max_delays_ns,2.2396
hdu_top,multicycles,3
hdu_top,period_ns,1.1198
hdu_top,power_mw,141.854
hdu_top,setup_slack_ns,0.017707
hdu_top,synth_cells,29871
hdu_top,timed_endpoints,55722
hdu_top,wire_length_um,1.01785e+06
