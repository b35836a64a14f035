name,figure,value
ardara_mc,bench_bipred16_hit_cycles,178
ardara_mc,bench_cycles,19498
ardara_mc,bench_idle_from_ns,5978.5
ardara_mc,bench_idle_to_ns,32057.8
ardara_mc,bench_idle_window_cycles,8802
ardara_mc,bench_macroblocks,40
ardara_mc,bench_steady_from_ns,23605.3
ardara_mc,bench_steady_to_ns,167115
ardara_mc,bench_sustained_mb_cycles,434.3
ardara_mc,bench_workload_chroma_bursts_per_mb,22.82
ardara_mc,bench_workload_luma_bursts_per_mb,42.33
ardara_mc,cell_area_um2,1.72929e+06
ardara_mc,core_area_um2,5.57536e+06
ardara_mc,die_area_um2,5.86774e+06
ardara_mc,excepted_endpoints,1535
ardara_mc,exceptions,15
ardara_mc,hold_slack_ns,0.001917
ardara_mc,max_delays_ns,7
ardara_mc,period_ns,8.695
ardara_mc,power_mw,56.0308
ardara_mc,setup_slack_ns,0.125822
ardara_mc,synth_cells,56361
ardara_mc,timed_endpoints,65159
ardara_mc,wire_length_um,6.48552e+06
