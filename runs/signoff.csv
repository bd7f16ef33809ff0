name,figure,value
tuamotu_ct,bench_clocks_per_descriptor,2
tuamotu_ct,bench_f1_window_cases,21
tuamotu_ct,bench_miss_latency_max,5
tuamotu_ct,bench_sweep_clocks_per_descriptor,3
tuamotu_ct,cell_area_um2,5515.66
tuamotu_ct,core_area_um2,27824.5
tuamotu_ct,die_area_um2,29321.4
tuamotu_ct,excepted_endpoints,0
tuamotu_ct,exceptions,2
tuamotu_ct,hold_slack_ns,0.006445
tuamotu_ct,period_ns,0.943
tuamotu_ct,power_mw,102.161
tuamotu_ct,setup_slack_ns,0.015703
tuamotu_ct,synth_cells,39841
tuamotu_ct,timed_endpoints,21658
tuamotu_ct,wire_length_um,407988
tuamotu_ct_final,bench_clocks_per_descriptor,2
tuamotu_ct_final,bench_f1_window_cases,21
tuamotu_ct_final,bench_miss_latency_max,5
tuamotu_ct_final,bench_sweep_clocks_per_descriptor,3
tuamotu_ct_final,cell_area_um2,6892.33
tuamotu_ct_final,core_area_um2,27824.5
tuamotu_ct_final,die_area_um2,29321.4
tuamotu_ct_final,excepted_endpoints,0
tuamotu_ct_final,exceptions,2
tuamotu_ct_final,hold_slack_ns,0.005849
tuamotu_ct_final,period_ns,0.943
tuamotu_ct_final,power_mw,104.089
tuamotu_ct_final,setup_slack_ns,0.000518
tuamotu_ct_final,synth_cells,49126
tuamotu_ct_final,timed_endpoints,24742
tuamotu_ct_final,wire_length_um,475033
