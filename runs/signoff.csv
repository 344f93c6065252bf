name,figure,value
det_tile,bench_cycles,3776
det_tile,bench_decided_bits_per_cycle,2
det_tile,bench_latency_cycles,277
det_tile,cell_area_um2,1012.97
det_tile,core_area_um2,1715.31
det_tile,die_area_um2,1891.65
det_tile,excepted_endpoints,0
det_tile,exceptions,2
det_tile,hold_slack_ns,0.008579
det_tile,period_ns,1.25
det_tile,power_mw,2.93833
det_tile,setup_slack_ns,0.030508
det_tile,synth_cells,5953
det_tile,timed_endpoints,4550
det_tile,wire_length_um,28464.6
otemanu_det,bench_cycles,3776
otemanu_det,bench_decided_bits_per_cycle,2
otemanu_det,bench_latency_cycles,277
otemanu_det,cell_area_um2,2551.62
otemanu_det,core_area_um2,20614.4
otemanu_det,die_area_um2,43037.2
otemanu_det,excepted_endpoints,0
otemanu_det,exceptions,2
otemanu_det,hold_slack_ns,0.00874
otemanu_det,period_ns,1.25
otemanu_det,power_mw,77.7141
otemanu_det,setup_slack_ns,0.026737
otemanu_det,synth_cells,14825
otemanu_det,timed_endpoints,10968
otemanu_det,wire_length_um,175875
