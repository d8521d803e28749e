name,figure,value
weft_rco,bench_segment_gbps,32
weft_rco,cell_area_um2,22834.9
weft_rco,core_area_um2,58394.7
weft_rco,die_area_um2,60516
weft_rco,excepted_endpoints,262
weft_rco,exceptions,18
weft_rco,hold_slack_ns,-0.023112
weft_rco,max_delays_ns,0.8889
weft_rco,period_ns,1
weft_rco,power_mw,82.8455
weft_rco,setup_slack_ns,-0.075021
weft_rco,synth_cells,130049
weft_rco,timed_endpoints,115626
weft_rco,wire_length_um,1.30693e+06
