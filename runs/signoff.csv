name,figure,value
cactus_hcd,bench_decode_cycles,459
cactus_hcd,bench_descriptors_per_kcycle,500
cactus_hcd,bench_passthrough_latency_cycles,3
cactus_hcd,cell_area_um2,8065.93
cactus_hcd,core_area_um2,62925.8
cactus_hcd,die_area_um2,65143.6
cactus_hcd,excepted_endpoints,232
cactus_hcd,exceptions,14
cactus_hcd,hold_slack_ns,0.009031
cactus_hcd,max_delays_ns,1
cactus_hcd,period_ns,1
cactus_hcd,power_mw,69.4195
cactus_hcd,setup_slack_ns,0.088096
cactus_hcd,synth_cells,44641
cactus_hcd,timed_endpoints,50144
cactus_hcd,wire_length_um,680086
cactus_hcd_1200,bench_decode_cycles,460
cactus_hcd_1200,bench_descriptors_per_kcycle,500
cactus_hcd_1200,bench_false_key_reports,2
cactus_hcd_1200,bench_passthrough_latency_cycles,3
cactus_hcd_1200,cell_area_um2,8196.04
cactus_hcd_1200,core_area_um2,62925.8
cactus_hcd_1200,die_area_um2,65143.6
cactus_hcd_1200,excepted_endpoints,232
cactus_hcd_1200,exceptions,14
cactus_hcd_1200,hold_slack_ns,0.009262
cactus_hcd_1200,max_delays_ns,0.833
cactus_hcd_1200,period_ns,0.833
cactus_hcd_1200,power_mw,76.0883
cactus_hcd_1200,setup_slack_ns,0.033606
cactus_hcd_1200,synth_cells,45612
cactus_hcd_1200,timed_endpoints,50669
cactus_hcd_1200,wire_length_um,697400
cactus_hcd_a0,bench_decode_cycles,459
cactus_hcd_a0,bench_descriptors_per_kcycle,500
cactus_hcd_a0,bench_false_key_reports,2
cactus_hcd_a0,bench_passthrough_latency_cycles,3
cactus_hcd_a0,cell_area_um2,8317.02
cactus_hcd_a0,core_area_um2,62925.8
cactus_hcd_a0,die_area_um2,65143.6
cactus_hcd_a0,excepted_endpoints,232
cactus_hcd_a0,exceptions,14
cactus_hcd_a0,hold_slack_ns,0.008012
cactus_hcd_a0,max_delays_ns,1
cactus_hcd_a0,period_ns,1
cactus_hcd_a0,power_mw,52.3685
cactus_hcd_a0,setup_slack_ns,0.072289
cactus_hcd_a0,synth_cells,44965
cactus_hcd_a0,timed_endpoints,50924
cactus_hcd_a0,wire_length_um,698554
cactus_hcd_a1,bench_decode_cycles,459
cactus_hcd_a1,bench_descriptors_per_kcycle,500
cactus_hcd_a1,bench_false_key_reports,2
cactus_hcd_a1,bench_passthrough_latency_cycles,3
cactus_hcd_a1,bench_rise_only_falling_reports,0
cactus_hcd_a1,bench_rise_only_reports,21
cactus_hcd_a1,cell_area_um2,8317.02
cactus_hcd_a1,core_area_um2,62925.8
cactus_hcd_a1,die_area_um2,65143.6
cactus_hcd_a1,excepted_endpoints,232
cactus_hcd_a1,exceptions,14
cactus_hcd_a1,hold_slack_ns,0.008012
cactus_hcd_a1,max_delays_ns,1
cactus_hcd_a1,period_ns,1
cactus_hcd_a1,power_mw,52.3676
cactus_hcd_a1,setup_slack_ns,0.072383
cactus_hcd_a1,synth_cells,45264
cactus_hcd_a1,timed_endpoints,50929
cactus_hcd_a1,wire_length_um,699259
cactus_hcd_compact,bench_decode_cycles,459
cactus_hcd_compact,bench_descriptors_per_kcycle,500
cactus_hcd_compact,bench_false_key_reports,2
cactus_hcd_compact,bench_passthrough_latency_cycles,3
cactus_hcd_compact,bench_rise_only_falling_reports,0
cactus_hcd_compact,bench_rise_only_reports,21
cactus_hcd_compact,cell_area_um2,8300.22
cactus_hcd_compact,core_area_um2,50070.1
cactus_hcd_compact,die_area_um2,52050.6
cactus_hcd_compact,excepted_endpoints,232
cactus_hcd_compact,exceptions,14
cactus_hcd_compact,hold_slack_ns,0.009617
cactus_hcd_compact,max_delays_ns,1
cactus_hcd_compact,period_ns,1
cactus_hcd_compact,power_mw,52.0947
cactus_hcd_compact,setup_slack_ns,0.040359
cactus_hcd_compact,synth_cells,45264
cactus_hcd_compact,timed_endpoints,50887
cactus_hcd_compact,wire_length_um,684849
cactus_hcd_eco1,bench_decode_cycles,459
cactus_hcd_eco1,bench_descriptors_per_kcycle,500
cactus_hcd_eco1,bench_false_key_reports,2
cactus_hcd_eco1,bench_passthrough_latency_cycles,3
cactus_hcd_eco1,cell_area_um2,8202.12
cactus_hcd_eco1,core_area_um2,62925.8
cactus_hcd_eco1,die_area_um2,65143.6
cactus_hcd_eco1,excepted_endpoints,232
cactus_hcd_eco1,exceptions,14
cactus_hcd_eco1,hold_slack_ns,0.009033
cactus_hcd_eco1,max_delays_ns,1
cactus_hcd_eco1,period_ns,1
cactus_hcd_eco1,power_mw,69.6656
cactus_hcd_eco1,setup_slack_ns,0.086746
cactus_hcd_eco1,synth_cells,45527
cactus_hcd_eco1,timed_endpoints,50669
cactus_hcd_eco1,wire_length_um,703145
cactus_hcd_lp,bench_decode_cycles,459
cactus_hcd_lp,bench_descriptors_per_kcycle,500
cactus_hcd_lp,bench_false_key_reports,2
cactus_hcd_lp,bench_passthrough_latency_cycles,3
cactus_hcd_lp,cell_area_um2,8167.82
cactus_hcd_lp,core_area_um2,62925.8
cactus_hcd_lp,die_area_um2,65143.6
cactus_hcd_lp,excepted_endpoints,232
cactus_hcd_lp,exceptions,14
cactus_hcd_lp,hold_slack_ns,0.010162
cactus_hcd_lp,max_delays_ns,1
cactus_hcd_lp,period_ns,1
cactus_hcd_lp,power_mw,51.9739
cactus_hcd_lp,setup_slack_ns,0.075314
cactus_hcd_lp,synth_cells,44965
cactus_hcd_lp,timed_endpoints,50720
cactus_hcd_lp,wire_length_um,691085
