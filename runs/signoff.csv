name,figure,value
neva_fep,bench_event_cycles,48
neva_fep,bench_flood_end_ns,637533
neva_fep,bench_flood_start_ns,301313
neva_fep,bench_pixel_rate_mpix,6.2501
neva_fep,cell_area_um2,786847
neva_fep,core_area_um2,3.65686e+06
neva_fep,die_area_um2,7.106e+06
neva_fep,excepted_endpoints,29930
neva_fep,exceptions,30
neva_fep,hold_slack_ns,0.118158
neva_fep,max_delays_ns,8.696
neva_fep,period_ns,8.6955
neva_fep,power_mw,63.8461
neva_fep,setup_slack_ns,1.0818
neva_fep,synth_cells,31364
neva_fep,timed_endpoints,75619
neva_fep,wire_length_um,3.0586e+06
neva_fep-eco,bench_event_cycles,48
neva_fep-eco,bench_flood_end_ns,637533
neva_fep-eco,bench_flood_start_ns,301313
neva_fep-eco,bench_pixel_rate_mpix,6.2501
neva_fep-eco,cell_area_um2,786847
neva_fep-eco,core_area_um2,3.65686e+06
neva_fep-eco,die_area_um2,7.106e+06
neva_fep-eco,excepted_endpoints,29930
neva_fep-eco,exceptions,30
neva_fep-eco,hold_slack_ns,0.121059
neva_fep-eco,max_delays_ns,8.696
neva_fep-eco,period_ns,8.6955
neva_fep-eco,power_mw,63.8513
neva_fep-eco,setup_slack_ns,1.08167
neva_fep-eco,synth_cells,31452
neva_fep-eco,timed_endpoints,75619
neva_fep-eco,wire_length_um,3.06202e+06
neva_fep140,bench_event_cycles,48
neva_fep140,bench_flood_end_ns,637533
neva_fep140,bench_flood_start_ns,301313
neva_fep140,bench_pixel_rate_mpix,6.2501
neva_fep140,cell_area_um2,760827
neva_fep140,core_area_um2,3.65686e+06
neva_fep140,die_area_um2,7.106e+06
neva_fep140,excepted_endpoints,29936
neva_fep140,exceptions,31
neva_fep140,hold_slack_ns,0.12281
neva_fep140,max_delays_ns,13.286
neva_fep140,period_ns,7.1427
neva_fep140,power_mw,57.2328
neva_fep140,setup_slack_ns,0.132312
neva_fep140,synth_cells,26470
neva_fep140,timed_endpoints,75940
neva_fep140,wire_length_um,2.87717e+06
neva_fep2,bench_event_cycles,48
neva_fep2,bench_flood_end_ns,637533
neva_fep2,bench_flood_start_ns,301313
neva_fep2,bench_pixel_rate_mpix,6.2501
neva_fep2,cell_area_um2,760827
neva_fep2,core_area_um2,3.65686e+06
neva_fep2,die_area_um2,7.106e+06
neva_fep2,excepted_endpoints,29936
neva_fep2,exceptions,31
neva_fep2,hold_slack_ns,0.12281
neva_fep2,max_delays_ns,16.391
neva_fep2,period_ns,8.6955
neva_fep2,power_mw,48.4869
neva_fep2,setup_slack_ns,1.55028
neva_fep2,synth_cells,26470
neva_fep2,timed_endpoints,75940
neva_fep2,wire_length_um,2.87717e+06
