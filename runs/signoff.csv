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
