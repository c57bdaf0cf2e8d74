name,figure,value
kava_rbe,bench_beats_per_cycle,2
kava_rbe,bench_double_wait_cycles,36
kava_rbe,bench_idle_end_ns,23687.5
kava_rbe,bench_idle_start_ns,21687.5
kava_rbe,bench_stripe_cycles,4154
kava_rbe,bench_sustained_end_ns,17200.5
kava_rbe,bench_sustained_start_ns,4912.5
kava_rbe,cell_area_um2,7349.03
kava_rbe,core_area_um2,16854.6
kava_rbe,die_area_um2,17780.5
kava_rbe,excepted_endpoints,170
kava_rbe,exceptions,12
kava_rbe,hold_slack_ns,0.008478
kava_rbe,max_delays_ns,1
kava_rbe,period_ns,1
kava_rbe,power_mw,54.8786
kava_rbe,setup_slack_ns,0.096635
kava_rbe,synth_cells,42445
kava_rbe,timed_endpoints,52586
kava_rbe,wire_length_um,299018
kava_rbe_1200,bench_beats_per_cycle,2
kava_rbe_1200,bench_double_wait_cycles,36
kava_rbe_1200,bench_idle_end_ns,19858.8
kava_rbe_1200,bench_idle_start_ns,18190.8
kava_rbe_1200,bench_scan_flood_wait_cycles,9
kava_rbe_1200,bench_scan_sets_wait_cycles,9
kava_rbe_1200,bench_scan_sweep_wait_cycles,775
kava_rbe_1200,bench_stripe_cycles,4154
kava_rbe_1200,bench_sustained_end_ns,14421.1
kava_rbe_1200,bench_sustained_start_ns,4172.9
kava_rbe_1200,cell_area_um2,7370.29
kava_rbe_1200,core_area_um2,16854.6
kava_rbe_1200,die_area_um2,17780.5
kava_rbe_1200,excepted_endpoints,170
kava_rbe_1200,exceptions,12
kava_rbe_1200,hold_slack_ns,0.009441
kava_rbe_1200,max_delays_ns,0.833
kava_rbe_1200,period_ns,0.833
kava_rbe_1200,power_mw,65.6821
kava_rbe_1200,setup_slack_ns,0.015378
kava_rbe_1200,synth_cells,42797
kava_rbe_1200,timed_endpoints,52598
kava_rbe_1200,wire_length_um,294181
kava_rbe_compact,bench_beats_per_cycle,2
kava_rbe_compact,bench_double_wait_cycles,35
kava_rbe_compact,bench_idle_end_ns,23687.5
kava_rbe_compact,bench_idle_start_ns,21687.5
kava_rbe_compact,bench_scan_flood_wait_cycles,9
kava_rbe_compact,bench_scan_sets_wait_cycles,9
kava_rbe_compact,bench_scan_sweep_wait_cycles,775
kava_rbe_compact,bench_stripe_cycles,4154
kava_rbe_compact,bench_sustained_end_ns,17200.5
kava_rbe_compact,bench_sustained_start_ns,4912.5
kava_rbe_compact,cell_area_um2,7421.22
kava_rbe_compact,core_area_um2,13785
kava_rbe_compact,die_area_um2,14626.2
kava_rbe_compact,excepted_endpoints,170
kava_rbe_compact,exceptions,12
kava_rbe_compact,hold_slack_ns,0.009594
kava_rbe_compact,max_delays_ns,1
kava_rbe_compact,period_ns,1
kava_rbe_compact,power_mw,54.8393
kava_rbe_compact,setup_slack_ns,0.144832
kava_rbe_compact,synth_cells,42397
kava_rbe_compact,timed_endpoints,53030
kava_rbe_compact,wire_length_um,286863
kava_rbe_eco,bench_beats_per_cycle,2
kava_rbe_eco,bench_double_wait_cycles,35
kava_rbe_eco,bench_idle_end_ns,23687.5
kava_rbe_eco,bench_idle_start_ns,21687.5
kava_rbe_eco,bench_scan_flood_wait_cycles,9
kava_rbe_eco,bench_scan_sets_wait_cycles,9
kava_rbe_eco,bench_scan_sweep_wait_cycles,775
kava_rbe_eco,bench_stripe_cycles,4154
kava_rbe_eco,bench_sustained_end_ns,17200.5
kava_rbe_eco,bench_sustained_start_ns,4912.5
kava_rbe_eco,cell_area_um2,7361
kava_rbe_eco,core_area_um2,16854.6
kava_rbe_eco,die_area_um2,17780.5
kava_rbe_eco,excepted_endpoints,170
kava_rbe_eco,exceptions,12
kava_rbe_eco,hold_slack_ns,0.008272
kava_rbe_eco,max_delays_ns,1
kava_rbe_eco,period_ns,1
kava_rbe_eco,power_mw,54.8828
kava_rbe_eco,setup_slack_ns,0.059756
kava_rbe_eco,synth_cells,42549
kava_rbe_eco,timed_endpoints,52598
kava_rbe_eco,wire_length_um,302690
kava_rbe_fix,bench_beats_per_cycle,2
kava_rbe_fix,bench_double_wait_cycles,36
kava_rbe_fix,bench_idle_end_ns,19890.5
kava_rbe_fix,bench_idle_start_ns,18222.5
kava_rbe_fix,bench_scan_flood_wait_cycles,9
kava_rbe_fix,bench_scan_sets_wait_cycles,9
kava_rbe_fix,bench_scan_sweep_wait_cycles,775
kava_rbe_fix,bench_stripe_cycles,4154
kava_rbe_fix,bench_sustained_end_ns,14428.6
kava_rbe_fix,bench_sustained_start_ns,4180.4
kava_rbe_fix,cell_area_um2,7325.66
kava_rbe_fix,core_area_um2,13785
kava_rbe_fix,die_area_um2,14626.2
kava_rbe_fix,excepted_endpoints,170
kava_rbe_fix,exceptions,12
kava_rbe_fix,hold_slack_ns,0.00678
kava_rbe_fix,max_delays_ns,0.833
kava_rbe_fix,period_ns,0.833
kava_rbe_fix,power_mw,50.3641
kava_rbe_fix,setup_slack_ns,0.026918
kava_rbe_fix,synth_cells,39309
kava_rbe_fix,timed_endpoints,53513
kava_rbe_fix,wire_length_um,288400
kava_rbe_low_power,bench_beats_per_cycle,2
kava_rbe_low_power,bench_double_wait_cycles,35
kava_rbe_low_power,bench_idle_end_ns,23687.5
kava_rbe_low_power,bench_idle_start_ns,21687.5
kava_rbe_low_power,bench_scan_flood_wait_cycles,9
kava_rbe_low_power,bench_scan_sets_wait_cycles,9
kava_rbe_low_power,bench_scan_sweep_wait_cycles,775
kava_rbe_low_power,bench_stripe_cycles,4154
kava_rbe_low_power,bench_sustained_end_ns,17200.5
kava_rbe_low_power,bench_sustained_start_ns,4912.5
kava_rbe_low_power,cell_area_um2,7210.16
kava_rbe_low_power,core_area_um2,13785
kava_rbe_low_power,die_area_um2,14626.2
kava_rbe_low_power,excepted_endpoints,170
kava_rbe_low_power,exceptions,12
kava_rbe_low_power,hold_slack_ns,0.007677
kava_rbe_low_power,max_delays_ns,1
kava_rbe_low_power,period_ns,1
kava_rbe_low_power,power_mw,42.0894
kava_rbe_low_power,setup_slack_ns,0.148112
kava_rbe_low_power,synth_cells,38789
kava_rbe_low_power,timed_endpoints,53501
kava_rbe_low_power,wire_length_um,281827
kava_rbe_low_power_1200,bench_beats_per_cycle,2
kava_rbe_low_power_1200,bench_double_wait_cycles,36
kava_rbe_low_power_1200,bench_idle_end_ns,19890.5
kava_rbe_low_power_1200,bench_idle_start_ns,18222.5
kava_rbe_low_power_1200,bench_scan_flood_wait_cycles,9
kava_rbe_low_power_1200,bench_scan_sets_wait_cycles,9
kava_rbe_low_power_1200,bench_scan_sweep_wait_cycles,775
kava_rbe_low_power_1200,bench_stripe_cycles,4154
kava_rbe_low_power_1200,bench_sustained_end_ns,14428.6
kava_rbe_low_power_1200,bench_sustained_start_ns,4180.4
kava_rbe_low_power_1200,cell_area_um2,7295.22
kava_rbe_low_power_1200,core_area_um2,13785
kava_rbe_low_power_1200,die_area_um2,14626.2
kava_rbe_low_power_1200,excepted_endpoints,170
kava_rbe_low_power_1200,exceptions,12
kava_rbe_low_power_1200,hold_slack_ns,0.009011
kava_rbe_low_power_1200,max_delays_ns,0.833
kava_rbe_low_power_1200,period_ns,0.833
kava_rbe_low_power_1200,power_mw,50.3029
kava_rbe_low_power_1200,setup_slack_ns,0.01775
kava_rbe_low_power_1200,synth_cells,39322
kava_rbe_low_power_1200,timed_endpoints,53543
kava_rbe_low_power_1200,wire_length_um,282818
kava_rbe_metal,bench_beats_per_cycle,2
kava_rbe_metal,bench_double_wait_cycles,35
kava_rbe_metal,bench_idle_end_ns,23687.5
kava_rbe_metal,bench_idle_start_ns,21687.5
kava_rbe_metal,bench_scan_flood_wait_cycles,9
kava_rbe_metal,bench_scan_sets_wait_cycles,9
kava_rbe_metal,bench_scan_sweep_wait_cycles,775
kava_rbe_metal,bench_stripe_cycles,4154
kava_rbe_metal,bench_sustained_end_ns,17200.5
kava_rbe_metal,bench_sustained_start_ns,4912.5
kava_rbe_metal,cell_area_um2,7498.68
kava_rbe_metal,core_area_um2,16854.6
kava_rbe_metal,die_area_um2,17780.5
kava_rbe_metal,excepted_endpoints,170
kava_rbe_metal,exceptions,12
kava_rbe_metal,hold_slack_ns,0.005551
kava_rbe_metal,max_delays_ns,1
kava_rbe_metal,period_ns,1
kava_rbe_metal,power_mw,55.0628
kava_rbe_metal,setup_slack_ns,0.117628
kava_rbe_metal,synth_cells,42397
kava_rbe_metal,timed_endpoints,53030
kava_rbe_metal,wire_length_um,305080
kava_rbe_spare,bench_beats_per_cycle,2
kava_rbe_spare,bench_double_wait_cycles,35
kava_rbe_spare,bench_idle_end_ns,23687.5
kava_rbe_spare,bench_idle_start_ns,21687.5
kava_rbe_spare,bench_scan_flood_wait_cycles,9
kava_rbe_spare,bench_scan_sets_wait_cycles,9
kava_rbe_spare,bench_scan_sweep_wait_cycles,775
kava_rbe_spare,bench_stripe_cycles,4154
kava_rbe_spare,bench_sustained_end_ns,17200.5
kava_rbe_spare,bench_sustained_start_ns,4912.5
kava_rbe_spare,cell_area_um2,7498.68
kava_rbe_spare,core_area_um2,16854.6
kava_rbe_spare,die_area_um2,17780.5
kava_rbe_spare,excepted_endpoints,170
kava_rbe_spare,exceptions,12
kava_rbe_spare,hold_slack_ns,0.005073
kava_rbe_spare,max_delays_ns,1
kava_rbe_spare,period_ns,1
kava_rbe_spare,power_mw,55.0625
kava_rbe_spare,setup_slack_ns,0.117639
kava_rbe_spare,synth_cells,42549
kava_rbe_spare,timed_endpoints,53024
kava_rbe_spare,wire_length_um,305047
