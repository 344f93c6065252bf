name,figure,value
det_tile,bench_cycles,3777
det_tile,bench_decided_bits_per_cycle,2
det_tile,bench_latency_cycles,278
det_tile,cell_area_um2,1012.97
det_tile,core_area_um2,1715.31
det_tile,die_area_um2,1891.65
det_tile,excepted_endpoints,0
det_tile,exceptions,1
det_tile,hold_slack_ns,0.008579
det_tile,period_ns,1.25
det_tile,power_mw,2.93764
det_tile,setup_slack_ns,0.030508
det_tile,synth_cells,5953
det_tile,timed_endpoints,5650
det_tile,wire_length_um,28464.6
otemanu_det,bench_cycles,3777
otemanu_det,bench_decided_bits_per_cycle,2
otemanu_det,bench_latency_cycles,278
otemanu_det,cell_area_um2,2515.5
otemanu_det,core_area_um2,40289.8
otemanu_det,die_area_um2,40422.3
otemanu_det,excepted_endpoints,0
otemanu_det,exceptions,1
otemanu_det,hold_slack_ns,0.007072
otemanu_det,period_ns,1.25
otemanu_det,power_mw,59.5899
otemanu_det,setup_slack_ns,0.037471
otemanu_det,synth_cells,14753
otemanu_det,timed_endpoints,13194
otemanu_det,wire_length_um,159243
