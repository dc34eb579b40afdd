name,figure,value
tsf,bench_fills_per_cycle,1
tsf,bench_mbist_cycles,5124
tsf,bench_snoop_to_invalidate_cycles,7
tsf,bench_snoops_per_cycle,1
tsf,cell_area_um2,9293.31
tsf,core_area_um2,26347.8
tsf,die_area_um2,27068.4
tsf,excepted_endpoints,484
tsf,exceptions,20
tsf,hold_slack_ns,0.00893
tsf,max_delays_ns,11
tsf,period_ns,1
tsf,power_mw,85.521
tsf,setup_slack_ns,0.027866
tsf,synth_cells,45721
tsf,timed_endpoints,97275
tsf,wire_length_um,490762
tsf_compact,bench_fills_per_cycle,1
tsf_compact,bench_mbist_cycles,5124
tsf_compact,bench_snoop_to_invalidate_cycles,7
tsf_compact,bench_snoops_per_cycle,1
tsf_compact,cell_area_um2,9395.21
tsf_compact,core_area_um2,23620.1
tsf_compact,die_area_um2,24303
tsf_compact,excepted_endpoints,520
tsf_compact,exceptions,20
tsf_compact,hold_slack_ns,0.009668
tsf_compact,max_delays_ns,11
tsf_compact,period_ns,1
tsf_compact,power_mw,85.4453
tsf_compact,setup_slack_ns,0.033607
tsf_compact,synth_cells,46345
tsf_compact,timed_endpoints,97774
tsf_compact,wire_length_um,535312
tsf_cpl_order,bench_fills_per_cycle,1
tsf_cpl_order,bench_mbist_cycles,5124
tsf_cpl_order,bench_snoop_to_invalidate_cycles,7
tsf_cpl_order,bench_snoops_per_cycle,1
tsf_cpl_order,cell_area_um2,9395.54
tsf_cpl_order,core_area_um2,26347.8
tsf_cpl_order,die_area_um2,27068.4
tsf_cpl_order,excepted_endpoints,572
tsf_cpl_order,exceptions,20
tsf_cpl_order,hold_slack_ns,0.006774
tsf_cpl_order,max_delays_ns,11
tsf_cpl_order,period_ns,1
tsf_cpl_order,power_mw,85.78
tsf_cpl_order,setup_slack_ns,0.030211
tsf_cpl_order,synth_cells,46345
tsf_cpl_order,timed_endpoints,97786
tsf_cpl_order,wire_length_um,510259
tsf_error_log,bench_fills_per_cycle,1
tsf_error_log,bench_mbist_cycles,5124
tsf_error_log,bench_snoop_to_invalidate_cycles,7
tsf_error_log,bench_snoops_per_cycle,1
tsf_error_log,cell_area_um2,9335.02
tsf_error_log,core_area_um2,26347.8
tsf_error_log,die_area_um2,27068.4
tsf_error_log,excepted_endpoints,572
tsf_error_log,exceptions,20
tsf_error_log,hold_slack_ns,0.00699
tsf_error_log,max_delays_ns,11
tsf_error_log,period_ns,1
tsf_error_log,power_mw,85.6025
tsf_error_log,setup_slack_ns,0.027593
tsf_error_log,synth_cells,46004
tsf_error_log,timed_endpoints,97695
tsf_error_log,wire_length_um,497305
tsf_fixes,bench_fills_per_cycle,1
tsf_fixes,bench_mbist_cycles,5124
tsf_fixes,bench_snoop_to_invalidate_cycles,7
tsf_fixes,bench_snoops_per_cycle,1
tsf_fixes,cell_area_um2,9573.36
tsf_fixes,core_area_um2,23620.1
tsf_fixes,die_area_um2,24303
tsf_fixes,excepted_endpoints,460
tsf_fixes,exceptions,20
tsf_fixes,hold_slack_ns,0.008321
tsf_fixes,max_delays_ns,11
tsf_fixes,period_ns,1
tsf_fixes,power_mw,86.145
tsf_fixes,setup_slack_ns,0.053046
tsf_fixes,synth_cells,46654
tsf_fixes,timed_endpoints,98412
tsf_fixes,wire_length_um,537541
tsf_log_clear,bench_fills_per_cycle,1
tsf_log_clear,bench_mbist_cycles,5124
tsf_log_clear,bench_snoop_to_invalidate_cycles,7
tsf_log_clear,bench_snoops_per_cycle,1
tsf_log_clear,cell_area_um2,9336.45
tsf_log_clear,core_area_um2,26347.8
tsf_log_clear,die_area_um2,27068.4
tsf_log_clear,excepted_endpoints,572
tsf_log_clear,exceptions,20
tsf_log_clear,hold_slack_ns,0.006699
tsf_log_clear,max_delays_ns,11
tsf_log_clear,period_ns,1
tsf_log_clear,power_mw,85.5938
tsf_log_clear,setup_slack_ns,0.027597
tsf_log_clear,synth_cells,46325
tsf_log_clear,timed_endpoints,97702
tsf_log_clear,wire_length_um,498453
tsf_mbist_fall,bench_fills_per_cycle,1
tsf_mbist_fall,bench_mbist_cycles,5124
tsf_mbist_fall,bench_snoop_to_invalidate_cycles,7
tsf_mbist_fall,bench_snoops_per_cycle,1
tsf_mbist_fall,cell_area_um2,9467.46
tsf_mbist_fall,core_area_um2,23620.1
tsf_mbist_fall,die_area_um2,24303
tsf_mbist_fall,excepted_endpoints,458
tsf_mbist_fall,exceptions,20
tsf_mbist_fall,hold_slack_ns,0.00791
tsf_mbist_fall,max_delays_ns,11
tsf_mbist_fall,period_ns,1
tsf_mbist_fall,power_mw,86.3953
tsf_mbist_fall,setup_slack_ns,0.043902
tsf_mbist_fall,synth_cells,46626
tsf_mbist_fall,timed_endpoints,98495
tsf_mbist_fall,wire_length_um,520520
