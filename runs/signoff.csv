name,figure,value
sts_combiner,bench_combine_cycles,1024
sts_combiner,bench_lanes,4
sts_combiner,cell_area_um2,447926
sts_combiner,combine_tap_rate,4096
sts_combiner,core_area_um2,6.44541e+06
sts_combiner,die_area_um2,6.55464e+06
sts_combiner,excepted_endpoints,566
sts_combiner,exceptions,10
sts_combiner,hold_slack_ns,0.163844
sts_combiner,max_delays_ns,38
sts_combiner,period_ns,12.0192
sts_combiner,power_mw,89.5677
sts_combiner,setup_slack_ns,1.1702
sts_combiner,synth_cells,28825
sts_combiner,timed_endpoints,29374
sts_combiner,wire_length_um,2.42724e+06
sts_combiner-control,bench_combine_cycles,1024
sts_combiner-control,bench_lanes,4
sts_combiner-control,cell_area_um2,429732
sts_combiner-control,combine_tap_rate,4096
sts_combiner-control,core_area_um2,6.44541e+06
sts_combiner-control,die_area_um2,6.55464e+06
sts_combiner-control,excepted_endpoints,594
sts_combiner-control,exceptions,10
sts_combiner-control,hold_slack_ns,0.126195
sts_combiner-control,max_delays_ns,38
sts_combiner-control,period_ns,12.0192
sts_combiner-control,power_mw,56.3656
sts_combiner-control,setup_slack_ns,0.624836
sts_combiner-control,synth_cells,26215
sts_combiner-control,timed_endpoints,29870
sts_combiner-control,wire_length_um,2.37659e+06
sts_combiner-eco,bench_combine_cycles,1024
sts_combiner-eco,bench_lanes,4
sts_combiner-eco,cell_area_um2,450955
sts_combiner-eco,combine_tap_rate,4096
sts_combiner-eco,core_area_um2,6.44541e+06
sts_combiner-eco,die_area_um2,6.55464e+06
sts_combiner-eco,excepted_endpoints,566
sts_combiner-eco,exceptions,10
sts_combiner-eco,hold_slack_ns,0.163844
sts_combiner-eco,max_delays_ns,38
sts_combiner-eco,period_ns,12.0192
sts_combiner-eco,power_mw,89.5832
sts_combiner-eco,setup_slack_ns,1.12061
sts_combiner-eco,synth_cells,28862
sts_combiner-eco,timed_endpoints,29368
sts_combiner-eco,wire_length_um,2.45229e+06
sts_combiner-fast,bench_combine_cycles,1024
sts_combiner-fast,bench_lanes,4
sts_combiner-fast,cell_area_um2,454525
sts_combiner-fast,combine_tap_rate,4096
sts_combiner-fast,core_area_um2,6.44541e+06
sts_combiner-fast,die_area_um2,6.55464e+06
sts_combiner-fast,excepted_endpoints,580
sts_combiner-fast,exceptions,10
sts_combiner-fast,hold_slack_ns,0.164803
sts_combiner-fast,max_delays_ns,36
sts_combiner-fast,period_ns,10.016
sts_combiner-fast,power_mw,72.1081
sts_combiner-fast,setup_slack_ns,0.272913
sts_combiner-fast,synth_cells,29849
sts_combiner-fast,timed_endpoints,29420
sts_combiner-fast,wire_length_um,2.53183e+06
sts_combiner-fast83,bench_combine_cycles,1024
sts_combiner-fast83,bench_lanes,4
sts_combiner-fast83,cell_area_um2,454525
sts_combiner-fast83,combine_tap_rate,4096
sts_combiner-fast83,core_area_um2,6.44541e+06
sts_combiner-fast83,die_area_um2,6.55464e+06
sts_combiner-fast83,excepted_endpoints,580
sts_combiner-fast83,exceptions,10
sts_combiner-fast83,hold_slack_ns,0.164803
sts_combiner-fast83,max_delays_ns,38
sts_combiner-fast83,period_ns,12.0192
sts_combiner-fast83,power_mw,60.3527
sts_combiner-fast83,setup_slack_ns,2.27291
sts_combiner-fast83,synth_cells,29849
sts_combiner-fast83,timed_endpoints,29420
sts_combiner-fast83,wire_length_um,2.53183e+06
sts_combiner-gating,bench_combine_cycles,1024
sts_combiner-gating,bench_lanes,4
sts_combiner-gating,cell_area_um2,429329
sts_combiner-gating,combine_tap_rate,4096
sts_combiner-gating,core_area_um2,6.44541e+06
sts_combiner-gating,die_area_um2,6.55464e+06
sts_combiner-gating,excepted_endpoints,582
sts_combiner-gating,exceptions,10
sts_combiner-gating,hold_slack_ns,0.177578
sts_combiner-gating,max_delays_ns,38
sts_combiner-gating,period_ns,12.0192
sts_combiner-gating,power_mw,56.0984
sts_combiner-gating,setup_slack_ns,0.95772
sts_combiner-gating,synth_cells,26555
sts_combiner-gating,timed_endpoints,29557
sts_combiner-gating,wire_length_um,2.3494e+06
sts_combiner-metal,bench_combine_cycles,1024
sts_combiner-metal,bench_lanes,4
sts_combiner-metal,cell_area_um2,450955
sts_combiner-metal,combine_tap_rate,4096
sts_combiner-metal,core_area_um2,6.44541e+06
sts_combiner-metal,die_area_um2,6.55464e+06
sts_combiner-metal,excepted_endpoints,580
sts_combiner-metal,exceptions,10
sts_combiner-metal,hold_slack_ns,0.163844
sts_combiner-metal,max_delays_ns,38
sts_combiner-metal,period_ns,12.0192
sts_combiner-metal,power_mw,89.5833
sts_combiner-metal,setup_slack_ns,1.11976
sts_combiner-metal,synth_cells,28856
sts_combiner-metal,timed_endpoints,29368
sts_combiner-metal,wire_length_um,2.45306e+06
sts_combiner-portrait,bench_combine_cycles,1024
sts_combiner-portrait,bench_lanes,4
sts_combiner-portrait,cell_area_um2,460592
sts_combiner-portrait,combine_tap_rate,4096
sts_combiner-portrait,core_area_um2,6.44356e+06
sts_combiner-portrait,die_area_um2,6.55146e+06
sts_combiner-portrait,excepted_endpoints,580
sts_combiner-portrait,exceptions,10
sts_combiner-portrait,hold_slack_ns,0.168146
sts_combiner-portrait,max_delays_ns,36
sts_combiner-portrait,period_ns,10.016
sts_combiner-portrait,power_mw,73.3685
sts_combiner-portrait,setup_slack_ns,0.474091
sts_combiner-portrait,synth_cells,29840
sts_combiner-portrait,timed_endpoints,29424
sts_combiner-portrait,wire_length_um,2.79707e+06
sts_combiner-portrait83,bench_combine_cycles,1024
sts_combiner-portrait83,bench_lanes,4
sts_combiner-portrait83,cell_area_um2,460592
sts_combiner-portrait83,combine_tap_rate,4096
sts_combiner-portrait83,core_area_um2,6.44356e+06
sts_combiner-portrait83,die_area_um2,6.55146e+06
sts_combiner-portrait83,excepted_endpoints,580
sts_combiner-portrait83,exceptions,10
sts_combiner-portrait83,hold_slack_ns,0.168146
sts_combiner-portrait83,max_delays_ns,38
sts_combiner-portrait83,period_ns,12.0192
sts_combiner-portrait83,power_mw,61.4095
sts_combiner-portrait83,setup_slack_ns,2.28941
sts_combiner-portrait83,synth_cells,29840
sts_combiner-portrait83,timed_endpoints,29424
sts_combiner-portrait83,wire_length_um,2.79707e+06
sts_combiner-power,bench_combine_cycles,1024
sts_combiner-power,bench_lanes,4
sts_combiner-power,cell_area_um2,451962
sts_combiner-power,combine_tap_rate,4096
sts_combiner-power,core_area_um2,6.44541e+06
sts_combiner-power,die_area_um2,6.55464e+06
sts_combiner-power,excepted_endpoints,580
sts_combiner-power,exceptions,10
sts_combiner-power,hold_slack_ns,0.177414
sts_combiner-power,max_delays_ns,38
sts_combiner-power,period_ns,12.0192
sts_combiner-power,power_mw,60.6346
sts_combiner-power,setup_slack_ns,1.48764
sts_combiner-power,synth_cells,28989
sts_combiner-power,timed_endpoints,29420
sts_combiner-power,wire_length_um,2.44093e+06
sts_combiner-status,bench_combine_cycles,1024
sts_combiner-status,bench_lanes,4
sts_combiner-status,cell_area_um2,429732
sts_combiner-status,combine_tap_rate,4096
sts_combiner-status,core_area_um2,6.44541e+06
sts_combiner-status,die_area_um2,6.55464e+06
sts_combiner-status,excepted_endpoints,594
sts_combiner-status,exceptions,10
sts_combiner-status,hold_slack_ns,0.126195
sts_combiner-status,max_delays_ns,38
sts_combiner-status,period_ns,12.0192
sts_combiner-status,power_mw,56.3626
sts_combiner-status,setup_slack_ns,0.624961
sts_combiner-status,synth_cells,26423
sts_combiner-status,timed_endpoints,29873
sts_combiner-status,wire_length_um,2.37725e+06
