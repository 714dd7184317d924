name,figure,value
march,bench_steps_per_kcycle,3972
march,cell_area_um2,1.08182e+06
march,core_area_um2,2.7263e+06
march,die_area_um2,2.74699e+06
march,excepted_endpoints,318
march,exceptions,6
march,hold_slack_ns,0.09187
march,max_delays_ns,6
march,period_ns,8.51
march,power_mw,52.7876
march,setup_slack_ns,0.164874
march,synth_cells,46361
march,timed_endpoints,30745
march,wire_length_um,2.60912e+06
orkney,bench_steps_per_kcycle,3972
orkney,cell_area_um2,791819
orkney,core_area_um2,1.38961e+07
orkney,die_area_um2,1.41297e+07
orkney,excepted_endpoints,3030
orkney,exceptions,8
orkney,hold_slack_ns,0.064746
orkney,max_delays_ns,10
orkney,period_ns,8.51
orkney,power_mw,224.615
orkney,setup_slack_ns,0.131951
orkney,synth_cells,18953
orkney,timed_endpoints,29910
orkney,wire_length_um,2.26461e+06
