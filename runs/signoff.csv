name,figure,value
chalk_csu,bench_auto_drop_added_cycles_per_particle,16
chalk_csu,bench_auto_drop_drop_write_edge,28
chalk_csu,bench_auto_drop_run_cycles_per_particle,3
chalk_csu,bench_auto_drop_take_edge,28
chalk_csu,bench_cycles_per_particle,15.845
chalk_csu,bench_exact16_cycles_per_particle,16
chalk_csu,bench_lanes,4
chalk_csu,bench_stream_from_ns,38.4
chalk_csu,bench_stream_to_ns,11383.4
chalk_csu,cell_area_um2,16013.8
chalk_csu,core_area_um2,50958.3
chalk_csu,die_area_um2,53144.1
chalk_csu,excepted_endpoints,0
chalk_csu,exceptions,1
chalk_csu,hold_slack_ns,0.003044
chalk_csu,particle_rate_ratio,0.990313
chalk_csu,period_ns,1
chalk_csu,power_mw,66.5933
chalk_csu,setup_slack_ns,0.002257
chalk_csu,synth_cells,92871
chalk_csu,timed_endpoints,90413
chalk_csu,wire_length_um,1.08832e+06
