name,figure,value
fsr_slice,bench_cycles,15033
fsr_slice,bench_desc_per_kcycle,2000
fsr_slice,bench_reset_to_ready_cycles,255
fsr_slice,bench_slice_admit_per_kcycle,500
fsr_slice,bench_slice_same_flow_per_kcycle,1000
fsr_slice,bench_slice_spread_per_kcycle,511.7
fsr_slice,bench_workload_from_ns,1899
fsr_slice,bench_workload_to_ns,6499
fsr_slice,cell_area_um2,8611.01
fsr_slice,core_area_um2,29303.5
fsr_slice,die_area_um2,30591.6
fsr_slice,excepted_endpoints,2210
fsr_slice,exceptions,6
fsr_slice,hold_slack_ns,0.010841
fsr_slice,max_delays_ns,27
fsr_slice,period_ns,1
fsr_slice,power_mw,49.8071
fsr_slice,setup_slack_ns,0.042912
fsr_slice,synth_cells,41265
fsr_slice,timed_endpoints,77917
fsr_slice,wire_length_um,435307
fsr_top,bench_cycles,15033
fsr_top,bench_desc_per_kcycle,2000
fsr_top,bench_reset_to_ready_cycles,255
fsr_top,bench_slice_admit_per_kcycle,500
fsr_top,bench_slice_same_flow_per_kcycle,1000
fsr_top,bench_slice_spread_per_kcycle,511.7
fsr_top,bench_workload_from_ns,1899
fsr_top,bench_workload_to_ns,6499
fsr_top,cell_area_um2,7156.59
fsr_top,core_area_um2,283522
fsr_top,die_area_um2,284162
fsr_top,excepted_endpoints,678
fsr_top,exceptions,8
fsr_top,hold_slack_ns,0.006381
fsr_top,max_delays_ns,27
fsr_top,period_ns,1
fsr_top,power_mw,418.138
fsr_top,setup_slack_ns,0.043525
fsr_top,synth_cells,27397
fsr_top,timed_endpoints,77838
fsr_top,wire_length_um,1.04769e+06
