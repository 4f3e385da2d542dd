name,figure,value
tex_stripe,bench_lanes,8
tex_stripe,bench_power_from_ns,232000
tex_stripe,bench_power_to_ns,360522
tex_stripe,bench_wells_per_kcycle,501
tex_stripe,cell_area_um2,399368
tex_stripe,core_area_um2,1.06822e+06
tex_stripe,die_area_um2,1.11299e+06
tex_stripe,excepted_endpoints,0
tex_stripe,exceptions,7
tex_stripe,hold_slack_ns,0.006257
tex_stripe,period_ns,7.407
tex_stripe,power_mw,29.5046
tex_stripe,setup_slack_ns,0.384296
tex_stripe,synth_cells,19473
tex_stripe,timed_endpoints,27968
tex_stripe,wire_length_um,1.21103e+06
