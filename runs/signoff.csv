name,figure,value
march,bench_steps_per_kcycle,3972
march,cell_area_um2,1.0771e+06
march,core_area_um2,2.713e+06
march,die_area_um2,2.7336e+06
march,excepted_endpoints,326
march,exceptions,6
march,hold_slack_ns,0.041868
march,max_delays_ns,6
march,period_ns,8.51
march,power_mw,52.906
march,setup_slack_ns,0.076434
march,synth_cells,45848
march,timed_endpoints,30649
march,wire_length_um,2.6616e+06
orkney,bench_steps_per_kcycle,3972
orkney,cell_area_um2,789794
orkney,core_area_um2,1.3836e+07
orkney,die_area_um2,1.4069e+07
orkney,excepted_endpoints,3244
orkney,exceptions,8
orkney,hold_slack_ns,0.080588
orkney,max_delays_ns,10
orkney,period_ns,8.51
orkney,power_mw,224.474
orkney,setup_slack_ns,0.152204
orkney,synth_cells,18695
orkney,timed_endpoints,30095
orkney,wire_length_um,2.22474e+06
