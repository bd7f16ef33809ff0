name,figure,value
tuamotu_ct,bench_clocks_per_descriptor,2
tuamotu_ct,bench_f1_window_cases,21
tuamotu_ct,bench_miss_latency_max,5
tuamotu_ct,bench_sweep_clocks_per_descriptor,3
tuamotu_ct,cell_area_um2,5690.63
tuamotu_ct,core_area_um2,27824.5
tuamotu_ct,die_area_um2,29321.4
tuamotu_ct,excepted_endpoints,0
tuamotu_ct,exceptions,2
tuamotu_ct,hold_slack_ns,0.001524
tuamotu_ct,period_ns,0.943
tuamotu_ct,power_mw,102.283
tuamotu_ct,setup_slack_ns,0.001786
tuamotu_ct,synth_cells,39841
tuamotu_ct,timed_endpoints,21658
tuamotu_ct,wire_length_um,418366
tuamotu_ct_final,bench_clocks_per_descriptor,2
tuamotu_ct_final,bench_f1_window_cases,21
tuamotu_ct_final,bench_miss_latency_max,5
tuamotu_ct_final,bench_sweep_clocks_per_descriptor,3
tuamotu_ct_final,cell_area_um2,7323.29
tuamotu_ct_final,core_area_um2,27824.5
tuamotu_ct_final,die_area_um2,29321.4
tuamotu_ct_final,excepted_endpoints,0
tuamotu_ct_final,exceptions,2
tuamotu_ct_final,hold_slack_ns,0.004531
tuamotu_ct_final,period_ns,0.943
tuamotu_ct_final,power_mw,104.324
tuamotu_ct_final,setup_slack_ns,0.003517
tuamotu_ct_final,synth_cells,49126
tuamotu_ct_final,timed_endpoints,24742
tuamotu_ct_final,wire_length_um,506881
