name,figure,value
dlur,bench_grant_latency,2
dlur,bench_ingress_permille,1000
dlur,bench_masked_lte_during_merge_permille,1000
dlur,bench_masked_permille,1000
dlur,cell_area_um2,8326.7
dlur,core_area_um2,41313.3
dlur,die_area_um2,43125.9
dlur,excepted_endpoints,4072
dlur,exceptions,18
dlur,hold_slack_ns,0.01743
dlur,max_delays_ns,17.2777
dlur,period_ns,0.9042
dlur,power_mw,45.7444
dlur,setup_slack_ns,0.056968
dlur,synth_cells,40601
dlur,timed_endpoints,87128
dlur,wire_length_um,620501
