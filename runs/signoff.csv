name,figure,value
opa_slice,bench_update_cycles,384
opa_slice,bench_update_latency_cycles,406
opa_slice,bench_workload_end_ns,68988
opa_slice,bench_workload_start_ns,60271
opa_slice,cell_area_um2,3411.72
opa_slice,core_area_um2,12256.3
opa_slice,die_area_um2,12561.7
opa_slice,excepted_endpoints,0
opa_slice,exceptions,4
opa_slice,hold_slack_ns,0.004019
opa_slice,period_ns,0.943
opa_slice,power_mw,23.9859
opa_slice,setup_slack_ns,0.022969
opa_slice,synth_cells,20932
opa_slice,timed_endpoints,15510
opa_slice,wire_length_um,184050
