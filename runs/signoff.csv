name,figure,value
qrr_lane,bench_aes_rounds_per_cycle,1
qrr_lane,bench_idle_end_ns,26671.4
qrr_lane,bench_idle_start_ns,6671.4
qrr_lane,bench_ingress_beats_per_cycle,0.9998
qrr_lane,bench_one_connection_interval_cycles,11.003
qrr_lane,bench_packet_interval_cycles,10.998
qrr_lane,cell_area_um2,5722.49
qrr_lane,core_area_um2,11046.2
qrr_lane,die_area_um2,11513.9
qrr_lane,excepted_endpoints,16
qrr_lane,exceptions,6
qrr_lane,hold_slack_ns,0.009982
qrr_lane,max_delays_ns,0.941
qrr_lane,period_ns,0.941176
qrr_lane,power_mw,29.6141
qrr_lane,setup_slack_ns,0.004411
qrr_lane,synth_cells,30610
qrr_lane,timed_endpoints,30288
qrr_lane,wire_length_um,221530
qrr_table,bench_aes_rounds_per_cycle,1
qrr_table,bench_idle_end_ns,26671.4
qrr_table,bench_idle_start_ns,6671.4
qrr_table,bench_ingress_beats_per_cycle,0.9998
qrr_table,bench_one_connection_interval_cycles,11.003
qrr_table,bench_packet_interval_cycles,10.998
qrr_table,cell_area_um2,6968.74
qrr_table,core_area_um2,48139.4
qrr_table,die_area_um2,49243.7
qrr_table,excepted_endpoints,20
qrr_table,exceptions,6
qrr_table,hold_slack_ns,0.005419
qrr_table,max_delays_ns,0.941
qrr_table,period_ns,0.941176
qrr_table,power_mw,80.9182
qrr_table,setup_slack_ns,0.028034
qrr_table,synth_cells,32559
qrr_table,timed_endpoints,40008
qrr_table,wire_length_um,1.07409e+06
qrr_top,bench_aes_rounds_per_cycle,1
qrr_top,bench_idle_end_ns,26671.4
qrr_top,bench_idle_start_ns,6671.4
qrr_top,bench_ingress_beats_per_cycle,0.9998
qrr_top,bench_one_connection_interval_cycles,11.003
qrr_top,bench_packet_interval_cycles,10.998
qrr_top,cell_area_um2,5201.85
qrr_top,core_area_um2,154543
qrr_top,die_area_um2,156246
qrr_top,excepted_endpoints,498
qrr_top,exceptions,19
qrr_top,hold_slack_ns,0.00567
qrr_top,max_delays_ns,12.341
qrr_top,packet_interval_excess_cycles,0.998
qrr_top,period_ns,6.4
qrr_top,power_mw,222.996
qrr_top,setup_slack_ns,0.000431
qrr_top,synth_cells,15136
qrr_top,timed_endpoints,26762
qrr_top,wire_length_um,815478
