name,figure,value
bime,bench_cached_page_cycles_bank0_s32,1294
bime,bench_cached_page_cycles_dirty_s64,2413
bime,bench_cached_page_cycles_s128,4416
bime,bench_cached_page_cycles_s32,1300
bime,bench_cached_page_cycles_s64,2337
bime,bench_page_cycles,128
bime,bench_reg_ack_cycles_max,5
bime,bench_request_cycles_max,16
bime,bench_request_cycles_mean,16
bime,bench_snoop_round_trips_bank0_s32,2
bime,bench_snoop_round_trips_dirty_s64,4
bime,bench_snoop_round_trips_s128,8
bime,bench_snoop_round_trips_s32,2
bime,bench_snoop_round_trips_s64,4
bime,bench_snoops_outstanding_max_bank0_s32,16
bime,bench_snoops_outstanding_max_dirty_s64,16
bime,bench_snoops_outstanding_max_s128,16
bime,bench_snoops_outstanding_max_s32,16
bime,bench_snoops_outstanding_max_s64,16
bime,bench_uncached_page_cycles,247
bime,cell_area_um2,13246.5
bime,core_area_um2,50117.9
bime,die_area_um2,52124.1
bime,excepted_endpoints,12232
bime,exceptions,35
bime,hold_slack_ns,0.010721
bime,max_delays_ns,17
bime,period_ns,1
bime,power_mw,165.71
bime,setup_slack_ns,0.051369
bime,synth_cells,69070
bime,timed_endpoints,126750
bime,wire_length_um,730817
