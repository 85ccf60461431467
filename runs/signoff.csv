name,figure,value
occ,bench_bottom_label_latency,499
occ,bench_label_latency,13
occ,bench_row_cycles,243
occ,cell_area_um2,818577
occ,core_area_um2,3.80009e+06
occ,die_area_um2,3.89142e+06
occ,excepted_endpoints,1774
occ,exceptions,16
occ,hold_slack_ns,0.023341
occ,max_delays_ns,40.27
occ,period_ns,7.27
occ,power_mw,135.749
occ,setup_slack_ns,0.336287
occ,synth_cells,48417
occ,timed_endpoints,26796
occ,wire_length_um,3.44335e+06
occ_narrow,bench_bottom_label_latency,499
occ_narrow,bench_label_latency,13
occ_narrow,bench_row_cycles,243
occ_narrow,cell_area_um2,841956
occ_narrow,core_area_um2,3.57016e+06
occ_narrow,die_area_um2,3.65764e+06
occ_narrow,excepted_endpoints,1762
occ_narrow,exceptions,16
occ_narrow,hold_slack_ns,0.031153
occ_narrow,max_delays_ns,40.27
occ_narrow,period_ns,7.27
occ_narrow,power_mw,138.334
occ_narrow,setup_slack_ns,0.189492
occ_narrow,synth_cells,48417
occ_narrow,timed_endpoints,26790
occ_narrow,wire_length_um,3.76243e+06
