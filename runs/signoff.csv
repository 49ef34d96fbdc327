name,figure,value
tae_head,bench_idle_end_ns,253124
tae_head,bench_idle_start_ns,250310
tae_head,bench_peak_end_ns,156724
tae_head,bench_peak_start_ns,149040
tae_head,bench_row_cycles,132113
tae_head,cell_area_um2,5560.74
tae_head,core_area_um2,10136.5
tae_head,die_area_um2,17621.3
tae_head,excepted_endpoints,0
tae_head,exceptions,3
tae_head,hold_slack_ns,0.009134
tae_head,period_ns,0.9375
tae_head,power_mw,61.1914
tae_head,setup_slack_ns,0.018493
tae_head,synth_cells,32809
tae_head,timed_endpoints,39293
tae_head,wire_length_um,241193
tae_top,bench_idle_end_ns,253124
tae_top,bench_idle_start_ns,250310
tae_top,bench_peak_end_ns,156724
tae_top,bench_peak_start_ns,149040
tae_top,bench_row_cycles,132113
tae_top,cell_area_um2,3947.07
tae_top,core_area_um2,95836.1
tae_top,die_area_um2,97193.8
tae_top,excepted_endpoints,168
tae_top,exceptions,16
tae_top,hold_slack_ns,0.012269
tae_top,max_delays_ns,12.8125
tae_top,period_ns,0.9375
tae_top,power_mw,335.587
tae_top,setup_slack_ns,0.014717
tae_top,synth_cells,14924
tae_top,timed_endpoints,36409
tae_top,wire_length_um,490583
tae_top_eco2,bench_idle_end_ns,253124
tae_top_eco2,bench_idle_start_ns,250310
tae_top_eco2,bench_peak_end_ns,156724
tae_top_eco2,bench_peak_start_ns,149040
tae_top_eco2,bench_row_cycles,132113
tae_top_eco2,cell_area_um2,3794.4
tae_top_eco2,core_area_um2,95836.1
tae_top_eco2,die_area_um2,97193.8
tae_top_eco2,excepted_endpoints,168
tae_top_eco2,exceptions,16
tae_top_eco2,hold_slack_ns,0.011017
tae_top_eco2,max_delays_ns,12.8125
tae_top_eco2,period_ns,0.9375
tae_top_eco2,power_mw,335.559
tae_top_eco2,setup_slack_ns,0.015347
tae_top_eco2,synth_cells,14828
tae_top_eco2,timed_endpoints,36249
tae_top_eco2,wire_length_um,476752
