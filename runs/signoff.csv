name,figure,value
chert_ldec,bench_iteration_cycles,530.2
chert_ldec,bench_restore_mb_s,1099.1
chert_ldec,bench_swap_cycles,144
chert_ldec,cell_area_um2,7811.09
chert_ldec,core_area_um2,119708
chert_ldec,die_area_um2,119708
chert_ldec,excepted_endpoints,2584
chert_ldec,exceptions,16
chert_ldec,hold_slack_ns,0.00976
chert_ldec,max_delays_ns,10.833
chert_ldec,period_ns,0.833
chert_ldec,power_mw,624.584
chert_ldec,setup_slack_ns,0.028332
chert_ldec,synth_cells,37057
chert_ldec,timed_endpoints,36913
chert_ldec,wire_length_um,1.03093e+06
chert_ldec_l80,bench_iteration_cycles,1042.2
chert_ldec_l80,bench_restore_mb_s,565.2
chert_ldec_l80,bench_swap_cycles,144
chert_ldec_l80,cell_area_um2,6154.29
chert_ldec_l80,core_area_um2,88877.9
chert_ldec_l80,die_area_um2,88877.9
chert_ldec_l80,excepted_endpoints,2584
chert_ldec_l80,exceptions,16
chert_ldec_l80,hold_slack_ns,0.010604
chert_ldec_l80,max_delays_ns,10.833
chert_ldec_l80,period_ns,0.833
chert_ldec_l80,power_mw,605.145
chert_ldec_l80,setup_slack_ns,0.01466
chert_ldec_l80,synth_cells,29944
chert_ldec_l80,timed_endpoints,30605
chert_ldec_l80,wire_length_um,581052
ldec_partition,bench_iteration_cycles,530.2
ldec_partition,bench_restore_mb_s,1099.1
ldec_partition,bench_swap_cycles,144
ldec_partition,cell_area_um2,8350.77
ldec_partition,core_area_um2,20689
ldec_partition,die_area_um2,20689
ldec_partition,excepted_endpoints,0
ldec_partition,exceptions,2
ldec_partition,hold_slack_ns,0.007991
ldec_partition,period_ns,0.833
ldec_partition,power_mw,127.371
ldec_partition,setup_slack_ns,0.005186
ldec_partition,synth_cells,40098
ldec_partition,timed_endpoints,59144
ldec_partition,wire_length_um,373869
ldec_partition_l80,bench_iteration_cycles,1042.2
ldec_partition_l80,bench_restore_mb_s,565.2
ldec_partition_l80,bench_swap_cycles,144
ldec_partition_l80,cell_area_um2,4565.2
ldec_partition_l80,core_area_um2,14502.4
ldec_partition_l80,die_area_um2,14502.4
ldec_partition_l80,excepted_endpoints,0
ldec_partition_l80,exceptions,2
ldec_partition_l80,hold_slack_ns,0.003678
ldec_partition_l80,period_ns,0.833
ldec_partition_l80,power_mw,123.855
ldec_partition_l80,setup_slack_ns,0.019954
ldec_partition_l80,synth_cells,22087
ldec_partition_l80,timed_endpoints,34300
ldec_partition_l80,wire_length_um,251732
