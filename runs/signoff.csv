name,figure,value
tae_head,bench_idle_end_ns,287654
tae_head,bench_idle_start_ns,284456
tae_head,bench_peak_end_ns,178098
tae_head,bench_peak_start_ns,169367
tae_head,bench_row_cycles,132113
tae_head,cell_area_um2,5405.48
tae_head,core_area_um2,9903.57
tae_head,die_area_um2,17385.5
tae_head,excepted_endpoints,0
tae_head,exceptions,3
tae_head,hold_slack_ns,0.011979
tae_head,period_ns,1.0666
tae_head,power_mw,53.4863
tae_head,setup_slack_ns,0.025543
tae_head,synth_cells,31373
tae_head,timed_endpoints,39293
tae_head,wire_length_um,236639
tae_top,bench_idle_end_ns,287654
tae_top,bench_idle_start_ns,284456
tae_top,bench_peak_end_ns,178098
tae_top,bench_peak_start_ns,169367
tae_top,bench_row_cycles,132113
tae_top,cell_area_um2,3694.54
tae_top,core_area_um2,94901.1
tae_top,die_area_um2,96253.2
tae_top,excepted_endpoints,118
tae_top,exceptions,14
tae_top,hold_slack_ns,0.008943
tae_top,max_delays_ns,11.0666
tae_top,period_ns,1.0666
tae_top,power_mw,293.409
tae_top,setup_slack_ns,0.016248
tae_top,synth_cells,14924
tae_top,timed_endpoints,36216
tae_top,wire_length_um,484258
tae_top_eco1,bench_idle_end_ns,287654
tae_top_eco1,bench_idle_start_ns,284456
tae_top_eco1,bench_peak_end_ns,178098
tae_top_eco1,bench_peak_start_ns,169367
tae_top_eco1,bench_row_cycles,132113
tae_top_eco1,cell_area_um2,3699.21
tae_top_eco1,core_area_um2,94901.1
tae_top_eco1,die_area_um2,96253.2
tae_top_eco1,excepted_endpoints,122
tae_top_eco1,exceptions,14
tae_top_eco1,hold_slack_ns,0.008943
tae_top_eco1,max_delays_ns,11.0666
tae_top_eco1,period_ns,1.0666
tae_top_eco1,power_mw,293.41
tae_top_eco1,setup_slack_ns,0.016249
tae_top_eco1,synth_cells,14945
tae_top_eco1,timed_endpoints,36236
tae_top_eco1,wire_length_um,484680
