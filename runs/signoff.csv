name,figure,value
arawana_pir,bench_cycles,92680
arawana_pir,bench_frag_peak,2
arawana_pir,bench_idle_end_ns,772258
arawana_pir,bench_idle_start_ns,722254
arawana_pir,bench_load_end_ns,687518
arawana_pir,bench_load_start_ns,143941
arawana_pir,bench_render_cycles,64520
arawana_pir,bench_render_triangles_per_kcycle,499
arawana_pir,bench_sweep_cycles,16393
arawana_pir,bench_sweep_posts_per_kcycle,999
arawana_pir,bench_workload_frag_peak,1
arawana_pir,cell_area_um2,1.45068e+06
arawana_pir,core_area_um2,4.30039e+06
arawana_pir,die_area_um2,4.35052e+06
arawana_pir,excepted_endpoints,0
arawana_pir,exceptions,1
arawana_pir,hold_slack_ns,0.05539
arawana_pir,period_ns,8.333
arawana_pir,power_mw,46.7698
arawana_pir,setup_slack_ns,0.401839
arawana_pir,synth_cells,78666
arawana_pir,timed_endpoints,53419
arawana_pir,wire_length_um,4.78065e+06
