name,figure,value
antlia_sce,bench_fifo_full_cycles,0
antlia_sce,bench_pass_cycles,2068
antlia_sce,bench_pass_spikes,938
antlia_sce,bench_window_cycles,3082
antlia_sce,bench_workload_end_ns,110166
antlia_sce,bench_workload_start_ns,30250
antlia_sce,cell_area_um2,549901
antlia_sce,core_area_um2,3.71232e+06
antlia_sce,die_area_um2,3.74544e+06
antlia_sce,excepted_endpoints,2480
antlia_sce,exceptions,16
antlia_sce,hold_slack_ns,0.040487
antlia_sce,max_delays_ns,49.708
antlia_sce,period_ns,9.708
antlia_sce,power_mw,49.313
antlia_sce,setup_slack_ns,0.831625
antlia_sce,synth_cells,29610
antlia_sce,timed_endpoints,18670
antlia_sce,wire_length_um,2.40757e+06
antlia_sce_115,bench_fifo_full_cycles,0
antlia_sce_115,bench_pass_cycles,2068
antlia_sce_115,bench_pass_spikes,938
antlia_sce_115,bench_window_cycles,3082
antlia_sce_115,bench_workload_end_ns,98708
antlia_sce_115,bench_workload_start_ns,27123
antlia_sce_115,cell_area_um2,539372
antlia_sce_115,core_area_um2,3.71232e+06
antlia_sce_115,die_area_um2,3.74544e+06
antlia_sce_115,excepted_endpoints,2506
antlia_sce_115,exceptions,16
antlia_sce_115,hold_slack_ns,0.04232
antlia_sce_115,max_delays_ns,58.404
antlia_sce_115,period_ns,8.696
antlia_sce_115,power_mw,53.8332
antlia_sce_115,setup_slack_ns,0.504048
antlia_sce_115,synth_cells,29556
antlia_sce_115,timed_endpoints,18677
antlia_sce_115,wire_length_um,2.46213e+06
antlia_sce_bist,bench_fifo_full_cycles,0
antlia_sce_bist,bench_pass_cycles,2068
antlia_sce_bist,bench_pass_spikes,938
antlia_sce_bist,bench_window_cycles,3082
antlia_sce_bist,bench_workload_end_ns,110176
antlia_sce_bist,bench_workload_start_ns,30260
antlia_sce_bist,cell_area_um2,636236
antlia_sce_bist,core_area_um2,3.71232e+06
antlia_sce_bist,die_area_um2,3.74544e+06
antlia_sce_bist,excepted_endpoints,3530
antlia_sce_bist,exceptions,16
antlia_sce_bist,hold_slack_ns,0.054342
antlia_sce_bist,max_delays_ns,49.708
antlia_sce_bist,period_ns,9.708
antlia_sce_bist,power_mw,49.5198
antlia_sce_bist,setup_slack_ns,0.065064
antlia_sce_bist,synth_cells,32666
antlia_sce_bist,timed_endpoints,23645
antlia_sce_bist,wire_length_um,3.41307e+06
antlia_sce_compact,bench_fifo_full_cycles,0
antlia_sce_compact,bench_pass_cycles,2068
antlia_sce_compact,bench_pass_spikes,938
antlia_sce_compact,bench_window_cycles,3082
antlia_sce_compact,bench_workload_end_ns,110176
antlia_sce_compact,bench_workload_start_ns,30260
antlia_sce_compact,cell_area_um2,549821
antlia_sce_compact,core_area_um2,2.70824e+06
antlia_sce_compact,die_area_um2,2.73741e+06
antlia_sce_compact,excepted_endpoints,2508
antlia_sce_compact,exceptions,16
antlia_sce_compact,hold_slack_ns,0.051635
antlia_sce_compact,max_delays_ns,49.708
antlia_sce_compact,period_ns,9.708
antlia_sce_compact,power_mw,49.1958
antlia_sce_compact,setup_slack_ns,0.655006
antlia_sce_compact,synth_cells,29556
antlia_sce_compact,timed_endpoints,18676
antlia_sce_compact,wire_length_um,2.14489e+06
antlia_sce_eco,bench_fifo_full_cycles,0
antlia_sce_eco,bench_pass_cycles,2068
antlia_sce_eco,bench_pass_spikes,938
antlia_sce_eco,bench_window_cycles,3082
antlia_sce_eco,bench_workload_end_ns,110176
antlia_sce_eco,bench_workload_start_ns,30260
antlia_sce_eco,cell_area_um2,551300
antlia_sce_eco,core_area_um2,3.71232e+06
antlia_sce_eco,die_area_um2,3.74544e+06
antlia_sce_eco,excepted_endpoints,2480
antlia_sce_eco,exceptions,16
antlia_sce_eco,hold_slack_ns,0.064194
antlia_sce_eco,max_delays_ns,49.708
antlia_sce_eco,period_ns,9.708
antlia_sce_eco,power_mw,49.5417
antlia_sce_eco,setup_slack_ns,0.427812
antlia_sce_eco,synth_cells,29619
antlia_sce_eco,timed_endpoints,18670
antlia_sce_eco,wire_length_um,2.41265e+06
antlia_sce_reset,bench_fifo_full_cycles,0
antlia_sce_reset,bench_pass_cycles,2068
antlia_sce_reset,bench_pass_spikes,938
antlia_sce_reset,bench_window_cycles,3082
antlia_sce_reset,bench_workload_end_ns,110176
antlia_sce_reset,bench_workload_start_ns,30260
antlia_sce_reset,cell_area_um2,551422
antlia_sce_reset,core_area_um2,3.71232e+06
antlia_sce_reset,die_area_um2,3.74544e+06
antlia_sce_reset,excepted_endpoints,2508
antlia_sce_reset,exceptions,16
antlia_sce_reset,hold_slack_ns,0.062377
antlia_sce_reset,max_delays_ns,49.708
antlia_sce_reset,period_ns,9.708
antlia_sce_reset,power_mw,49.4819
antlia_sce_reset,setup_slack_ns,0.425984
antlia_sce_reset,synth_cells,29556
antlia_sce_reset,timed_endpoints,18678
antlia_sce_reset,wire_length_um,2.41582e+06
