name,figure,value
wcc,bench_cycles,9838
wcc,bench_ingress_gbps,217.71
wcc,bench_k1_gbps,145.12
wcc,bench_k1_shuffled_gbps,109.23
wcc,bench_k4_gbps,217.69
wcc,cell_area_um2,10572.3
wcc,core_area_um2,30262.2
wcc,die_area_um2,31814.9
wcc,excepted_endpoints,6862
wcc,exceptions,12
wcc,hold_slack_ns,0.003518
wcc,max_delays_ns,11.176
wcc,period_ns,1.176
wcc,power_mw,70.8485
wcc,setup_slack_ns,0.011031
wcc,synth_cells,55370
wcc,timed_endpoints,52285
wcc,wire_length_um,526863
wcc-eco,bench_cycles,9838
wcc-eco,bench_ingress_gbps,217.71
wcc-eco,bench_k1_gbps,145.12
wcc-eco,bench_k1_shuffled_gbps,109.23
wcc-eco,bench_k4_gbps,217.69
wcc-eco,cell_area_um2,10572.3
wcc-eco,core_area_um2,30262.2
wcc-eco,die_area_um2,31814.9
wcc-eco,excepted_endpoints,6862
wcc-eco,exceptions,12
wcc-eco,hold_slack_ns,0.003518
wcc-eco,max_delays_ns,11.176
wcc-eco,period_ns,1.176
wcc-eco,power_mw,70.8501
wcc-eco,setup_slack_ns,0.010703
wcc-eco,synth_cells,55618
wcc-eco,timed_endpoints,52289
wcc-eco,wire_length_um,527091
