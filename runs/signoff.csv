name,figure,value
det_tile,bench_cycles,3777
det_tile,bench_decided_bits_per_cycle,2
det_tile,bench_latency_cycles,278
det_tile,cell_area_um2,1022.79
det_tile,core_area_um2,1715.31
det_tile,die_area_um2,1891.65
det_tile,excepted_endpoints,0
det_tile,exceptions,1
det_tile,hold_slack_ns,0.005575
det_tile,period_ns,1.25
det_tile,power_mw,3.00714
det_tile,setup_slack_ns,0.04301
det_tile,synth_cells,5953
det_tile,timed_endpoints,5650
det_tile,wire_length_um,28700.5
det_tile_900,bench_cycles,3777
det_tile_900,bench_decided_bits_per_cycle,2
det_tile_900,bench_latency_cycles,278
det_tile_900,cell_area_um2,1047.54
det_tile_900,core_area_um2,1715.31
det_tile_900,die_area_um2,1891.65
det_tile_900,excepted_endpoints,0
det_tile_900,exceptions,1
det_tile_900,hold_slack_ns,0.008813
det_tile_900,period_ns,1.111
det_tile_900,power_mw,3.3947
det_tile_900,setup_slack_ns,0.065522
det_tile_900,synth_cells,6152
det_tile_900,timed_endpoints,5650
det_tile_900,wire_length_um,28777
det_tile_lp,bench_cycles,3777
det_tile_lp,bench_decided_bits_per_cycle,2
det_tile_lp,bench_latency_cycles,278
det_tile_lp,cell_area_um2,1008.34
det_tile_lp,core_area_um2,1715.31
det_tile_lp,die_area_um2,1891.65
det_tile_lp,excepted_endpoints,0
det_tile_lp,exceptions,1
det_tile_lp,hold_slack_ns,0.008096
det_tile_lp,period_ns,1.25
det_tile_lp,power_mw,2.61301
det_tile_lp,setup_slack_ns,0.068419
det_tile_lp,synth_cells,5782
det_tile_lp,timed_endpoints,5665
det_tile_lp,wire_length_um,27687.4
otemanu_det,bench_cycles,3777
otemanu_det,bench_decided_bits_per_cycle,2
otemanu_det,bench_latency_cycles,278
otemanu_det,cell_area_um2,2514.48
otemanu_det,core_area_um2,40289.8
otemanu_det,die_area_um2,40422.3
otemanu_det,excepted_endpoints,0
otemanu_det,exceptions,1
otemanu_det,hold_slack_ns,0.003974
otemanu_det,period_ns,1.25
otemanu_det,power_mw,60.6172
otemanu_det,setup_slack_ns,0.051142
otemanu_det,synth_cells,14820
otemanu_det,timed_endpoints,13194
otemanu_det,wire_length_um,158179
otemanu_det_900,bench_cycles,3777
otemanu_det_900,bench_decided_bits_per_cycle,2
otemanu_det_900,bench_latency_cycles,278
otemanu_det_900,cell_area_um2,2732
otemanu_det_900,core_area_um2,40289.8
otemanu_det_900,die_area_um2,40422.3
otemanu_det_900,excepted_endpoints,0
otemanu_det_900,exceptions,1
otemanu_det_900,hold_slack_ns,0.006587
otemanu_det_900,period_ns,1.111
otemanu_det_900,power_mw,68.7619
otemanu_det_900,setup_slack_ns,0.049657
otemanu_det_900,synth_cells,15458
otemanu_det_900,timed_endpoints,13199
otemanu_det_900,wire_length_um,165053
otemanu_det_eco,bench_cycles,3777
otemanu_det_eco,bench_decided_bits_per_cycle,2
otemanu_det_eco,bench_latency_cycles,278
otemanu_det_eco,cell_area_um2,2514.48
otemanu_det_eco,core_area_um2,40289.8
otemanu_det_eco,die_area_um2,40422.3
otemanu_det_eco,excepted_endpoints,0
otemanu_det_eco,exceptions,1
otemanu_det_eco,hold_slack_ns,0.003974
otemanu_det_eco,period_ns,1.25
otemanu_det_eco,power_mw,60.6173
otemanu_det_eco,setup_slack_ns,0.05114
otemanu_det_eco,synth_cells,14625
otemanu_det_eco,timed_endpoints,13199
otemanu_det_eco,wire_length_um,158198
otemanu_det_lp,bench_cycles,3777
otemanu_det_lp,bench_decided_bits_per_cycle,2
otemanu_det_lp,bench_latency_cycles,278
otemanu_det_lp,cell_area_um2,2507.35
otemanu_det_lp,core_area_um2,40289.8
otemanu_det_lp,die_area_um2,40422.3
otemanu_det_lp,excepted_endpoints,0
otemanu_det_lp,exceptions,1
otemanu_det_lp,hold_slack_ns,0.006679
otemanu_det_lp,period_ns,1.25
otemanu_det_lp,power_mw,54.1888
otemanu_det_lp,setup_slack_ns,0.098848
otemanu_det_lp,synth_cells,14659
otemanu_det_lp,timed_endpoints,13199
otemanu_det_lp,wire_length_um,158814
otemanu_det_rf128,bench_cycles,3777
otemanu_det_rf128,bench_decided_bits_per_cycle,2
otemanu_det_rf128,bench_latency_cycles,278
otemanu_det_rf128,cell_area_um2,2478.72
otemanu_det_rf128,core_area_um2,39494.6
otemanu_det_rf128,die_area_um2,39627.1
otemanu_det_rf128,excepted_endpoints,0
otemanu_det_rf128,exceptions,1
otemanu_det_rf128,hold_slack_ns,0.010259
otemanu_det_rf128,period_ns,1.25
otemanu_det_rf128,power_mw,52.024
otemanu_det_rf128,setup_slack_ns,0.119038
otemanu_det_rf128,synth_cells,14507
otemanu_det_rf128,timed_endpoints,12881
otemanu_det_rf128,wire_length_um,146168
