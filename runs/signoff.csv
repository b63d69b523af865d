name,figure,value
wbe,band_cycles_against_release_2_0,0.999941
wbe,bench_band_cycles,34011
wbe,cell_area_um2,1.93203e+06
wbe,core_area_um2,4.70519e+06
wbe,core_aspect,1.59765
wbe,die_area_um2,4.84175e+06
wbe,excepted_endpoints,5918
wbe,exceptions,33
wbe,hold_slack_ns,0.059252
wbe,max_delays_ns,58.384
wbe,period_ns,7
wbe,power_mw,40.7736
wbe,setup_slack_ns,0.053036
wbe,synth_cells,103928
wbe,timed_endpoints,81990
wbe,wire_length_um,7.69258e+06
wbe_eco,bench_band_cycles,34013
wbe_eco,cell_area_um2,1.90852e+06
wbe_eco,core_area_um2,4.70519e+06
wbe_eco,die_area_um2,4.84175e+06
wbe_eco,excepted_endpoints,5904
wbe_eco,exceptions,31
wbe_eco,hold_slack_ns,0.040708
wbe_eco,max_delays_ns,59.384
wbe_eco,period_ns,8
wbe_eco,power_mw,88.9368
wbe_eco,setup_slack_ns,0.159293
wbe_eco,synth_cells,106063
wbe_eco,timed_endpoints,80443
wbe_eco,wire_length_um,7.72728e+06
