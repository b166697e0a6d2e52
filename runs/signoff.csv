name,figure,value
antlia_sce,bench_fifo_full_cycles,0
antlia_sce,bench_pass_cycles,2068
antlia_sce,bench_pass_spikes,938
antlia_sce,bench_window_cycles,3082
antlia_sce,bench_workload_end_ns,110166
antlia_sce,bench_workload_start_ns,30250
antlia_sce,cell_area_um2,542230
antlia_sce,core_area_um2,3.71232e+06
antlia_sce,die_area_um2,3.74544e+06
antlia_sce,excepted_endpoints,2480
antlia_sce,exceptions,16
antlia_sce,hold_slack_ns,0.028795
antlia_sce,max_delays_ns,49.708
antlia_sce,period_ns,9.708
antlia_sce,power_mw,49.3031
antlia_sce,setup_slack_ns,0.848448
antlia_sce,synth_cells,29610
antlia_sce,timed_endpoints,18670
antlia_sce,wire_length_um,2.39365e+06
