name,figure,value
weft_rco,bench_segment_gbps,32
weft_rco,cell_area_um2,24005.6
weft_rco,core_area_um2,58394.7
weft_rco,die_area_um2,60516
weft_rco,excepted_endpoints,288
weft_rco,exceptions,18
weft_rco,hold_slack_ns,0.000137
weft_rco,max_delays_ns,0.8889
weft_rco,period_ns,1
weft_rco,power_mw,82.5979
weft_rco,setup_slack_ns,0.0006
weft_rco,synth_cells,142912
weft_rco,timed_endpoints,107268
weft_rco,wire_length_um,1.39762e+06
