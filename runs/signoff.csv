name,figure,value
mme_bank,bench_cycles,14876
mme_bank,bench_peak_ops_per_kcycle,2000
mme_bank,bench_read_latency_cycles,7
mme_bank,cell_area_um2,1748.61
mme_bank,core_area_um2,13167.7
mme_bank,die_area_um2,13246.6
mme_bank,excepted_endpoints,0
mme_bank,exceptions,4
mme_bank,hold_slack_ns,0.01031
mme_bank,period_ns,1.111
mme_bank,power_mw,54.0223
mme_bank,setup_slack_ns,0.017464
mme_bank,synth_cells,13375
mme_bank,timed_endpoints,5868
mme_bank,wire_length_um,179877
mme_seq,bench_cycles,14876
mme_seq,bench_peak_ops_per_kcycle,2000
mme_seq,bench_read_latency_cycles,7
mme_seq,cell_area_um2,4290.85
mme_seq,core_area_um2,10393.8
mme_seq,die_area_um2,10424.8
mme_seq,excepted_endpoints,0
mme_seq,exceptions,4
mme_seq,hold_slack_ns,0.013053
mme_seq,period_ns,1.111
mme_seq,power_mw,24.2887
mme_seq,setup_slack_ns,0.007483
mme_seq,synth_cells,29820
mme_seq,timed_endpoints,20236
mme_seq,wire_length_um,239013
mme_seq_eco,bench_cycles,14876
mme_seq_eco,bench_peak_ops_per_kcycle,2000
mme_seq_eco,bench_read_latency_cycles,7
mme_seq_eco,cell_area_um2,4320.58
mme_seq_eco,core_area_um2,10393.8
mme_seq_eco,die_area_um2,10424.8
mme_seq_eco,excepted_endpoints,0
mme_seq_eco,exceptions,4
mme_seq_eco,hold_slack_ns,0.01162
mme_seq_eco,period_ns,1.111
mme_seq_eco,power_mw,24.3105
mme_seq_eco,setup_slack_ns,0.00573
mme_seq_eco,synth_cells,29784
mme_seq_eco,timed_endpoints,20236
mme_seq_eco,wire_length_um,241825
mme_top,bench_cycles,14876
mme_top,bench_peak_ops_per_kcycle,2000
mme_top,bench_read_latency_cycles,7
mme_top,cell_area_um2,298.482
mme_top,core_area_um2,70627.9
mme_top,die_area_um2,70627.9
mme_top,excepted_endpoints,28
mme_top,exceptions,9
mme_top,hold_slack_ns,0.015386
mme_top,max_delays_ns,1.111
mme_top,period_ns,1.111
mme_top,power_mw,240.985
mme_top,setup_slack_ns,0
mme_top,synth_cells,1634
mme_top,timed_endpoints,3648
mme_top,wire_length_um,108011
mme_top_eco,bench_cycles,14876
mme_top_eco,bench_peak_ops_per_kcycle,2000
mme_top_eco,bench_read_latency_cycles,7
mme_top_eco,cell_area_um2,298.482
mme_top_eco,core_area_um2,70627.9
mme_top_eco,die_area_um2,70627.9
mme_top_eco,excepted_endpoints,28
mme_top_eco,exceptions,9
mme_top_eco,hold_slack_ns,0.015386
mme_top_eco,max_delays_ns,1.111
mme_top_eco,period_ns,1.111
mme_top_eco,power_mw,241.007
mme_top_eco,setup_slack_ns,0
mme_top_eco,synth_cells,1634
mme_top_eco,timed_endpoints,3648
mme_top_eco,wire_length_um,108011
