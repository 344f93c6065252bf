# Otemanu-DET top, derivative on two 128-word register files at 800 MHz: the specification's limits for the whole block
kind = "block"
kit = "asap7"
cells = 38000                  # the top's own logic, planned at 19,000 cells; ceiling at twice the estimate

[limits]
ir_drop_pct = 1.5              # the top's share of the 2% static drop per rail; each tile holds 0.5%

[routing]
top_layer = "M7"               # top signals on M1 to M7; M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 1.0 }  # each traceback SRAM counts 1.0 mW, and must be a macro of the layout
mode = "func"                  # the power figure is the functional mode's, on the workload run of the locked testbench
workload = "test=workload"     # and its locked stimulus, tests/cases/workload.stim
corner = "TT"                  # at the kit's typical corner, as released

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

[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 0.560]        # equalizer output register is adjacent
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.625]       # soft-output stage input
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_decided_bits_per_cycle"   # sustained workload: 2 main-track bits per cycle
min = 2.0

[[goal]]
figure = "bench_max_latency_cycles"       # sample to decision, over every run
max = 300

[[goal]]
figure = "die_area_um2"        # block outline at 53% outside the tiles with two register files: the spine
max = 39800                    # alone gets shorter, at most 66 rows (245.43 x 162.00 um), 10 fewer than released

[[goal]]
figure = "die_width_um"        # the width of the released block, set by the tile rows and the SRAM column
min = 245.429
max = 245.431

[[goal]]
figure = "macro_area_um2"      # sixteen tiles of 26.352 x 71.784 um and two 8.36 x 33.6 um register files
min = 30800                    # (30,828.2 um2); four 64-word files give 31,202.7 um2
max = 30900

[[goal]]
figure = "workload_ns"         # the whole workload run, 3,777 cycles at 1.25 ns, with no window
min = 4690
max = 4760

[[goal]]
figure = "power_mw"            # the low-power block's 54.19 mW less two SRAMs of 1.0 mW, with 0.8 mW to spare
max = 53.0
