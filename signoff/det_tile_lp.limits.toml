# Otemanu-DET tile, low-power build at 800 MHz: the specification's limits for the hardened tile
kind = "block"
kit = "asap7"
cells = 46000                  # planned 23,000 cells per tile; ceiling at twice the estimate

[limits]
ir_drop_pct = 0.5              # the tile's share of the 2% static drop per rail; the top holds 1.5%

[routing]
top_layer = "M5"               # tiles route on M1 to M5 only
top_supply_layer = "M5"

[power]
mode = "func"                  # the power figure is the functional mode's, on the workload run of the locked testbench
workload = "test=workload"     # and its locked stimulus, tests/cases/workload.stim

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25               # 800 MHz functional
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.008, 0.040]

[[goal]]
figure = "die_area_um2"        # tile outline at 60% utilization (26.352 x 71.784 um at RTL freeze)
max = 1900

[[goal]]
figure = "die_width_um"        # drop-in for the 800 MHz tile: at most 26.352 x 71.784 um
max = 26.353

[[goal]]
figure = "die_height_um"
max = 71.785

[[goal]]
figure = "workload_ns"         # the whole workload run, 3,777 cycles at 1.25 ns, with no window
min = 4690
max = 4760

[[goal]]
figure = "power_mw"            # 10% below the 800 MHz tile's 3.007 mW on the same workload at 1.25 ns
max = 2.70
