name,figure,value
dlur,bench_grant_latency,2
dlur,bench_ingress_permille,1000
dlur,bench_masked_lte_during_merge_permille,874
dlur,bench_masked_permille,1000
dlur,cell_area_um2,8612.57
dlur,core_area_um2,41313.3
dlur,die_area_um2,43125.9
dlur,excepted_endpoints,4102
dlur,exceptions,18
dlur,hold_slack_ns,0.01834
dlur,max_delays_ns,17.2777
dlur,period_ns,0.9042
dlur,power_mw,46.8865
dlur,setup_slack_ns,0.12306
dlur,synth_cells,40885
dlur,timed_endpoints,87836
dlur,wire_length_um,617032
dlur_fast,bench_grant_latency,2
dlur_fast,bench_ingress_permille,1000
dlur_fast,bench_masked_lte_during_merge_permille,871
dlur_fast,bench_masked_permille,1000
dlur_fast,cell_area_um2,8612.57
dlur_fast,core_area_um2,41313.3
dlur_fast,die_area_um2,43125.9
dlur_fast,excepted_endpoints,4102
dlur_fast,exceptions,18
dlur_fast,hold_slack_ns,0.01834
dlur_fast,max_delays_ns,17.1873
dlur_fast,period_ns,0.8138
dlur_fast,power_mw,47.4381
dlur_fast,setup_slack_ns,0.03266
dlur_fast,synth_cells,40885
dlur_fast,timed_endpoints,87836
dlur_fast,wire_length_um,617032
dlur_fast_eco,bench_grant_latency,2
dlur_fast_eco,bench_ingress_permille,1000
dlur_fast_eco,bench_masked_lte_during_merge_permille,871
dlur_fast_eco,bench_masked_permille,1000
dlur_fast_eco,cell_area_um2,8651.79
dlur_fast_eco,core_area_um2,41313.3
dlur_fast_eco,die_area_um2,43125.9
dlur_fast_eco,excepted_endpoints,4114
dlur_fast_eco,exceptions,18
dlur_fast_eco,hold_slack_ns,0.015256
dlur_fast_eco,max_delays_ns,17.1873
dlur_fast_eco,period_ns,0.8138
dlur_fast_eco,power_mw,47.5832
dlur_fast_eco,setup_slack_ns,0.036694
dlur_fast_eco,synth_cells,40742
dlur_fast_eco,timed_endpoints,87980
dlur_fast_eco,wire_length_um,624592
