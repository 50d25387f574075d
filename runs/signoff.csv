name,figure,value
willow_lane-acquisition,bench_accumulate_cycles,8196
willow_lane-acquisition,bench_accumulate_latency,4
willow_lane-acquisition,bench_bist_cycles,908
willow_lane-acquisition,bench_search_cycles,16392
willow_lane-acquisition,bench_search_latency,8
willow_lane-acquisition,bench_shift_end_ns,7819
willow_lane-acquisition,bench_shift_fill_cycles,2000
willow_lane-acquisition,bench_shift_start_ns,707
willow_lane-acquisition,cell_area_um2,3868.95
willow_lane-acquisition,core_area_um2,9787.96
willow_lane-acquisition,die_area_um2,10245.9
willow_lane-acquisition,excepted_endpoints,7014
willow_lane-acquisition,exceptions,11
willow_lane-acquisition,hold_slack_ns,0.004359
willow_lane-acquisition,max_delays_ns,4.445
willow_lane-acquisition,multicycles,15
willow_lane-acquisition,period_ns,0.889
willow_lane-acquisition,power_mw,58.4068
willow_lane-acquisition,setup_slack_ns,0.032736
willow_lane-acquisition,synth_cells,26120
willow_lane-acquisition,timed_endpoints,26649
willow_lane-acquisition,wire_length_um,171070
willow_top-acquisition,bench_acquisition_cycles,24600
willow_top-acquisition,bench_acquisition_overhead_cycles,24
willow_top-acquisition,bench_restart_cycles,103
willow_top-acquisition,bench_shift_end_ns,9728
willow_top-acquisition,bench_shift_start_ns,2616
willow_top-acquisition,cell_area_um2,2800.85
willow_top-acquisition,core_area_um2,109507
willow_top-acquisition,die_area_um2,110365
willow_top-acquisition,excepted_endpoints,5342
willow_top-acquisition,exceptions,18
willow_top-acquisition,hold_slack_ns,0.003143
willow_top-acquisition,max_delays_ns,9.779
willow_top-acquisition,period_ns,0.889
willow_top-acquisition,power_mw,482.167
willow_top-acquisition,setup_slack_ns,0
willow_top-acquisition,synth_cells,10610
willow_top-acquisition,timed_endpoints,30320
willow_top-acquisition,wire_length_um,287050
