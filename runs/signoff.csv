name,figure,value
hdu_tile,bench_dispatch_per_kcycle,2860
hdu_tile,cell_area_um2,5060.46
hdu_tile,core_area_um2,7041.89
hdu_tile,die_area_um2,7224.32
hdu_tile,excepted_endpoints,0
hdu_tile,exceptions,4
hdu_tile,hold_slack_ns,0.006344
hdu_tile,period_ns,1.1198
hdu_tile,power_mw,12.7652
hdu_tile,setup_slack_ns,0.028931
hdu_tile,synth_cells,26733
hdu_tile,timed_endpoints,24680
hdu_tile,wire_length_um,258767
