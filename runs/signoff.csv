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
