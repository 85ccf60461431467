name,figure,value
occ,bench_bottom_label_latency,499
occ,bench_label_latency,13
occ,bench_row_cycles,243
occ,cell_area_um2,860942
occ,core_area_um2,3.91653e+06
occ,die_area_um2,4.00869e+06
occ,excepted_endpoints,1614
occ,exceptions,16
occ,hold_slack_ns,0.026437
occ,max_delays_ns,40.27
occ,period_ns,7.27
occ,power_mw,146.339
occ,setup_slack_ns,-0.413157
occ,synth_cells,47929
occ,timed_endpoints,26374
occ,wire_length_um,3.34772e+06
