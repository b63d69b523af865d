name,figure,value
wbe,bench_band_cycles,34012
wbe,cell_area_um2,1.90354e+06
wbe,core_area_um2,4.70519e+06
wbe,die_area_um2,4.84175e+06
wbe,excepted_endpoints,5900
wbe,exceptions,31
wbe,hold_slack_ns,0.05723
wbe,max_delays_ns,59.384
wbe,period_ns,8
wbe,power_mw,87.1831
wbe,setup_slack_ns,0.108505
wbe,synth_cells,106498
wbe,timed_endpoints,79372
wbe,wire_length_um,7.6826e+06
