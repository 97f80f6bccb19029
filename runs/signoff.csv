name,figure,value
chalk_csu,bench_cycles_per_particle,15.845
chalk_csu,bench_exact16_cycles_per_particle,16
chalk_csu,bench_lanes,4
chalk_csu,bench_stream_from_ns,38.4
chalk_csu,bench_stream_to_ns,11383.4
chalk_csu,cell_area_um2,15810.6
chalk_csu,core_area_um2,50958.3
chalk_csu,die_area_um2,53144.1
chalk_csu,excepted_endpoints,0
chalk_csu,exceptions,2
chalk_csu,hold_slack_ns,0.001231
chalk_csu,particle_rate_ratio,0.990313
chalk_csu,period_ns,1
chalk_csu,power_mw,85.6092
chalk_csu,setup_slack_ns,0.008863
chalk_csu,synth_cells,93059
chalk_csu,timed_endpoints,73464
chalk_csu,wire_length_um,1.06655e+06
