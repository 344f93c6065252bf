# det_tile.toml  Sign-off configuration of the hardened tile
include = "signoff/det_tile.limits.toml"
design = "designs/det_tile.json"

[files]
synth = "build/det_tile/synth/det_tile.v"
def = "build/det_tile/final/det_tile.def"
gds = "build/det_tile/final/det_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/det_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/det_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"
