name,figure,value
epinal_abd,bench_cycles,415662
epinal_abd,bench_window_latency_cycles,7558
epinal_abd,cell_area_um2,1.02095e+06
epinal_abd,core_area_um2,3.99108e+06
epinal_abd,die_area_um2,4.05301e+06
epinal_abd,excepted_endpoints,5104
epinal_abd,exceptions,10
epinal_abd,hold_slack_ns,0.136366
epinal_abd,max_delays_ns,8.695
epinal_abd,period_ns,8.695
epinal_abd,power_mw,2.69256
epinal_abd,setup_slack_ns,0.795844
epinal_abd,synth_cells,46432
epinal_abd,timed_endpoints,39550
epinal_abd,wire_length_um,3.56044e+06
epinal_abd_eco,bench_cycles,415662
epinal_abd_eco,bench_window_latency_cycles,7558
epinal_abd_eco,cell_area_um2,1.0212e+06
epinal_abd_eco,core_area_um2,3.99108e+06
epinal_abd_eco,die_area_um2,4.05301e+06
epinal_abd_eco,excepted_endpoints,5014
epinal_abd_eco,exceptions,10
epinal_abd_eco,hold_slack_ns,0.098557
epinal_abd_eco,max_delays_ns,8.695
epinal_abd_eco,period_ns,8.695
epinal_abd_eco,power_mw,2.74168
epinal_abd_eco,setup_slack_ns,0.90593
epinal_abd_eco,synth_cells,46395
epinal_abd_eco,timed_endpoints,39588
epinal_abd_eco,wire_length_um,3.70073e+06
