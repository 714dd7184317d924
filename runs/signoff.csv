name,figure,value
march,bench_steps_per_kcycle,3972
march,cell_area_um2,1.07105e+06
march,core_area_um2,2.71297e+06
march,die_area_um2,2.73361e+06
march,excepted_endpoints,312
march,exceptions,6
march,hold_slack_ns,0.023456
march,max_delays_ns,6
march,period_ns,8.51
march,power_mw,52.5069
march,setup_slack_ns,-0.368013
march,synth_cells,46085
march,timed_endpoints,30507
march,wire_length_um,2.67027e+06
