name,figure,value
tag_tile,bench_cycles_per_jet,25
tag_tile,bench_latency_cycles,120
tag_tile,bench_latency_spread_cycles,0
tag_tile,bench_stream_end_ns,37639
tag_tile,bench_stream_start_ns,29445
tag_tile,cell_area_um2,3453.72
tag_tile,core_area_um2,6031.69
tag_tile,die_area_um2,6429.2
tag_tile,excepted_endpoints,0
tag_tile,exceptions,2
tag_tile,hold_slack_ns,0.003834
tag_tile,period_ns,1
tag_tile,power_mw,9.48771
tag_tile,setup_slack_ns,0.016417
tag_tile,synth_cells,25989
tag_tile,timed_endpoints,5995
tag_tile,wire_length_um,135351
tag_top,bench_cycles_per_jet,25
tag_top,bench_latency_cycles,120
tag_top,bench_latency_spread_cycles,0
tag_top,bench_stream_end_ns,37639
tag_top,bench_stream_start_ns,29445
tag_top,cell_area_um2,9569.15
tag_top,core_area_um2,203308
tag_top,die_area_um2,205753
tag_top,excepted_endpoints,7408
tag_top,exceptions,30
tag_top,hold_slack_ns,0.0051
tag_top,max_delays_ns,6
tag_top,multicycles,19
tag_top,period_ns,1
tag_top,power_mw,198.762
tag_top,setup_slack_ns,0.009846
tag_top,synth_cells,45626
tag_top,timed_endpoints,52617
tag_top,wire_length_um,878683
