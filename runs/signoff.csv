name,figure,value
atb_tile,bench_drain_cycles,154
atb_tile,bench_ds_latency_cycles,11
atb_tile,bench_late_drain_cycles,150
atb_tile,bench_pass_cycles,256
atb_tile,cell_area_um2,2413.82
atb_tile,core_area_um2,4213.47
atb_tile,die_area_um2,4363.65
atb_tile,excepted_endpoints,0
atb_tile,exceptions,1
atb_tile,hold_slack_ns,0.014124
atb_tile,period_ns,1.25
atb_tile,power_mw,2.83754
atb_tile,setup_slack_ns,0.118767
atb_tile,synth_cells,15318
atb_tile,timed_endpoints,11011
atb_tile,wire_length_um,78112.5
atb_tile_900,bench_drain_cycles,154
atb_tile_900,bench_ds_latency_cycles,11
atb_tile_900,bench_late_drain_cycles,150
atb_tile_900,bench_pass_cycles,256
atb_tile_900,cell_area_um2,2413.82
atb_tile_900,core_area_um2,4213.47
atb_tile_900,die_area_um2,4363.65
atb_tile_900,excepted_endpoints,0
atb_tile_900,exceptions,1
atb_tile_900,hold_slack_ns,0.014124
atb_tile_900,period_ns,1.111
atb_tile_900,power_mw,3.19796
atb_tile_900,setup_slack_ns,0.012617
atb_tile_900,synth_cells,15318
atb_tile_900,timed_endpoints,11011
atb_tile_900,wire_length_um,78112.5
atb_tile_spare,bench_drain_cycles,154
atb_tile_spare,bench_ds_latency_cycles,11
atb_tile_spare,bench_late_drain_cycles,150
atb_tile_spare,bench_pass_cycles,256
atb_tile_spare,cell_area_um2,2423.65
atb_tile_spare,core_area_um2,4213.47
atb_tile_spare,die_area_um2,4363.65
atb_tile_spare,excepted_endpoints,0
atb_tile_spare,exceptions,1
atb_tile_spare,hold_slack_ns,0.01287
atb_tile_spare,period_ns,1.25
atb_tile_spare,power_mw,2.85157
atb_tile_spare,setup_slack_ns,0.118712
atb_tile_spare,synth_cells,15318
atb_tile_spare,timed_endpoints,11041
atb_tile_spare,wire_length_um,78263.3
atb_top,bench_drain_cycles,154
atb_top,bench_ds_latency_cycles,11
atb_top,bench_late_drain_cycles,150
atb_top,bench_pass_cycles,256
atb_top,cell_area_um2,4161.12
atb_top,core_area_um2,36394.1
atb_top,die_area_um2,76363
atb_top,excepted_endpoints,0
atb_top,exceptions,1
atb_top,hold_slack_ns,0.006779
atb_top,period_ns,1.25
atb_top,power_mw,84.4889
atb_top,setup_slack_ns,0.016812
atb_top,synth_cells,17765
atb_top,timed_endpoints,21660
atb_top,wire_length_um,423028
atb_top_900,bench_drain_cycles,154
atb_top_900,bench_ds_latency_cycles,11
atb_top_900,bench_late_drain_cycles,150
atb_top_900,bench_pass_cycles,256
atb_top_900,cell_area_um2,4262.04
atb_top_900,core_area_um2,36394.1
atb_top_900,die_area_um2,76363
atb_top_900,excepted_endpoints,0
atb_top_900,exceptions,1
atb_top_900,hold_slack_ns,0.007454
atb_top_900,period_ns,1.111
atb_top_900,power_mw,96.0098
atb_top_900,setup_slack_ns,0.024747
atb_top_900,synth_cells,18103
atb_top_900,timed_endpoints,21660
atb_top_900,wire_length_um,430284
atb_top_eco,bench_drain_cycles,154
atb_top_eco,bench_ds_latency_cycles,11
atb_top_eco,bench_late_drain_cycles,150
atb_top_eco,bench_pass_cycles,256
atb_top_eco,cell_area_um2,4168.17
atb_top_eco,core_area_um2,36394.1
atb_top_eco,die_area_um2,76363
atb_top_eco,excepted_endpoints,0
atb_top_eco,exceptions,1
atb_top_eco,hold_slack_ns,0.006779
atb_top_eco,period_ns,1.25
atb_top_eco,power_mw,84.497
atb_top_eco,setup_slack_ns,0.016814
atb_top_eco,synth_cells,17788
atb_top_eco,timed_endpoints,21660
atb_top_eco,wire_length_um,427883
atb_top_lp,bench_drain_cycles,154
atb_top_lp,bench_ds_latency_cycles,11
atb_top_lp,bench_late_drain_cycles,150
atb_top_lp,bench_pass_cycles,256
atb_top_lp,cell_area_um2,3104.8
atb_top_lp,core_area_um2,36394.1
atb_top_lp,die_area_um2,76363
atb_top_lp,excepted_endpoints,0
atb_top_lp,exceptions,1
atb_top_lp,hold_slack_ns,0.006956
atb_top_lp,period_ns,1.25
atb_top_lp,power_mw,81.8353
atb_top_lp,setup_slack_ns,0.037336
atb_top_lp,synth_cells,17753
atb_top_lp,timed_endpoints,21874
atb_top_lp,wire_length_um,397743
atb_top_metal,bench_drain_cycles,154
atb_top_metal,bench_ds_latency_cycles,11
atb_top_metal,bench_late_drain_cycles,150
atb_top_metal,bench_pass_cycles,256
atb_top_metal,cell_area_um2,4224.38
atb_top_metal,core_area_um2,36394.1
atb_top_metal,die_area_um2,76363
atb_top_metal,excepted_endpoints,0
atb_top_metal,exceptions,1
atb_top_metal,hold_slack_ns,0.00678
atb_top_metal,period_ns,1.25
atb_top_metal,power_mw,84.7056
atb_top_metal,setup_slack_ns,0.012825
atb_top_metal,synth_cells,17753
atb_top_metal,timed_endpoints,21868
atb_top_metal,wire_length_um,429055
atb_top_reset,bench_drain_cycles,154
atb_top_reset,bench_ds_latency_cycles,11
atb_top_reset,bench_late_drain_cycles,150
atb_top_reset,bench_pass_cycles,256
atb_top_reset,cell_area_um2,4224.38
atb_top_reset,core_area_um2,36394.1
atb_top_reset,die_area_um2,76363
atb_top_reset,excepted_endpoints,0
atb_top_reset,exceptions,1
atb_top_reset,hold_slack_ns,0.006783
atb_top_reset,period_ns,1.25
atb_top_reset,power_mw,84.7065
atb_top_reset,setup_slack_ns,0.012825
atb_top_reset,synth_cells,17789
atb_top_reset,timed_endpoints,21868
atb_top_reset,wire_length_um,429237
atb_top_spare,bench_drain_cycles,154
atb_top_spare,bench_ds_latency_cycles,11
atb_top_spare,bench_late_drain_cycles,150
atb_top_spare,bench_pass_cycles,256
atb_top_spare,cell_area_um2,4224.38
atb_top_spare,core_area_um2,36394.1
atb_top_spare,die_area_um2,76363
atb_top_spare,excepted_endpoints,0
atb_top_spare,exceptions,1
atb_top_spare,hold_slack_ns,0.00678
atb_top_spare,period_ns,1.25
atb_top_spare,power_mw,84.7049
atb_top_spare,setup_slack_ns,0.012825
atb_top_spare,synth_cells,17788
atb_top_spare,timed_endpoints,21864
atb_top_spare,wire_length_um,428898
