name,figure,value
mudlark_rf,bench_axi_reset_operand_bits_per_cycle,3072
mudlark_rf,bench_conflict_operand_bits_per_cycle,2240.7
mudlark_rf,bench_cycles,3698
mudlark_rf,bench_issue_latency_cycles,7
mudlark_rf,bench_no_steal_operand_bits_per_cycle,3072
mudlark_rf,bench_one_port_operand_bits_per_cycle,2634.7
mudlark_rf,bench_operand_bits_per_cycle,3072
mudlark_rf,bench_skewed_operand_bits_per_cycle,1764.5
mudlark_rf,bench_slice_operand_bits_per_cycle,768
mudlark_rf,bench_stall_max_outstanding,13
mudlark_rf,bench_stall_operand_bits_per_cycle,579.1
mudlark_rf,bench_workload_end_ns,4503.1
mudlark_rf,bench_workload_start_ns,738.1
mudlark_rf,cell_area_um2,4070.36
mudlark_rf,core_area_um2,175201
mudlark_rf,die_area_um2,175919
mudlark_rf,excepted_endpoints,8
mudlark_rf,exceptions,5
mudlark_rf,hold_slack_ns,0.010044
mudlark_rf,max_delays_ns,0.625
mudlark_rf,period_ns,1.25
mudlark_rf,power_mw,207.809
mudlark_rf,setup_slack_ns,0.033805
mudlark_rf,synth_cells,14943
mudlark_rf,timed_endpoints,33749
mudlark_rf,wire_length_um,562997
rf_slice,bench_axi_reset_operand_bits_per_cycle,3072
rf_slice,bench_conflict_operand_bits_per_cycle,2240.7
rf_slice,bench_cycles,3698
rf_slice,bench_issue_latency_cycles,7
rf_slice,bench_no_steal_operand_bits_per_cycle,3072
rf_slice,bench_one_port_operand_bits_per_cycle,2634.7
rf_slice,bench_operand_bits_per_cycle,3072
rf_slice,bench_skewed_operand_bits_per_cycle,1764.5
rf_slice,bench_slice_operand_bits_per_cycle,768
rf_slice,bench_stall_max_outstanding,13
rf_slice,bench_stall_operand_bits_per_cycle,579.1
rf_slice,bench_workload_end_ns,4503.1
rf_slice,bench_workload_start_ns,738.1
rf_slice,cell_area_um2,5288.68
rf_slice,core_area_um2,33746.5
rf_slice,die_area_um2,34592.8
rf_slice,excepted_endpoints,0
rf_slice,exceptions,1
rf_slice,hold_slack_ns,0.016023
rf_slice,period_ns,1.25
rf_slice,power_mw,46.5566
rf_slice,setup_slack_ns,0.136581
rf_slice,synth_cells,22838
rf_slice,timed_endpoints,43248
rf_slice,wire_length_um,558982
