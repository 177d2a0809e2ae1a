name,figure,value
ssbs,bench_candidate_cycles,445
ssbs,bench_decision_cycles,18
ssbs,cell_area_um2,9344.37
ssbs,core_area_um2,28441.9
ssbs,die_area_um2,29947.8
ssbs,excepted_endpoints,1658
ssbs,exceptions,14
ssbs,hold_slack_ns,0.00371
ssbs,max_delays_ns,0.8138
ssbs,period_ns,0.8138
ssbs,power_mw,52.1077
ssbs,setup_slack_ns,0.000163
ssbs,synth_cells,66880
ssbs,timed_endpoints,32374
ssbs,wire_length_um,347564
ssbs_compact,bench_candidate_cycles,445
ssbs_compact,bench_decision_cycles,18
ssbs_compact,cell_area_um2,9027.38
ssbs_compact,core_area_um2,24203.3
ssbs_compact,die_area_um2,25566.1
ssbs_compact,excepted_endpoints,1660
ssbs_compact,exceptions,14
ssbs_compact,hold_slack_ns,0.001039
ssbs_compact,max_delays_ns,0.8138
ssbs_compact,period_ns,0.8138
ssbs_compact,power_mw,52.0101
ssbs_compact,setup_slack_ns,0.000959
ssbs_compact,synth_cells,65314
ssbs_compact,timed_endpoints,32160
ssbs_compact,wire_length_um,337545
