name,figure,value
occ,bench_bottom_label_latency,499
occ,bench_label_latency,13
occ,bench_row_cycles,243
occ,cell_area_um2,823250
occ,core_area_um2,3.91653e+06
occ,die_area_um2,4.00869e+06
occ,excepted_endpoints,1774
occ,exceptions,16
occ,hold_slack_ns,0.017496
occ,max_delays_ns,40.27
occ,period_ns,7.27
occ,power_mw,138.216
occ,setup_slack_ns,0.337391
occ,synth_cells,48417
occ,timed_endpoints,26796
occ,wire_length_um,3.51568e+06
