name,figure,value
checker_partition,bench_store_rate,0.9885
checker_partition,cell_area_um2,3559.23
checker_partition,core_area_um2,7606.82
checker_partition,die_area_um2,7798.4
checker_partition,excepted_endpoints,0
checker_partition,exceptions,2
checker_partition,hold_slack_ns,0.003114
checker_partition,period_ns,0.937
checker_partition,power_mw,39.2412
checker_partition,setup_slack_ns,0.010454
checker_partition,synth_cells,16784
checker_partition,timed_endpoints,17090
checker_partition,wire_length_um,238740
checker_partition_final,bench_store_rate,0.9885
checker_partition_final,cell_area_um2,3748.05
checker_partition_final,core_area_um2,7606.82
checker_partition_final,die_area_um2,7798.4
checker_partition_final,excepted_endpoints,0
checker_partition_final,exceptions,2
checker_partition_final,hold_slack_ns,0.011879
checker_partition_final,period_ns,0.937
checker_partition_final,power_mw,40.0426
checker_partition_final,setup_slack_ns,0.010728
checker_partition_final,synth_cells,18492
checker_partition_final,timed_endpoints,18694
checker_partition_final,wire_length_um,251477
fingerprint_checker,bench_store_rate,0.9885
fingerprint_checker,cell_area_um2,3053.87
fingerprint_checker,core_area_um2,49958.2
fingerprint_checker,die_area_um2,50623.2
fingerprint_checker,excepted_endpoints,556
fingerprint_checker,exceptions,20
fingerprint_checker,hold_slack_ns,0.005224
fingerprint_checker,max_delays_ns,0.937
fingerprint_checker,period_ns,0.937
fingerprint_checker,power_mw,229.242
fingerprint_checker,setup_slack_ns,0.010953
fingerprint_checker,synth_cells,12726
fingerprint_checker,timed_endpoints,19288
fingerprint_checker,wire_length_um,245785
fingerprint_checker_final,bench_store_rate,0.9885
fingerprint_checker_final,cell_area_um2,3055.76
fingerprint_checker_final,core_area_um2,49958.2
fingerprint_checker_final,die_area_um2,50623.2
fingerprint_checker_final,excepted_endpoints,556
fingerprint_checker_final,exceptions,18
fingerprint_checker_final,hold_slack_ns,0.002245
fingerprint_checker_final,max_delays_ns,0.937
fingerprint_checker_final,period_ns,0.937
fingerprint_checker_final,power_mw,232.367
fingerprint_checker_final,setup_slack_ns,-0.017581
fingerprint_checker_final,synth_cells,12726
fingerprint_checker_final,timed_endpoints,19872
fingerprint_checker_final,wire_length_um,245867
