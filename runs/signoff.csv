name,figure,value
dalyan_dep-base,bench_cycles_per_pixel,48
dalyan_dep-base,cell_area_um2,1.19596e+06
dalyan_dep-base,core_area_um2,3.17816e+06
dalyan_dep-base,die_area_um2,3.25623e+06
dalyan_dep-base,excepted_endpoints,13285
dalyan_dep-base,exceptions,51
dalyan_dep-base,hold_slack_ns,0.055948
dalyan_dep-base,max_delays_ns,7.14
dalyan_dep-base,period_ns,7.14
dalyan_dep-base,power_mw,77.9654
dalyan_dep-base,setup_slack_ns,0.744508
dalyan_dep-base,synth_cells,55097
dalyan_dep-base,timed_endpoints,95744
dalyan_dep-base,wire_length_um,3.88116e+06
dalyan_dep-eco1,synth_cells,55126
