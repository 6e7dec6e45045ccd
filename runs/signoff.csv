name,figure,value
bmx,cell_area_um2,846409
bmx,core_area_um2,5.63212e+06
bmx,die_area_um2,5.7343e+06
bmx,excepted_endpoints,622
bmx,exceptions,9
bmx,hold_slack_ns,-0.08044
bmx,max_delays_ns,32.5
bmx,period_ns,12.5
bmx,power_mw,131.032
bmx,setup_slack_ns,0.040044
bmx,timed_endpoints,43104
bmx,wire_length_um,3.05416e+06
