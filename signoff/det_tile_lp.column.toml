# det_tile_lp.column.toml  Power of the low-power tile on the activity of any tile instance
include = "signoff/det_tile_lp.limits.toml"
design = "build/power_columns/det_tile_lp_$instance.json"

[vars]
# Tile instance of the block's testbench whose activity is read (-D instance=NAME)
instance = "u_tile_0"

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
