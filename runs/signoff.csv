name,figure,value
cornice,bench_erdy_loop_cycles,-6
cornice,bench_in_erdy_loop_cycles,19
cornice,bench_in_nrdys_per_packet,0.05
cornice,bench_in_packet_cycles,528
cornice,bench_out_packet_cycles,525
cornice,bench_request_response_cycles,8
cornice,bench_single_in_packet_cycles,527
cornice,bench_single_out_packet_cycles,520
cornice,cell_area_um2,2520.47
cornice,core_area_um2,47676.8
cornice,die_area_um2,48636.1
cornice,excepted_endpoints,433
cornice,exceptions,11
cornice,hold_slack_ns,0.006805
cornice,max_delays_ns,0.825
cornice,period_ns,0.825
cornice,power_mw,276.17
cornice,setup_slack_ns,0.00956
cornice,synth_cells,9784
cornice,timed_endpoints,15882
cornice,wire_length_um,211065
cornice_eco,bench_erdy_loop_cycles,-6
cornice_eco,bench_in_erdy_loop_cycles,19
cornice_eco,bench_in_nrdys_per_packet,0.05
cornice_eco,bench_in_packet_cycles,528
cornice_eco,bench_out_packet_cycles,525
cornice_eco,bench_request_response_cycles,8
cornice_eco,bench_single_in_packet_cycles,527
cornice_eco,bench_single_out_packet_cycles,520
cornice_eco,cell_area_um2,2526.55
cornice_eco,core_area_um2,47676.8
cornice_eco,die_area_um2,48636.1
cornice_eco,excepted_endpoints,433
cornice_eco,exceptions,11
cornice_eco,hold_slack_ns,0.006805
cornice_eco,max_delays_ns,0.825
cornice_eco,period_ns,0.825
cornice_eco,power_mw,276.177
cornice_eco,setup_slack_ns,0.009542
cornice_eco,synth_cells,9847
cornice_eco,timed_endpoints,15888
cornice_eco,wire_length_um,211759
endpoint_partition,bench_erdy_loop_cycles,-6
endpoint_partition,bench_in_erdy_loop_cycles,19
endpoint_partition,bench_in_nrdys_per_packet,0.05
endpoint_partition,bench_in_packet_cycles,528
endpoint_partition,bench_out_packet_cycles,525
endpoint_partition,bench_request_response_cycles,8
endpoint_partition,bench_single_in_packet_cycles,527
endpoint_partition,bench_single_out_packet_cycles,520
endpoint_partition,cell_area_um2,1341.04
endpoint_partition,core_area_um2,7231.68
endpoint_partition,die_area_um2,7642.25
endpoint_partition,excepted_endpoints,0
endpoint_partition,exceptions,2
endpoint_partition,hold_slack_ns,0.018318
endpoint_partition,period_ns,0.825
endpoint_partition,power_mw,65.1551
endpoint_partition,setup_slack_ns,0.02476
endpoint_partition,synth_cells,6838
endpoint_partition,timed_endpoints,8678
endpoint_partition,wire_length_um,130681
