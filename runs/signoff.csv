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
dalyan_dep-eco1,bench_cycles_per_pixel,48
dalyan_dep-eco1,cell_area_um2,1.19947e+06
dalyan_dep-eco1,core_area_um2,3.17816e+06
dalyan_dep-eco1,die_area_um2,3.25623e+06
dalyan_dep-eco1,eco_cells,366
dalyan_dep-eco1,excepted_endpoints,13353
dalyan_dep-eco1,exceptions,51
dalyan_dep-eco1,hold_slack_ns,0.056167
dalyan_dep-eco1,max_delays_ns,7.14
dalyan_dep-eco1,period_ns,7.14
dalyan_dep-eco1,power_mw,78.148
dalyan_dep-eco1,setup_slack_ns,0.735309
dalyan_dep-eco1,synth_cells,55126
dalyan_dep-eco1,timed_endpoints,95932
dalyan_dep-eco1,wire_length_um,3.95049e+06
dalyan_dep-eco2,bench_cycles_per_pixel,53.81
dalyan_dep-eco2,cell_area_um2,1.20136e+06
dalyan_dep-eco2,core_area_um2,3.17816e+06
dalyan_dep-eco2,die_area_um2,3.25623e+06
dalyan_dep-eco2,eco_cells,150
dalyan_dep-eco2,excepted_endpoints,13424
dalyan_dep-eco2,exceptions,51
dalyan_dep-eco2,hold_slack_ns,0.056538
dalyan_dep-eco2,max_delays_ns,7.14
dalyan_dep-eco2,period_ns,7.14
dalyan_dep-eco2,power_mw,78.693
dalyan_dep-eco2,setup_slack_ns,0.730467
dalyan_dep-eco2,synth_cells,55285
dalyan_dep-eco2,timed_endpoints,96099
dalyan_dep-eco2,wire_length_um,3.97672e+06
dalyan_dep160,bench_cycles_per_pixel,53.81
dalyan_dep160,cell_area_um2,1.23046e+06
dalyan_dep160,core_area_um2,3.17816e+06
dalyan_dep160,die_area_um2,3.25623e+06
dalyan_dep160,excepted_endpoints,13430
dalyan_dep160,exceptions,51
dalyan_dep160,hold_slack_ns,0.030875
dalyan_dep160,max_delays_ns,6.25
dalyan_dep160,period_ns,6.25
dalyan_dep160,pixel_rate_mpixel_s,2.97343
dalyan_dep160,power_mw,91.3502
dalyan_dep160,setup_slack_ns,0.368548
dalyan_dep160,synth_cells,56380
dalyan_dep160,timed_endpoints,96099
dalyan_dep160,wire_length_um,3.95811e+06
dalyan_dep4,bench_cycles_per_pixel,48
dalyan_dep4,cell_area_um2,1.46427e+06
dalyan_dep4,core_area_um2,3.81044e+06
dalyan_dep4,die_area_um2,3.89588e+06
dalyan_dep4,excepted_endpoints,15358
dalyan_dep4,exceptions,51
dalyan_dep4,hold_slack_ns,0.054242
dalyan_dep4,max_delays_ns,7.14
dalyan_dep4,period_ns,7.14
dalyan_dep4,pixel_rate_mpixel_s,2.91783
dalyan_dep4,power_mw,82.2109
dalyan_dep4,setup_slack_ns,0.759865
dalyan_dep4,synth_cells,65260
dalyan_dep4,timed_endpoints,110465
dalyan_dep4,wire_length_um,4.67578e+06
dalyan_dep4_metal,bench_cycles_per_pixel,48
dalyan_dep4_metal,cell_area_um2,1.46427e+06
dalyan_dep4_metal,core_area_um2,3.81044e+06
dalyan_dep4_metal,die_area_um2,3.89588e+06
dalyan_dep4_metal,eco_cells,0
dalyan_dep4_metal,excepted_endpoints,15358
dalyan_dep4_metal,exceptions,51
dalyan_dep4_metal,hold_slack_ns,0.054242
dalyan_dep4_metal,max_delays_ns,7.14
dalyan_dep4_metal,period_ns,7.14
dalyan_dep4_metal,pixel_rate_mpixel_s,2.91783
dalyan_dep4_metal,power_mw,82.2421
dalyan_dep4_metal,setup_slack_ns,0.759902
dalyan_dep4_metal,synth_cells,65174
dalyan_dep4_metal,timed_endpoints,110465
dalyan_dep4_metal,wire_length_um,4.68936e+06
