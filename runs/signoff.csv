name,figure,value
merge_tile,bench_b_elements_per_cycle,2.819
merge_tile,bench_cycles,12166
merge_tile,bench_workload_end_ns,26277.5
merge_tile,bench_workload_start_ns,14112.5
merge_tile,cell_area_um2,7811.47
merge_tile,core_area_um2,13873.2
merge_tile,die_area_um2,14391.5
merge_tile,excepted_endpoints,0
merge_tile,exceptions,4
merge_tile,hold_slack_ns,0.010773
merge_tile,period_ns,1
merge_tile,power_mw,11.1036
merge_tile,setup_slack_ns,0.030646
merge_tile,synth_cells,49676
merge_tile,timed_endpoints,36760
merge_tile,wire_length_um,240982
spgemm_slice,bench_b_elements_per_cycle,2.819
spgemm_slice,bench_cycles,12166
spgemm_slice,bench_workload_end_ns,26277.5
spgemm_slice,bench_workload_start_ns,14112.5
spgemm_slice,cell_area_um2,23278.7
spgemm_slice,core_area_um2,153237
spgemm_slice,die_area_um2,432669
spgemm_slice,excepted_endpoints,766
spgemm_slice,exceptions,11
spgemm_slice,hold_slack_ns,-0.00287
spgemm_slice,max_delays_ns,11
spgemm_slice,period_ns,1
spgemm_slice,power_mw,268.98
spgemm_slice,setup_slack_ns,-0.10315
spgemm_slice,synth_cells,112665
spgemm_slice,timed_endpoints,114630
spgemm_slice,wire_length_um,2.95148e+06
