# otemanu_det.toml  Sign-off configuration of the top with its tiles
include = "signoff/otemanu_det.limits.toml"
design = "designs/otemanu_det.json"
patience = 4

[vars]
tile_views = "build/det_tile/final"   # the tile's routed views; -D points the early run at placement views

[files]
synth = "build/otemanu_det/1_synth.v"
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

# The SoC feeds the block from a flip-chip bump field over the die, and the
# block's supply pins are its M9 straps. Each rail's bumps stand 43.2 um
# apart in x and y, two strap pitches of the rail, so that every bump lands
# on a strap of its own rail, and the VSS bumps sit between the VDD bumps.
# The field is centred on the die, so that the SRAM bay at the east end has
# bumps of both rails over it. A bump's 16 um pad feeds its strap at the
# pad's middle and 8 um to either side. Nothing is fed at the straps' ends,
# since the SoC's grid beside the block is not counted on.
[power]
sources.VDD = [
    ["M9", 37.8, 7.525], ["M9", 37.8, 15.525], ["M9", 37.8, 23.525], ["M9", 37.8, 50.725],
    ["M9", 37.8, 58.725], ["M9", 37.8, 66.725], ["M9", 37.8, 93.925], ["M9", 37.8, 101.925],
    ["M9", 37.8, 109.925], ["M9", 37.8, 137.125], ["M9", 37.8, 145.125], ["M9", 37.8, 153.125],
    ["M9", 81.0, 7.525], ["M9", 81.0, 15.525], ["M9", 81.0, 23.525], ["M9", 81.0, 50.725],
    ["M9", 81.0, 58.725], ["M9", 81.0, 66.725], ["M9", 81.0, 93.925], ["M9", 81.0, 101.925],
    ["M9", 81.0, 109.925], ["M9", 81.0, 137.125], ["M9", 81.0, 145.125], ["M9", 81.0, 153.125],
    ["M9", 124.2, 7.525], ["M9", 124.2, 15.525], ["M9", 124.2, 23.525], ["M9", 124.2, 50.725],
    ["M9", 124.2, 58.725], ["M9", 124.2, 66.725], ["M9", 124.2, 93.925], ["M9", 124.2, 101.925],
    ["M9", 124.2, 109.925], ["M9", 124.2, 137.125], ["M9", 124.2, 145.125], ["M9", 124.2, 153.125],
    ["M9", 167.4, 7.525], ["M9", 167.4, 15.525], ["M9", 167.4, 23.525], ["M9", 167.4, 50.725],
    ["M9", 167.4, 58.725], ["M9", 167.4, 66.725], ["M9", 167.4, 93.925], ["M9", 167.4, 101.925],
    ["M9", 167.4, 109.925], ["M9", 167.4, 137.125], ["M9", 167.4, 145.125], ["M9", 167.4, 153.125],
    ["M9", 210.6, 7.525], ["M9", 210.6, 15.525], ["M9", 210.6, 23.525], ["M9", 210.6, 50.725],
    ["M9", 210.6, 58.725], ["M9", 210.6, 66.725], ["M9", 210.6, 93.925], ["M9", 210.6, 101.925],
    ["M9", 210.6, 109.925], ["M9", 210.6, 137.125], ["M9", 210.6, 145.125], ["M9", 210.6, 153.125],
    ["M9", 253.8, 7.525], ["M9", 253.8, 15.525], ["M9", 253.8, 23.525], ["M9", 253.8, 50.725],
    ["M9", 253.8, 58.725], ["M9", 253.8, 66.725], ["M9", 253.8, 93.925], ["M9", 253.8, 101.925],
    ["M9", 253.8, 109.925], ["M9", 253.8, 137.125], ["M9", 253.8, 145.125], ["M9", 253.8, 153.125],
]
sources.VSS = [
    ["M9", 27.0, 29.125], ["M9", 27.0, 37.125], ["M9", 27.0, 45.125], ["M9", 27.0, 72.325],
    ["M9", 27.0, 80.325], ["M9", 27.0, 88.325], ["M9", 27.0, 115.525], ["M9", 27.0, 123.525],
    ["M9", 27.0, 131.525], ["M9", 70.2, 29.125], ["M9", 70.2, 37.125], ["M9", 70.2, 45.125],
    ["M9", 70.2, 72.325], ["M9", 70.2, 80.325], ["M9", 70.2, 88.325], ["M9", 70.2, 115.525],
    ["M9", 70.2, 123.525], ["M9", 70.2, 131.525], ["M9", 113.4, 29.125], ["M9", 113.4, 37.125],
    ["M9", 113.4, 45.125], ["M9", 113.4, 72.325], ["M9", 113.4, 80.325], ["M9", 113.4, 88.325],
    ["M9", 113.4, 115.525], ["M9", 113.4, 123.525], ["M9", 113.4, 131.525], ["M9", 156.6, 29.125],
    ["M9", 156.6, 37.125], ["M9", 156.6, 45.125], ["M9", 156.6, 72.325], ["M9", 156.6, 80.325],
    ["M9", 156.6, 88.325], ["M9", 156.6, 115.525], ["M9", 156.6, 123.525], ["M9", 156.6, 131.525],
    ["M9", 199.8, 29.125], ["M9", 199.8, 37.125], ["M9", 199.8, 45.125], ["M9", 199.8, 72.325],
    ["M9", 199.8, 80.325], ["M9", 199.8, 88.325], ["M9", 199.8, 115.525], ["M9", 199.8, 123.525],
    ["M9", 199.8, 131.525], ["M9", 243.0, 29.125], ["M9", 243.0, 37.125], ["M9", 243.0, 45.125],
    ["M9", 243.0, 72.325], ["M9", 243.0, 80.325], ["M9", 243.0, 88.325], ["M9", 243.0, 115.525],
    ["M9", 243.0, 123.525], ["M9", 243.0, 131.525],
]
