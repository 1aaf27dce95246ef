name,figure,value
cornice,bench_erdy_loop_cycles,-6
cornice,bench_in_erdy_loop_cycles,19
cornice,bench_in_packet_cycles,531
cornice,bench_out_packet_cycles,526
cornice,bench_request_response_cycles,8
cornice,bench_single_in_packet_cycles,539
cornice,bench_single_out_packet_cycles,520
cornice,cell_area_um2,2593.85
cornice,core_area_um2,47382
cornice,die_area_um2,48337.5
cornice,excepted_endpoints,48
cornice,exceptions,9
cornice,hold_slack_ns,0.009128
cornice,max_delays_ns,0.825
cornice,period_ns,0.825
cornice,power_mw,276.023
cornice,setup_slack_ns,0.043839
cornice,synth_cells,9978
cornice,timed_endpoints,16029
cornice,wire_length_um,208394
endpoint_partition,bench_erdy_loop_cycles,-6
endpoint_partition,bench_in_erdy_loop_cycles,19
endpoint_partition,bench_in_packet_cycles,531
endpoint_partition,bench_out_packet_cycles,526
endpoint_partition,bench_request_response_cycles,8
endpoint_partition,bench_single_in_packet_cycles,539
endpoint_partition,bench_single_out_packet_cycles,520
endpoint_partition,cell_area_um2,1271.86
endpoint_partition,core_area_um2,7205.55
endpoint_partition,die_area_um2,7616.83
endpoint_partition,excepted_endpoints,0
endpoint_partition,exceptions,2
endpoint_partition,hold_slack_ns,0.009641
endpoint_partition,period_ns,0.825
endpoint_partition,power_mw,65.1348
endpoint_partition,setup_slack_ns,0.101484
endpoint_partition,synth_cells,6649
endpoint_partition,timed_endpoints,8672
endpoint_partition,wire_length_um,127478
