name,figure,value
wcc,bench_cycles,9881
wcc,bench_ingress_gbps,230.66
wcc,bench_k1_gbps,153.75
wcc,bench_k1_shuffled_gbps,116.42
wcc,bench_k4_gbps,230.63
wcc,cell_area_um2,10308.2
wcc,core_area_um2,30262.2
wcc,die_area_um2,31814.9
wcc,excepted_endpoints,5164
wcc,exceptions,13
wcc,hold_slack_ns,0.001662
wcc,max_delays_ns,11.11
wcc,period_ns,1.11
wcc,power_mw,63.6531
wcc,setup_slack_ns,0.007167
wcc,synth_cells,53441
wcc,timed_endpoints,51166
wcc,wire_length_um,532059
