name,figure,value
ardara_mc,bench_bipred16_hit_cycles,178
ardara_mc,bench_cycles,19396
ardara_mc,bench_idle_from_ns,5978.5
ardara_mc,bench_idle_to_ns,32057.8
ardara_mc,bench_macroblocks,40
ardara_mc,bench_steady_from_ns,23570.5
ardara_mc,bench_steady_to_ns,166228
ardara_mc,bench_sustained_mb_cycles,431.7
ardara_mc,bench_workload_chroma_bursts_per_mb,22.82
ardara_mc,bench_workload_luma_bursts_per_mb,42.33
ardara_mc,cell_area_um2,1.77437e+06
ardara_mc,core_area_um2,5.13204e+06
ardara_mc,die_area_um2,5.41272e+06
ardara_mc,excepted_endpoints,19232
ardara_mc,exceptions,20
ardara_mc,hold_slack_ns,-0.043071
ardara_mc,max_delays_ns,7
ardara_mc,period_ns,8.695
ardara_mc,power_mw,72.4581
ardara_mc,setup_slack_ns,-2.88346
ardara_mc,synth_cells,55839
ardara_mc,timed_endpoints,70383
ardara_mc,wire_length_um,5.95798e+06
