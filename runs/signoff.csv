name,figure,value
csr_slice,bench_cycles,29409
csr_slice,bench_full_load_end_ns,15558.5
csr_slice,bench_full_load_start_ns,15047.5
csr_slice,bench_idle_end_ns,4159.75
csr_slice,bench_idle_start_ns,1159.87
csr_slice,bench_pass1_edges_per_kcycle,8000
csr_slice,bench_pass2_edges_per_kcycle,8000
csr_slice,bench_two_slice_end_ns,5248.5
csr_slice,bench_two_slice_start_ns,4737.5
csr_slice,cell_area_um2,4177.24
csr_slice,core_area_um2,16826
csr_slice,die_area_um2,17988.7
csr_slice,excepted_endpoints,3792
csr_slice,exceptions,12
csr_slice,hold_slack_ns,0.001107
csr_slice,max_delays_ns,1
csr_slice,period_ns,1
csr_slice,power_mw,51.4183
csr_slice,setup_slack_ns,0.005365
csr_slice,synth_cells,24198
csr_slice,timed_endpoints,25760
csr_slice,wire_length_um,235767
csr_top,bench_cycles,29409
csr_top,bench_full_load_end_ns,15558.5
csr_top,bench_full_load_start_ns,15047.5
csr_top,bench_idle_end_ns,4159.75
csr_top,bench_idle_start_ns,1159.87
csr_top,bench_pass1_edges_per_kcycle,8000
csr_top,bench_pass2_edges_per_kcycle,8000
csr_top,bench_two_slice_end_ns,5248.5
csr_top,bench_two_slice_start_ns,4737.5
csr_top,cell_area_um2,9527.84
csr_top,core_area_um2,210569
csr_top,die_area_um2,214912
csr_top,excepted_endpoints,4740
csr_top,exceptions,18
csr_top,hold_slack_ns,0.00612
csr_top,max_delays_ns,6
csr_top,period_ns,1
csr_top,power_mw,437.807
csr_top,setup_slack_ns,0.013947
csr_top,synth_cells,40108
csr_top,timed_endpoints,60624
csr_top,wire_length_um,961812
