# det_tile.column.toml  Power of the 800 MHz tile on the activity of any tile instance
include = "signoff/det_tile.limits.toml"
design = "build/power_columns/det_tile_$instance.json"

[vars]
# Tile instance of the block's testbench whose activity is read (-D instance=NAME)
instance = "u_tile_0"

[files]
synth = "build/det_tile/1_synth.v"
def = "build/det_tile/final/det_tile.def"
gds = "build/det_tile/final/det_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/det_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/det_tile.shift.sdc"]
