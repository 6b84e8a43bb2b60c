name,figure,value
attic_ec,bench_gsamples_per_s,12.8
attic_ec,bench_latency_cycles,4
attic_ec,bench_steady_end_ns,15770
attic_ec,bench_steady_start_ns,13270
attic_ec,cell_area_um2,2777.53
attic_ec,core_area_um2,146146
attic_ec,die_area_um2,146974
attic_ec,excepted_endpoints,492
attic_ec,exceptions,5
attic_ec,hold_slack_ns,0.020356
attic_ec,max_delays_ns,1.25
attic_ec,period_ns,1.25
attic_ec,power_mw,143.845
attic_ec,setup_slack_ns,0.033714
attic_ec,synth_cells,10383
attic_ec,timed_endpoints,14162
attic_ec,wire_length_um,420752
ec_tile,bench_gsamples_per_s,0.8
ec_tile,bench_steady_end_ns,6330
ec_tile,bench_steady_start_ns,3830
ec_tile,cell_area_um2,3471.05
ec_tile,core_area_um2,5715.36
ec_tile,die_area_um2,6046.62
ec_tile,excepted_endpoints,0
ec_tile,exceptions,1
ec_tile,hold_slack_ns,0.013751
ec_tile,period_ns,1.25
ec_tile,power_mw,8.65043
ec_tile,setup_slack_ns,0.132456
ec_tile,synth_cells,25384
ec_tile,timed_endpoints,6626
ec_tile,wire_length_um,98848.8
