name,figure,value
dlur,bench_grant_latency,2
dlur,bench_ingress_permille,1000
dlur,bench_masked_lte_during_merge_permille,1000
dlur,bench_masked_permille,1000
dlur,cell_area_um2,9435.77
dlur,core_area_um2,43492.1
dlur,die_area_um2,45351.4
dlur,excepted_endpoints,4072
dlur,exceptions,18
dlur,hold_slack_ns,0.012933
dlur,max_delays_ns,17.2777
dlur,period_ns,0.9042
dlur,power_mw,106.931
dlur,setup_slack_ns,0.082249
dlur,synth_cells,50095
dlur,timed_endpoints,84920
dlur,wire_length_um,708323
