name,figure,value
merge_tile,bench_b_elements_per_cycle,2.819
merge_tile,bench_cycles,12166
merge_tile,bench_workload_end_ns,26277.5
merge_tile,bench_workload_start_ns,14112.5
merge_tile,cell_area_um2,7787.54
merge_tile,core_area_um2,13855.3
merge_tile,die_area_um2,14373.6
merge_tile,excepted_endpoints,0
merge_tile,exceptions,4
merge_tile,hold_slack_ns,0.009472
merge_tile,period_ns,1
merge_tile,power_mw,11.122
merge_tile,setup_slack_ns,0.021934
merge_tile,synth_cells,49632
merge_tile,timed_endpoints,36760
merge_tile,wire_length_um,242100
