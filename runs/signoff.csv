name,figure,value
bin_tile,bench_cycles_per_kbin,2000
bin_tile,bench_first_record_cycles,10
bin_tile,bench_full_bin_cycles,16
bin_tile,bench_raw_bin_cycles,16
bin_tile,bench_steady_cycles_per_kbin,2000
bin_tile,bench_virus_end_ns,499.5
bin_tile,bench_virus_raw_rows_per_bin,6.2
bin_tile,bench_virus_start_ns,203.1
bin_tile,cell_area_um2,6883.51
bin_tile,core_area_um2,10366.7
bin_tile,die_area_um2,10817.9
bin_tile,excepted_endpoints,0
bin_tile,exceptions,2
bin_tile,hold_slack_ns,0.011078
bin_tile,period_ns,0.9434
bin_tile,power_mw,6.59129
bin_tile,setup_slack_ns,0.025012
bin_tile,synth_cells,28192
bin_tile,timed_endpoints,67350
bin_tile,wire_length_um,239308
bin_top,bench_cycles_per_kbin,2000
bin_top,bench_drain_beats_per_kcycle,421.2
bin_top,bench_drain_bursts_per_kcycle,421.2
bin_top,bench_drain_cycles_per_kbeat,2374.4
bin_top,bench_first_record_cycles,10
bin_top,bench_full_bin_cycles,16
bin_top,bench_raw_bin_cycles,16
bin_top,bench_steady_cycles_per_kbin,2000
bin_top,bench_virus_end_ns,499.5
bin_top,bench_virus_raw_rows_per_bin,6.2
bin_top,bench_virus_start_ns,203.1
bin_top,cell_area_um2,8955.15
bin_top,core_area_um2,145274
bin_top,die_area_um2,148747
bin_top,excepted_endpoints,2002
bin_top,exceptions,18
bin_top,hold_slack_ns,0.016906
bin_top,max_delays_ns,0.8333
bin_top,period_ns,0.9434
bin_top,power_mw,127.775
bin_top,setup_slack_ns,0.025144
bin_top,sustained_cycles_per_kbin,2000
bin_top,synth_cells,30148
bin_top,timed_endpoints,69229
bin_top,wire_length_um,942215
