name,figure,value
dcv,bench_idle_from_ns,971
dcv,bench_idle_to_ns,10896
dcv,bench_mask_from_ns,7774
dcv,bench_mask_to_ns,10074
dcv,bench_sustained_cycles,28199
dcv,bench_workload_from_ns,2772
dcv,bench_workload_to_ns,30942
dcv,cell_area_um2,4768.39
dcv,core_area_um2,148764
dcv,die_area_um2,152128
dcv,excepted_endpoints,1804
dcv,exceptions,18
dcv,hold_slack_ns,0.004861
dcv,max_delays_ns,1
dcv,period_ns,1
dcv,power_mw,254.909
dcv,setup_slack_ns,0.009243
dcv,synth_cells,17859
dcv,timed_endpoints,37962
dcv,wire_length_um,820176
dcv_tile,bench_idle_from_ns,971
dcv_tile,bench_idle_to_ns,10896
dcv_tile,bench_mask_from_ns,7774
dcv_tile,bench_mask_to_ns,10074
dcv_tile,bench_sustained_cycles,28199
dcv_tile,bench_workload_from_ns,2772
dcv_tile,bench_workload_to_ns,30942
dcv_tile,cell_area_um2,3615.87
dcv_tile,core_area_um2,5734.9
dcv_tile,die_area_um2,6075.84
dcv_tile,excepted_endpoints,0
dcv_tile,exceptions,2
dcv_tile,hold_slack_ns,0.018161
dcv_tile,period_ns,1
dcv_tile,power_mw,10.8604
dcv_tile,setup_slack_ns,0.06142
dcv_tile,synth_cells,25765
dcv_tile,timed_endpoints,8166
dcv_tile,wire_length_um,93747.1
