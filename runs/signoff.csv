name,figure,value
mindanao_sched,bench_accept_rate_pct,100
mindanao_sched,bench_chain_gap_cycles,5
mindanao_sched,bench_fairness_wait_cycles,14
mindanao_sched,bench_issue_rate_pct,100
mindanao_sched,bench_mixed_chain_gap_cycles,5
mindanao_sched,bench_stride64_accept_rate_pct,100
mindanao_sched,cell_area_um2,9049.82
mindanao_sched,core_area_um2,21524.3
mindanao_sched,die_area_um2,23155.4
mindanao_sched,excepted_endpoints,596
mindanao_sched,exceptions,29
mindanao_sched,hold_slack_ns,0.003879
mindanao_sched,max_delays_ns,11.2195
mindanao_sched,period_ns,1.2195
mindanao_sched,power_mw,86.3625
mindanao_sched,setup_slack_ns,0.056008
mindanao_sched,synth_cells,52864
mindanao_sched,timed_endpoints,42834
mindanao_sched,wire_length_um,596050
mindanao_sched_12,bench_accept_rate_pct,100
mindanao_sched_12,bench_chain_gap_cycles,5
mindanao_sched_12,bench_fairness_wait_cycles,14
mindanao_sched_12,bench_issue_rate_pct,100
mindanao_sched_12,bench_mixed_chain_gap_cycles,5
mindanao_sched_12,bench_stride64_accept_rate_pct,100
mindanao_sched_12,cell_area_um2,8492.21
mindanao_sched_12,core_area_um2,21462.7
mindanao_sched_12,die_area_um2,23090.1
mindanao_sched_12,excepted_endpoints,596
mindanao_sched_12,exceptions,29
mindanao_sched_12,hold_slack_ns,0.004785
mindanao_sched_12,max_delays_ns,11.2195
mindanao_sched_12,period_ns,1.2195
mindanao_sched_12,power_mw,83.8545
mindanao_sched_12,setup_slack_ns,0.074788
mindanao_sched_12,synth_cells,52623
mindanao_sched_12,timed_endpoints,42901
mindanao_sched_12,wire_length_um,555914
mindanao_sched_850,bench_accept_rate_pct,100
mindanao_sched_850,bench_chain_gap_cycles,5
mindanao_sched_850,bench_fairness_wait_cycles,14
mindanao_sched_850,bench_issue_rate_pct,100
mindanao_sched_850,bench_mixed_chain_gap_cycles,5
mindanao_sched_850,bench_stride64_accept_rate_pct,100
mindanao_sched_850,cell_area_um2,9049.82
mindanao_sched_850,core_area_um2,21524.3
mindanao_sched_850,die_area_um2,23155.4
mindanao_sched_850,eco_touched_pct,0.0941458
mindanao_sched_850,excepted_endpoints,596
mindanao_sched_850,exceptions,29
mindanao_sched_850,hold_slack_ns,0.005015
mindanao_sched_850,max_delays_ns,12.396
mindanao_sched_850,period_ns,1.1765
mindanao_sched_850,power_mw,88.9747
mindanao_sched_850,setup_slack_ns,0.013008
mindanao_sched_850,synth_cells,52864
mindanao_sched_850,timed_endpoints,42834
mindanao_sched_850,wire_length_um,596050
mindanao_sched_850_12,bench_accept_rate_pct,100
mindanao_sched_850_12,bench_chain_gap_cycles,5
mindanao_sched_850_12,bench_fairness_wait_cycles,14
mindanao_sched_850_12,bench_issue_rate_pct,100
mindanao_sched_850_12,bench_mixed_chain_gap_cycles,5
mindanao_sched_850_12,bench_stride64_accept_rate_pct,100
mindanao_sched_850_12,cell_area_um2,8492.21
mindanao_sched_850_12,core_area_um2,21462.7
mindanao_sched_850_12,die_area_um2,23090.1
mindanao_sched_850_12,excepted_endpoints,596
mindanao_sched_850_12,exceptions,29
mindanao_sched_850_12,hold_slack_ns,0.004785
mindanao_sched_850_12,max_delays_ns,12.396
mindanao_sched_850_12,period_ns,1.1765
mindanao_sched_850_12,power_mw,86.4085
mindanao_sched_850_12,setup_slack_ns,0.031788
mindanao_sched_850_12,synth_cells,52623
mindanao_sched_850_12,timed_endpoints,42901
mindanao_sched_850_12,wire_length_um,555914
mindanao_sched_900,bench_accept_rate_pct,100
mindanao_sched_900,bench_chain_gap_cycles,5
mindanao_sched_900,bench_fairness_wait_cycles,14
mindanao_sched_900,bench_issue_rate_pct,100
mindanao_sched_900,bench_mixed_chain_gap_cycles,5
mindanao_sched_900,bench_stride64_accept_rate_pct,100
mindanao_sched_900,cell_area_um2,9049.82
mindanao_sched_900,core_area_um2,21524.3
mindanao_sched_900,die_area_um2,23155.4
mindanao_sched_900,eco_touched_pct,0.219103
mindanao_sched_900,excepted_endpoints,596
mindanao_sched_900,exceptions,29
mindanao_sched_900,hold_slack_ns,0.003879
mindanao_sched_900,max_delays_ns,12.3306
mindanao_sched_900,period_ns,1.1111
mindanao_sched_900,power_mw,93.1591
mindanao_sched_900,setup_slack_ns,0.005118
mindanao_sched_900,synth_cells,52864
mindanao_sched_900,timed_endpoints,42834
mindanao_sched_900,wire_length_um,596050
mindanao_sched_900_12,bench_accept_rate_pct,100
mindanao_sched_900_12,bench_chain_gap_cycles,5
mindanao_sched_900_12,bench_fairness_wait_cycles,14
mindanao_sched_900_12,bench_issue_rate_pct,100
mindanao_sched_900_12,bench_mixed_chain_gap_cycles,5
mindanao_sched_900_12,bench_stride64_accept_rate_pct,100
mindanao_sched_900_12,cell_area_um2,8492.21
mindanao_sched_900_12,core_area_um2,21462.7
mindanao_sched_900_12,die_area_um2,23090.1
mindanao_sched_900_12,eco_touched_pct,0.169492
mindanao_sched_900_12,excepted_endpoints,596
mindanao_sched_900_12,exceptions,29
mindanao_sched_900_12,hold_slack_ns,0.004785
mindanao_sched_900_12,max_delays_ns,12.3306
mindanao_sched_900_12,period_ns,1.1111
mindanao_sched_900_12,power_mw,90.4162
mindanao_sched_900_12,setup_slack_ns,0.005
mindanao_sched_900_12,synth_cells,52623
mindanao_sched_900_12,timed_endpoints,42901
mindanao_sched_900_12,wire_length_um,555914
