name,figure,value
occ,bench_bottom_label_latency,499
occ,bench_label_latency,13
occ,bench_row_cycles,243
occ,cell_area_um2,823500
occ,core_area_um2,3.91653e+06
occ,die_area_um2,4.00869e+06
occ,excepted_endpoints,1766
occ,exceptions,16
occ,hold_slack_ns,0.017486
occ,max_delays_ns,40.27
occ,period_ns,7.27
occ,power_mw,138.237
occ,setup_slack_ns,0.313263
occ,synth_cells,48417
occ,timed_endpoints,26792
occ,wire_length_um,3.51825e+06
occ_narrow,bench_bottom_label_latency,499
occ_narrow,bench_label_latency,13
occ_narrow,bench_row_cycles,243
occ_narrow,cell_area_um2,841375
occ_narrow,core_area_um2,3.67955e+06
occ_narrow,die_area_um2,3.76787e+06
occ_narrow,excepted_endpoints,1764
occ_narrow,exceptions,16
occ_narrow,hold_slack_ns,0.002218
occ_narrow,max_delays_ns,40.27
occ_narrow,period_ns,7.27
occ_narrow,power_mw,140.852
occ_narrow,setup_slack_ns,0.189293
occ_narrow,synth_cells,48417
occ_narrow,timed_endpoints,26791
occ_narrow,wire_length_um,3.86561e+06
