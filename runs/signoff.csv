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
dlur-eco1,bench_grant_latency,2
dlur-eco1,bench_ingress_permille,1000
dlur-eco1,bench_masked_lte_during_merge_permille,1000
dlur-eco1,bench_masked_permille,1000
dlur-eco1,cell_area_um2,8343.43
dlur-eco1,core_area_um2,41313.3
dlur-eco1,die_area_um2,43125.9
dlur-eco1,excepted_endpoints,4096
dlur-eco1,exceptions,18
dlur-eco1,hold_slack_ns,0.017741
dlur-eco1,max_delays_ns,17.2777
dlur-eco1,period_ns,0.9042
dlur-eco1,power_mw,45.7731
dlur-eco1,setup_slack_ns,0.057003
dlur-eco1,synth_cells,40842
dlur-eco1,timed_endpoints,87164
dlur-eco1,wire_length_um,631869
