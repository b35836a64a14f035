name,figure,value
ardara_mc,bench_bipred16_hit_cycles,178
ardara_mc,bench_cycles,17765
ardara_mc,bench_idle_from_ns,5978.5
ardara_mc,bench_idle_to_ns,32057.8
ardara_mc,bench_idle_window_cycles,8918
ardara_mc,bench_macroblocks,40
ardara_mc,bench_steady_from_ns,23483.5
ardara_mc,bench_steady_to_ns,152045
ardara_mc,bench_sustained_mb_cycles,389.1
ardara_mc,bench_workload_chroma_bursts_per_mb,22.82
ardara_mc,bench_workload_luma_bursts_per_mb,42.33
ardara_mc,cell_area_um2,1.78657e+06
ardara_mc,core_area_um2,5.61666e+06
ardara_mc,die_area_um2,5.91011e+06
ardara_mc,excepted_endpoints,1664
ardara_mc,exceptions,15
ardara_mc,hold_slack_ns,0.061042
ardara_mc,max_delays_ns,7
ardara_mc,period_ns,8.695
ardara_mc,power_mw,65.286
ardara_mc,setup_slack_ns,0.092743
ardara_mc,synth_cells,59455
ardara_mc,timed_endpoints,68975
ardara_mc,wire_length_um,6.76687e+06
