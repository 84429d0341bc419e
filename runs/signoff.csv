name,figure,value
opa_slice,bench_update_cycles,384
opa_slice,bench_update_latency_cycles,406
opa_slice,bench_workload_end_ns,68988
opa_slice,bench_workload_start_ns,60271
opa_slice,cell_area_um2,3479.14
opa_slice,core_area_um2,12256.3
opa_slice,die_area_um2,12561.7
opa_slice,excepted_endpoints,0
opa_slice,exceptions,4
opa_slice,hold_slack_ns,0.004338
opa_slice,period_ns,0.943
opa_slice,power_mw,24.1683
opa_slice,setup_slack_ns,0.017106
opa_slice,synth_cells,20932
opa_slice,timed_endpoints,15510
opa_slice,wire_length_um,185826
opa_top,bench_update_cycles,384
opa_top,bench_update_latency_cycles,406
opa_top,bench_workload_end_ns,68988
opa_top,bench_workload_start_ns,60271
opa_top,cell_area_um2,1296.82
opa_top,core_area_um2,137011
opa_top,die_area_um2,137285
opa_top,excepted_endpoints,344
opa_top,exceptions,16
opa_top,hold_slack_ns,0.007147
opa_top,max_delays_ns,0.943
opa_top,period_ns,0.943
opa_top,power_mw,195.358
opa_top,setup_slack_ns,0.059188
opa_top,synth_cells,3087
opa_top,timed_endpoints,9290
opa_top,update_overhead_cycles,22
opa_top,wire_length_um,303141
opa_top_rev2,bench_update_cycles,384
opa_top_rev2,bench_update_latency_cycles,406
opa_top_rev2,bench_workload_end_ns,68988
opa_top_rev2,bench_workload_start_ns,60271
opa_top_rev2,cell_area_um2,1303.47
opa_top_rev2,core_area_um2,128774
opa_top_rev2,die_area_um2,129048
opa_top_rev2,excepted_endpoints,344
opa_top_rev2,exceptions,16
opa_top_rev2,hold_slack_ns,0.012181
opa_top_rev2,max_delays_ns,0.943
opa_top_rev2,period_ns,0.943
opa_top_rev2,power_mw,195.375
opa_top_rev2,setup_slack_ns,0.08125
opa_top_rev2,synth_cells,3087
opa_top_rev2,timed_endpoints,9290
opa_top_rev2,update_overhead_cycles,22
opa_top_rev2,wire_length_um,293503
