# Otemanu-DET tile, 900 MHz grade: the specification's limits for the hardened tile
kind = "block"
kit = "asap7"
cells = 46000                  # planned 23,000 cells per tile; ceiling at twice the estimate

[limits]
ir_drop_pct = 0.25             # the tile's share of the 2% static drop per rail at 900 MHz; the top holds 1.75%

[routing]
top_layer = "M5"               # tiles route on M1 to M5 only
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111              # 900 MHz functional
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
figure = "die_width_um"        # the tile must fit the 800 MHz block's rows and spine: at most 26.352 x 71.784 um
max = 26.353

[[goal]]
figure = "die_height_um"
max = 71.785
