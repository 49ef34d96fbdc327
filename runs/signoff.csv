name,figure,value
tae_head,bench_idle_end_ns,287652
tae_head,bench_idle_start_ns,284454
tae_head,bench_peak_end_ns,178096
tae_head,bench_peak_start_ns,169365
tae_head,bench_row_cycles,132113
tae_head,cell_area_um2,5783.08
tae_head,core_area_um2,9745.18
tae_head,die_area_um2,17225.1
tae_head,excepted_endpoints,0
tae_head,exceptions,3
tae_head,hold_slack_ns,0.005201
tae_head,period_ns,1.0666
tae_head,power_mw,56.7429
tae_head,setup_slack_ns,0.021282
tae_head,synth_cells,33355
tae_head,timed_endpoints,39261
tae_head,wire_length_um,240263
