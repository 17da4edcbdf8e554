name,figure,value
cnr,bench_pixels_per_kcycle,1000
cnr,cell_area_um2,21188
cnr,core_area_um2,61032.6
cnr,die_area_um2,62170.4
cnr,excepted_endpoints,17330
cnr,exceptions,12
cnr,hold_slack_ns,0.006102
cnr,max_delays_ns,10.941
cnr,period_ns,0.941
cnr,power_mw,102.576
cnr,setup_slack_ns,0.017006
cnr,synth_cells,133768
cnr,timed_endpoints,84212
cnr,wire_length_um,945200
