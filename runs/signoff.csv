name,figure,value
dcv,bench_idle_from_ns,971
dcv,bench_idle_to_ns,10896
dcv,bench_mask_from_ns,7774
dcv,bench_mask_to_ns,10074
dcv,bench_sustained_cycles,28199
dcv,bench_workload_from_ns,2772
dcv,bench_workload_to_ns,30942
dcv,cell_area_um2,4488.22
dcv,core_area_um2,157884
dcv,die_area_um2,161348
dcv,excepted_endpoints,1824
dcv,exceptions,19
dcv,hold_slack_ns,0.002379
dcv,max_delays_ns,1
dcv,period_ns,1
dcv,power_mw,235.713
dcv,setup_slack_ns,0.024191
dcv,synth_cells,17856
dcv,timed_endpoints,37940
dcv,wire_length_um,753381
dcv_tile,bench_idle_from_ns,971
dcv_tile,bench_idle_to_ns,10896
dcv_tile,bench_mask_from_ns,7774
dcv_tile,bench_mask_to_ns,10074
dcv_tile,bench_sustained_cycles,28199
dcv_tile,bench_workload_from_ns,2772
dcv_tile,bench_workload_to_ns,30942
dcv_tile,cell_area_um2,3463.06
dcv_tile,core_area_um2,6159.53
dcv_tile,die_area_um2,6512.71
dcv_tile,excepted_endpoints,0
dcv_tile,exceptions,2
dcv_tile,hold_slack_ns,0.009437
dcv_tile,period_ns,1
dcv_tile,power_mw,9.90278
dcv_tile,setup_slack_ns,0.010009
dcv_tile,synth_cells,25765
dcv_tile,timed_endpoints,8166
dcv_tile,wire_length_um,86226.6
