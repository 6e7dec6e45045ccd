name,figure,value
bmx,bench_sample_cycles,76
bmx,bench_solve_sample_cycles,101.33
bmx,cell_area_um2,849042
bmx,core_area_um2,5.63212e+06
bmx,die_area_um2,5.7343e+06
bmx,excepted_endpoints,622
bmx,exceptions,9
bmx,hold_slack_ns,0.040206
bmx,max_delays_ns,32.5
bmx,period_ns,12.5
bmx,power_mw,131.987
bmx,setup_slack_ns,0.258259
bmx,synth_cells,67455
bmx,timed_endpoints,43104
bmx,wire_length_um,3.42706e+06
bmx_eco1,bench_sample_cycles,76
bmx_eco1,bench_solve_sample_cycles,101.33
bmx_eco1,cell_area_um2,849579
bmx_eco1,core_area_um2,5.63212e+06
bmx_eco1,die_area_um2,5.7343e+06
bmx_eco1,excepted_endpoints,626
bmx_eco1,exceptions,9
bmx_eco1,hold_slack_ns,0.041504
bmx_eco1,max_delays_ns,32.5
bmx_eco1,period_ns,12.5
bmx_eco1,power_mw,131.885
bmx_eco1,setup_slack_ns,0.258259
bmx_eco1,synth_cells,67328
bmx_eco1,timed_endpoints,43128
bmx_eco1,wire_length_um,3.43137e+06
