name,figure,value
checker_partition,bench_store_rate,0.9885
checker_partition,cell_area_um2,3523.8
checker_partition,core_area_um2,7606.82
checker_partition,die_area_um2,7798.4
checker_partition,excepted_endpoints,0
checker_partition,exceptions,2
checker_partition,hold_slack_ns,0.003893
checker_partition,period_ns,0.937
checker_partition,power_mw,39.135
checker_partition,setup_slack_ns,-0.001242
checker_partition,synth_cells,16829
checker_partition,timed_endpoints,17110
checker_partition,wire_length_um,234279
fingerprint_checker,bench_store_rate,0.9885
fingerprint_checker,cell_area_um2,2898.36
fingerprint_checker,core_area_um2,49958.2
fingerprint_checker,die_area_um2,50623.2
fingerprint_checker,excepted_endpoints,560
fingerprint_checker,exceptions,20
fingerprint_checker,hold_slack_ns,-0.019277
fingerprint_checker,max_delays_ns,0.937
fingerprint_checker,period_ns,0.937
fingerprint_checker,power_mw,228.481
fingerprint_checker,setup_slack_ns,0.000549
fingerprint_checker,synth_cells,12760
fingerprint_checker,timed_endpoints,19284
fingerprint_checker,wire_length_um,236839
