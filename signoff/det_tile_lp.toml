# det_tile_lp.toml  Sign-off configuration of the tile, low-power build at 800 MHz
include = "signoff/det_tile_lp.limits.toml"
design = "designs/det_tile_lp.json"

[files]
synth = "build/det_tile_lp/1_synth.v"
def = "build/det_tile_lp/final/det_tile.def"
gds = "build/det_tile_lp/final/det_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/det_tile_lp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/det_tile_lp.shift.sdc"]

# Every tile port is registered on both sides of the boundary, so 60% of
# the period is left outside (Otemanu-DET Block Specification, budgets)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Spare cells (Otemanu-DET Block Specification, section 14) have every input
# tied low and every output open. The structure check finds no constant
# output, unread input or undriven net among them, and an [[allow]] name
# that matches no finding fails, so none is listed for them.

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"
