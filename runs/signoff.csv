name,figure,value
kyanite_sue,bench_cycles_per_event,4195
kyanite_sue,bench_steady_from_ns,200934
kyanite_sue,bench_steady_to_ns,1.40699e+06
kyanite_sue,cell_area_um2,545906
kyanite_sue,core_area_um2,4.2701e+06
kyanite_sue,die_area_um2,4.3167e+06
kyanite_sue,excepted_endpoints,134
kyanite_sue,exceptions,16
kyanite_sue,hold_slack_ns,0.098202
kyanite_sue,max_delays_ns,18.75
kyanite_sue,period_ns,12.5
kyanite_sue,power_mw,123.234
kyanite_sue,setup_slack_ns,0.725992
kyanite_sue,synth_cells,41376
kyanite_sue,timed_endpoints,33420
kyanite_sue,wire_length_um,3.97569e+06
