name,figure,value
bmx,cell_area_um2,799338
bmx,core_area_um2,5.63212e+06
bmx,die_area_um2,5.7343e+06
bmx,excepted_endpoints,630
bmx,exceptions,9
bmx,hold_slack_ns,0.009305
bmx,max_delays_ns,32.5
bmx,period_ns,12.5
bmx,power_mw,121.998
bmx,setup_slack_ns,-0.435881
bmx,timed_endpoints,43164
bmx,wire_length_um,2.96639e+06
