name,figure,value
tex_stripe,bench_lanes,8
tex_stripe,bench_power_from_ns,232000
tex_stripe,bench_power_to_ns,360522
tex_stripe,bench_wells_per_kcycle,501
tex_stripe,cell_area_um2,407355
tex_stripe,core_area_um2,1.06822e+06
tex_stripe,die_area_um2,1.11299e+06
tex_stripe,die_aspect,1.29821
tex_stripe,excepted_endpoints,0
tex_stripe,exceptions,7
tex_stripe,hold_slack_ns,0.0395
tex_stripe,period_ns,7.407
tex_stripe,power_mw,47.0374
tex_stripe,setup_slack_ns,0.003594
tex_stripe,synth_cells,19248
tex_stripe,timed_endpoints,27821
tex_stripe,wire_length_um,1.28359e+06
tex_top,bench_lanes,8
tex_top,bench_power_from_ns,232000
tex_top,bench_power_to_ns,360522
tex_top,bench_wells_per_kcycle,501
tex_top,cell_area_um2,503696
tex_top,core_area_um2,7.68127e+06
tex_top,die_area_um2,8.07451e+06
tex_top,die_aspect,3.00022
tex_top,excepted_endpoints,8278
tex_top,exceptions,25
tex_top,hold_slack_ns,0.057022
tex_top,max_delays_ns,7
tex_top,period_ns,7.407
tex_top,power_mw,254.785
tex_top,setup_slack_ns,0.215904
tex_top,synth_cells,17925
tex_top,timed_endpoints,39605
tex_top,wells_per_lane_kcycle,62.625
tex_top,wire_length_um,2.89174e+06
