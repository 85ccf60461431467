name,figure,value
occ,bench_bottom_label_latency,499
occ,bench_label_latency,13
occ,bench_row_cycles,243
occ,cell_area_um2,817714
occ,core_area_um2,3.80009e+06
occ,die_area_um2,3.89142e+06
occ,excepted_endpoints,1780
occ,exceptions,16
occ,hold_slack_ns,0.014185
occ,max_delays_ns,40.27
occ,period_ns,7.27
occ,power_mw,126.89
occ,setup_slack_ns,0.228222
occ,synth_cells,48214
occ,timed_endpoints,26789
occ,wire_length_um,3.51748e+06
occ_narrow,bench_bottom_label_latency,499
occ_narrow,bench_label_latency,13
occ_narrow,bench_row_cycles,243
occ_narrow,cell_area_um2,862622
occ_narrow,core_area_um2,3.57016e+06
occ_narrow,die_area_um2,3.65764e+06
occ_narrow,excepted_endpoints,1770
occ_narrow,exceptions,16
occ_narrow,hold_slack_ns,0.032387
occ_narrow,max_delays_ns,40.27
occ_narrow,period_ns,7.27
occ_narrow,power_mw,138.774
occ_narrow,setup_slack_ns,0.101912
occ_narrow,synth_cells,48214
occ_narrow,timed_endpoints,26784
occ_narrow,wire_length_um,3.83865e+06
