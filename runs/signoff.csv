name,figure,value
kpn_app,bench_pixels_per_kclock,1000
kpn_app,cell_area_um2,3764.61
kpn_app,core_area_um2,12630.7
kpn_app,die_area_um2,13208.3
kpn_app,excepted_endpoints,0
kpn_app,exceptions,2
kpn_app,hold_slack_ns,0.006865
kpn_app,period_ns,0.8417
kpn_app,power_mw,33.5821
kpn_app,setup_slack_ns,0.004557
kpn_app,synth_cells,20245
kpn_app,timed_endpoints,16528
kpn_app,wire_length_um,122506
kpn_app_b,bench_pixels_per_kclock,1000
kpn_app_b,cell_area_um2,3764.61
kpn_app_b,core_area_um2,12630.7
kpn_app_b,die_area_um2,13208.3
kpn_app_b,excepted_endpoints,0
kpn_app_b,exceptions,2
kpn_app_b,hold_slack_ns,0.00686
kpn_app_b,period_ns,0.8417
kpn_app_b,power_mw,33.5719
kpn_app_b,setup_slack_ns,0.00456
kpn_app_b,synth_cells,20270
kpn_app_b,timed_endpoints,16528
kpn_app_b,wire_length_um,122630
kpn_gen,bench_pixels_per_kclock,1000
kpn_gen,cell_area_um2,5788.52
kpn_gen,core_area_um2,14616.4
kpn_gen,die_area_um2,15158.5
kpn_gen,excepted_endpoints,0
kpn_gen,exceptions,2
kpn_gen,hold_slack_ns,0.007387
kpn_gen,period_ns,0.8417
kpn_gen,power_mw,26.6077
kpn_gen,setup_slack_ns,0.013496
kpn_gen,synth_cells,36113
kpn_gen,timed_endpoints,20972
kpn_gen,wire_length_um,187259
kpn_top,bench_pixels_per_kclock,1000
kpn_top,cell_area_um2,1837.77
kpn_top,core_area_um2,102383
kpn_top,die_area_um2,103870
kpn_top,excepted_endpoints,440
kpn_top,exceptions,10
kpn_top,hold_slack_ns,0.005268
kpn_top,max_delays_ns,0.8417
kpn_top,period_ns,0.8417
kpn_top,power_mw,185.263
kpn_top,setup_slack_ns,0.04005
kpn_top,synth_cells,7318
kpn_top,timed_endpoints,13442
kpn_top,wire_length_um,280714
kpn_top_b,bench_pixels_per_kclock,1000
kpn_top_b,cell_area_um2,1837.77
kpn_top_b,core_area_um2,102383
kpn_top_b,die_area_um2,103870
kpn_top_b,excepted_endpoints,440
kpn_top_b,exceptions,10
kpn_top_b,hold_slack_ns,0.005268
kpn_top_b,max_delays_ns,0.8417
kpn_top_b,period_ns,0.8417
kpn_top_b,power_mw,185.243
kpn_top_b,setup_slack_ns,0.039614
kpn_top_b,synth_cells,7259
kpn_top_b,timed_endpoints,13446
kpn_top_b,wire_length_um,280827
