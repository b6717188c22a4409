name,figure,value
agg_slice,bench_cycles_per_packet,2
agg_slice,bench_latency_cycles,5
agg_slice,cell_area_um2,6229.1
agg_slice,core_area_um2,35621.8
agg_slice,die_area_um2,37294.2
agg_slice,excepted_endpoints,102
agg_slice,exceptions,16
agg_slice,hold_slack_ns,0.003089
agg_slice,max_delays_ns,0.943
agg_slice,period_ns,0.943
agg_slice,power_mw,41.6881
agg_slice,setup_slack_ns,0.021522
agg_slice,synth_cells,33035
agg_slice,timed_endpoints,35010
agg_slice,wire_length_um,425459
agg_slice-1.1,bench_cycles_per_packet,2
agg_slice-1.1,bench_latency_cycles,5
agg_slice-1.1,cell_area_um2,6244.83
agg_slice-1.1,core_area_um2,35621.8
agg_slice-1.1,die_area_um2,37294.2
agg_slice-1.1,eco_cells_over_bound,-455
agg_slice-1.1,excepted_endpoints,102
agg_slice-1.1,exceptions,16
agg_slice-1.1,hold_slack_ns,0.004161
agg_slice-1.1,max_delays_ns,0.943
agg_slice-1.1,period_ns,0.943
agg_slice-1.1,power_mw,41.4137
agg_slice-1.1,setup_slack_ns,0.021522
agg_slice-1.1,synth_cells,33396
agg_slice-1.1,timed_endpoints,35074
agg_slice-1.1,wire_length_um,426871
agg_slice-1.2,bench_cycles_per_packet,2
agg_slice-1.2,bench_latency_cycles,5
agg_slice-1.2,cell_area_um2,6328.23
agg_slice-1.2,core_area_um2,35621.8
agg_slice-1.2,die_area_um2,37294.2
agg_slice-1.2,excepted_endpoints,102
agg_slice-1.2,exceptions,16
agg_slice-1.2,hold_slack_ns,0.003532
agg_slice-1.2,max_delays_ns,0.943
agg_slice-1.2,period_ns,0.943
agg_slice-1.2,power_mw,41.4144
agg_slice-1.2,setup_slack_ns,0.021527
agg_slice-1.2,synth_cells,33396
agg_slice-1.2,timed_endpoints,35074
agg_slice-1.2,wire_length_um,427361
agg_slice-1.3,bench_cycles_per_packet,2
agg_slice-1.3,bench_latency_cycles,5
agg_slice-1.3,cell_area_um2,6328.23
agg_slice-1.3,core_area_um2,35621.8
agg_slice-1.3,die_area_um2,37294.2
agg_slice-1.3,excepted_endpoints,102
agg_slice-1.3,exceptions,16
agg_slice-1.3,hold_slack_ns,0.003676
agg_slice-1.3,max_delays_ns,0.943
agg_slice-1.3,period_ns,0.943
agg_slice-1.3,power_mw,41.4159
agg_slice-1.3,setup_slack_ns,0.021527
agg_slice-1.3,synth_cells,32720
agg_slice-1.3,timed_endpoints,35078
agg_slice-1.3,wire_length_um,427464
agg_slice-1.4,bench_cycles_per_packet,2
agg_slice-1.4,bench_latency_cycles,5
agg_slice-1.4,cell_area_um2,6460.25
agg_slice-1.4,core_area_um2,35621.8
agg_slice-1.4,die_area_um2,37294.2
agg_slice-1.4,excepted_endpoints,102
agg_slice-1.4,exceptions,15
agg_slice-1.4,hold_slack_ns,0.009404
agg_slice-1.4,max_delays_ns,0.943
agg_slice-1.4,period_ns,0.943
agg_slice-1.4,power_mw,41.4724
agg_slice-1.4,setup_slack_ns,0.013105
agg_slice-1.4,synth_cells,33057
agg_slice-1.4,timed_endpoints,43020
agg_slice-1.4,wire_length_um,425716
agg_slice_fast,bench_cycles_per_packet,2
agg_slice_fast,bench_latency_cycles,5
agg_slice_fast,cell_area_um2,6756.97
agg_slice_fast,core_area_um2,35621.8
agg_slice_fast,die_area_um2,37294.2
agg_slice_fast,excepted_endpoints,102
agg_slice_fast,exceptions,16
agg_slice_fast,hold_slack_ns,0.007296
agg_slice_fast,max_delays_ns,0.87
agg_slice_fast,period_ns,0.87
agg_slice_fast,power_mw,44.8513
agg_slice_fast,setup_slack_ns,0.012574
agg_slice_fast,synth_cells,35355
agg_slice_fast,timed_endpoints,35598
agg_slice_fast,wire_length_um,429394
agg_slice_fast-2.1,bench_cycles_per_packet,2
agg_slice_fast-2.1,bench_latency_cycles,5
agg_slice_fast-2.1,cell_area_um2,6838.87
agg_slice_fast-2.1,core_area_um2,35621.8
agg_slice_fast-2.1,die_area_um2,37294.2
agg_slice_fast-2.1,excepted_endpoints,102
agg_slice_fast-2.1,exceptions,15
agg_slice_fast-2.1,hold_slack_ns,0.005378
agg_slice_fast-2.1,max_delays_ns,0.87
agg_slice_fast-2.1,period_ns,0.87
agg_slice_fast-2.1,power_mw,44.9413
agg_slice_fast-2.1,setup_slack_ns,0.014483
agg_slice_fast-2.1,synth_cells,35685
agg_slice_fast-2.1,timed_endpoints,43670
agg_slice_fast-2.1,wire_length_um,435011
