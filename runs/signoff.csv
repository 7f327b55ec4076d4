name,figure,value
merge_tile,bench_b_elements_per_cycle,2.912
merge_tile,bench_cycles,11776
merge_tile,bench_workload_end_ns,25447.5
merge_tile,bench_workload_start_ns,13672.5
merge_tile,cell_area_um2,7825.9
merge_tile,core_area_um2,13855.3
merge_tile,die_area_um2,14373.6
merge_tile,excepted_endpoints,0
merge_tile,exceptions,4
merge_tile,hold_slack_ns,0.009725
merge_tile,period_ns,1
merge_tile,power_mw,11.0645
merge_tile,setup_slack_ns,0.027312
merge_tile,synth_cells,49669
merge_tile,timed_endpoints,36604
merge_tile,wire_length_um,242756
