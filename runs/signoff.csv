name,figure,value
kpn_app,bench_pixels_per_kclock,1000
kpn_app,cell_area_um2,3712.32
kpn_app,core_area_um2,12630.7
kpn_app,die_area_um2,13208.3
kpn_app,excepted_endpoints,0
kpn_app,exceptions,2
kpn_app,hold_slack_ns,0.003154
kpn_app,period_ns,0.8417
kpn_app,power_mw,33.3687
kpn_app,setup_slack_ns,0.005978
kpn_app,synth_cells,20245
kpn_app,timed_endpoints,16528
kpn_app,wire_length_um,122364
kpn_gen,bench_pixels_per_kclock,1000
kpn_gen,cell_area_um2,5847.38
kpn_gen,core_area_um2,14739.6
kpn_gen,die_area_um2,15284.5
kpn_gen,excepted_endpoints,0
kpn_gen,exceptions,2
kpn_gen,hold_slack_ns,-0.005818
kpn_gen,period_ns,0.8417
kpn_gen,power_mw,26.8284
kpn_gen,setup_slack_ns,0.005627
kpn_gen,synth_cells,36557
kpn_gen,timed_endpoints,21196
kpn_gen,wire_length_um,187942
