name,figure,value
cnr,bench_pixels_per_kcycle,1000
cnr,cell_area_um2,19877.9
cnr,core_area_um2,61032.6
cnr,die_area_um2,62170.4
cnr,excepted_endpoints,17296
cnr,exceptions,12
cnr,hold_slack_ns,-0.012476
cnr,max_delays_ns,10.941
cnr,period_ns,0.941
cnr,setup_slack_ns,-0.022896
cnr,synth_cells,132426
cnr,timed_endpoints,83398
cnr,wire_length_um,888839
