# otemanu_det.toml  Sign-off configuration of the top with its tiles
include = "signoff/otemanu_det.limits.toml"
design = "designs/otemanu_det.json"
patience = 4

[vars]
tile_views = "build/det_tile/final"   # the tile's routed views; -D points the early run at placement views

[files]
synth = "build/otemanu_det/synth/otemanu_det.v"
def = "build/otemanu_det/final/otemanu_det.def"
gds = "build/otemanu_det/final/otemanu_det.gds"

[[mode]]
name = "func"
sdc = ["constraints/otemanu_det.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/otemanu_det.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

[[macro]]
name = "det_tile"
lef = "$tile_views/det_tile.lef"
gds = "$tile_views/det_tile.gds"
lib = { slow = "$tile_views/det_tile_ss.lib", typical = "$tile_views/det_tile_tt.lib", fast = "$tile_views/det_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"
