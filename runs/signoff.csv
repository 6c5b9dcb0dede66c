name,figure,value
chert_cac,bench_latency_cycles,2580
chert_cac,bench_load_end_ns,19753.1
chert_cac,bench_load_start_ns,305.371
chert_cac,bench_pixels_per_cycle,1
chert_cac,cell_area_um2,8415.53
chert_cac,core_area_um2,27518.6
chert_cac,die_area_um2,29098.1
chert_cac,excepted_endpoints,4
chert_cac,exceptions,5
chert_cac,hold_slack_ns,0.008766
chert_cac,max_delays_ns,0.889
chert_cac,period_ns,0.889
chert_cac,power_mw,61.7841
chert_cac,setup_slack_ns,0.006509
chert_cac,synth_cells,51307
chert_cac,timed_endpoints,52019
chert_cac,wire_length_um,428357
