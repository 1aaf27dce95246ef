name,figure,value
cornice,bench_erdy_loop_cycles,-6
cornice,bench_in_erdy_loop_cycles,19
cornice,bench_in_nrdys_per_packet,0.16
cornice,bench_in_packet_cycles,530
cornice,bench_out_packet_cycles,526
cornice,bench_request_response_cycles,8
cornice,bench_single_in_packet_cycles,527
cornice,bench_single_out_packet_cycles,520
cornice,cell_area_um2,2875.85
cornice,core_area_um2,47676.8
cornice,die_area_um2,48636.1
cornice,excepted_endpoints,613
cornice,exceptions,11
cornice,hold_slack_ns,0.016877
cornice,max_delays_ns,0.825
cornice,period_ns,0.825
cornice,power_mw,108.853
cornice,setup_slack_ns,0.056052
cornice,synth_cells,10867
cornice,timed_endpoints,16876
cornice,wire_length_um,224039
cornice_c4,bench_erdy_loop_cycles,-6
cornice_c4,bench_in_erdy_loop_cycles,19
cornice_c4,bench_in_nrdys_per_packet,0.05
cornice_c4,bench_in_packet_cycles,529
cornice_c4,bench_out_packet_cycles,528
cornice_c4,bench_request_response_cycles,8
cornice_c4,bench_single_in_packet_cycles,527
cornice_c4,bench_single_out_packet_cycles,520
cornice_c4,cell_area_um2,2797.83
cornice_c4,core_area_um2,41701.1
cornice_c4,die_area_um2,42596.9
cornice_c4,excepted_endpoints,613
cornice_c4,exceptions,11
cornice_c4,hold_slack_ns,0.015869
cornice_c4,max_delays_ns,0.825
cornice_c4,period_ns,0.825
cornice_c4,power_mw,91.2623
cornice_c4,setup_slack_ns,0.064535
cornice_c4,synth_cells,10805
cornice_c4,timed_endpoints,16860
cornice_c4,wire_length_um,206723
endpoint_partition,bench_erdy_loop_cycles,-6
endpoint_partition,bench_in_erdy_loop_cycles,19
endpoint_partition,bench_in_nrdys_per_packet,0.16
endpoint_partition,bench_in_packet_cycles,530
endpoint_partition,bench_out_packet_cycles,526
endpoint_partition,bench_request_response_cycles,8
endpoint_partition,bench_single_in_packet_cycles,527
endpoint_partition,bench_single_out_packet_cycles,520
endpoint_partition,cell_area_um2,1373.64
endpoint_partition,core_area_um2,7231.68
endpoint_partition,die_area_um2,7642.25
endpoint_partition,excepted_endpoints,0
endpoint_partition,exceptions,2
endpoint_partition,hold_slack_ns,0.015795
endpoint_partition,period_ns,0.825
endpoint_partition,power_mw,24.8609
endpoint_partition,setup_slack_ns,0.053815
endpoint_partition,synth_cells,6796
endpoint_partition,timed_endpoints,8744
endpoint_partition,wire_length_um,130468
endpoint_partition_c4,bench_erdy_loop_cycles,-6
endpoint_partition_c4,bench_in_erdy_loop_cycles,19
endpoint_partition_c4,bench_in_nrdys_per_packet,0.05
endpoint_partition_c4,bench_in_packet_cycles,529
endpoint_partition_c4,bench_out_packet_cycles,528
endpoint_partition_c4,bench_request_response_cycles,8
endpoint_partition_c4,bench_single_in_packet_cycles,527
endpoint_partition_c4,bench_single_out_packet_cycles,520
endpoint_partition_c4,cell_area_um2,1259.45
endpoint_partition_c4,core_area_um2,6113.8
endpoint_partition_c4,die_area_um2,6493.35
endpoint_partition_c4,excepted_endpoints,0
endpoint_partition_c4,exceptions,2
endpoint_partition_c4,hold_slack_ns,0.013475
endpoint_partition_c4,period_ns,0.825
endpoint_partition_c4,power_mw,20.4179
endpoint_partition_c4,setup_slack_ns,0.080032
endpoint_partition_c4,synth_cells,6296
endpoint_partition_c4,timed_endpoints,8042
endpoint_partition_c4,wire_length_um,104767
