name,figure,value
march,bench_steps_per_kcycle,3972
march,cell_area_um2,1.07787e+06
march,core_area_um2,2.71297e+06
march,die_area_um2,2.73361e+06
march,excepted_endpoints,326
march,exceptions,6
march,hold_slack_ns,0.057999
march,max_delays_ns,6
march,period_ns,8.51
march,power_mw,52.9075
march,setup_slack_ns,0.132949
march,synth_cells,45848
march,timed_endpoints,30649
march,wire_length_um,2.67403e+06
orkney,bench_steps_per_kcycle,3972
orkney,cell_area_um2,789904
orkney,core_area_um2,1.38359e+07
orkney,die_area_um2,1.4069e+07
orkney,excepted_endpoints,3214
orkney,exceptions,8
orkney,hold_slack_ns,0.074802
orkney,max_delays_ns,10
orkney,period_ns,8.51
orkney,power_mw,224.434
orkney,setup_slack_ns,0.806329
orkney,synth_cells,18695
orkney,timed_endpoints,30080
orkney,wire_length_um,2.2383e+06
