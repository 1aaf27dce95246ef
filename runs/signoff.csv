name,figure,value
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
