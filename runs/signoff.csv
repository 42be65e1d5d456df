name,figure,value
dlur,bench_grant_latency,2
dlur,bench_ingress_permille,1000
dlur,bench_masked_lte_during_merge_permille,1000
dlur,bench_masked_permille,1000
dlur,cell_area_um2,8372.17
dlur,core_area_um2,41313.3
dlur,die_area_um2,43125.9
dlur,excepted_endpoints,4096
dlur,exceptions,18
dlur,hold_slack_ns,0.01495
dlur,max_delays_ns,17.2777
dlur,period_ns,0.9042
dlur,power_mw,45.9256
dlur,setup_slack_ns,0.12712
dlur,synth_cells,40710
dlur,timed_endpoints,87032
dlur,wire_length_um,602410
dlur_fast,bench_grant_latency,2
dlur_fast,bench_ingress_permille,1000
dlur_fast,cell_area_um2,8372.17
dlur_fast,core_area_um2,41313.3
dlur_fast,die_area_um2,43125.9
dlur_fast,excepted_endpoints,4096
dlur_fast,exceptions,18
dlur_fast,hold_slack_ns,0.01495
dlur_fast,max_delays_ns,17.1873
dlur_fast,period_ns,0.8138
dlur_fast,power_mw,46.4184
dlur_fast,setup_slack_ns,0.03672
dlur_fast,synth_cells,40710
dlur_fast,timed_endpoints,87032
dlur_fast,wire_length_um,602410
