name,figure,value
bin_tile,bench_cycles_per_kbin,2000
bin_tile,bench_first_record_cycles,10
bin_tile,bench_full_bin_cycles,16
bin_tile,bench_raw_bin_cycles,16
bin_tile,bench_virus_end_ns,499.5
bin_tile,bench_virus_raw_rows_per_bin,6.2
bin_tile,bench_virus_start_ns,203.1
bin_tile,cell_area_um2,7051.03
bin_tile,core_area_um2,10366.7
bin_tile,die_area_um2,10817.9
bin_tile,excepted_endpoints,0
bin_tile,exceptions,2
bin_tile,hold_slack_ns,0.007196
bin_tile,period_ns,0.9434
bin_tile,power_mw,8.62843
bin_tile,setup_slack_ns,0.041073
bin_tile,synth_cells,28060
bin_tile,timed_endpoints,67494
bin_tile,wire_length_um,247611
