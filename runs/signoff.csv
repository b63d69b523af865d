name,figure,value
wbe,bench_band_cycles,34013
wbe,cell_area_um2,1.90852e+06
wbe,core_area_um2,4.70519e+06
wbe,die_area_um2,4.84175e+06
wbe,excepted_endpoints,5900
wbe,exceptions,31
wbe,hold_slack_ns,0.040708
wbe,max_delays_ns,59.384
wbe,period_ns,8
wbe,power_mw,88.9351
wbe,setup_slack_ns,0.159293
wbe,synth_cells,106123
wbe,timed_endpoints,80435
wbe,wire_length_um,7.72154e+06
