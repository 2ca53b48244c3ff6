name,figure,value
srsc,bench_latency_max_cycles,1084
srsc,bench_latency_min_cycles,1084
srsc,bench_matrix_cycles,1024
srsc,bench_stall_cycles,0
srsc,cell_area_um2,21913.6
srsc,core_area_um2,66822
srsc,die_area_um2,69214.3
srsc,excepted_endpoints,8
srsc,exceptions,6
srsc,hold_slack_ns,0.002258
srsc,latency_spread_cycles,0
srsc,matrices_per_slot,518.896
srsc,max_delays_ns,6.882
srsc,period_ns,0.941
srsc,power_mw,96.9337
srsc,setup_slack_ns,0.005062
srsc,synth_cells,166929
srsc,timed_endpoints,63498
srsc,wire_length_um,798356
