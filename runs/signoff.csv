name,figure,value
checker_partition,bench_store_rate,0.9885
checker_partition,cell_area_um2,3501.45
checker_partition,core_area_um2,7606.82
checker_partition,die_area_um2,7798.4
checker_partition,excepted_endpoints,0
checker_partition,exceptions,2
checker_partition,hold_slack_ns,0.004059
checker_partition,period_ns,0.937
checker_partition,power_mw,39.1336
checker_partition,setup_slack_ns,0.010361
checker_partition,synth_cells,16809
checker_partition,timed_endpoints,17090
checker_partition,wire_length_um,237165
checker_partition_final,bench_store_rate,0.9885
checker_partition_final,cell_area_um2,3830.92
checker_partition_final,core_area_um2,7606.82
checker_partition_final,die_area_um2,7798.4
checker_partition_final,excepted_endpoints,0
checker_partition_final,exceptions,2
checker_partition_final,hold_slack_ns,0.00349
checker_partition_final,period_ns,0.937
checker_partition_final,power_mw,40.1853
checker_partition_final,setup_slack_ns,0.012676
checker_partition_final,synth_cells,18408
checker_partition_final,timed_endpoints,18694
checker_partition_final,wire_length_um,252879
fingerprint_checker,bench_store_rate,0.9885
fingerprint_checker,cell_area_um2,3056.35
fingerprint_checker,core_area_um2,49958.2
fingerprint_checker,die_area_um2,50623.2
fingerprint_checker,excepted_endpoints,568
fingerprint_checker,exceptions,20
fingerprint_checker,hold_slack_ns,0.002721
fingerprint_checker,max_delays_ns,0.937
fingerprint_checker,period_ns,0.937
fingerprint_checker,power_mw,229.008
fingerprint_checker,setup_slack_ns,0.011491
fingerprint_checker,synth_cells,12750
fingerprint_checker,timed_endpoints,19294
fingerprint_checker,wire_length_um,245087
fingerprint_checker_final,bench_store_rate,0.9885
fingerprint_checker_final,cell_area_um2,3060.58
fingerprint_checker_final,core_area_um2,49958.2
fingerprint_checker_final,die_area_um2,50623.2
fingerprint_checker_final,excepted_endpoints,568
fingerprint_checker_final,exceptions,18
fingerprint_checker_final,hold_slack_ns,-0.020617
fingerprint_checker_final,max_delays_ns,0.937
fingerprint_checker_final,period_ns,0.937
fingerprint_checker_final,power_mw,233.151
fingerprint_checker_final,setup_slack_ns,0.000404
fingerprint_checker_final,synth_cells,12750
fingerprint_checker_final,timed_endpoints,19878
fingerprint_checker_final,wire_length_um,245208
