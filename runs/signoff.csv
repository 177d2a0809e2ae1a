name,figure,value
ssbs,bench_candidate_cycles,445
ssbs,bench_decision_cycles,18
ssbs,cell_area_um2,9495.06
ssbs,core_area_um2,28441.9
ssbs,die_area_um2,29947.8
ssbs,excepted_endpoints,1656
ssbs,exceptions,14
ssbs,hold_slack_ns,0.005747
ssbs,max_delays_ns,0.8138
ssbs,period_ns,0.8138
ssbs,power_mw,52.3464
ssbs,setup_slack_ns,0.007534
ssbs,synth_cells,68218
ssbs,timed_endpoints,32410
ssbs,wire_length_um,353598
