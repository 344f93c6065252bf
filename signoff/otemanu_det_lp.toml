# otemanu_det_lp.toml  Sign-off configuration of the block, low-power build at 800 MHz
include = ["signoff/otemanu_det_lp.limits.toml", "signoff/otemanu_det.field_$field.toml"]
design = "designs/otemanu_det_lp.json"
patience = 4

[vars]
# The bump field as it lands on the block: r0 in R0 and MX, my in MY and
# R180, each with its first VDD bump column on the westmost VDD strap but one
# in r0_second and my_second (-D field=NAME)
field = "r0"
tile_views = "build/det_tile_lp/final"   # the tile's routed views; -D points the early run at placement views

[files]
synth = "build/otemanu_det_lp/1_synth.v"
def = "build/otemanu_det_lp/final/otemanu_det.def"
gds = "build/otemanu_det_lp/final/otemanu_det.gds"

[[mode]]
name = "func"
sdc = ["constraints/otemanu_det_lp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/otemanu_det_lp.shift.sdc"]

# The register file's Liberty is a placeholder whose clock pins draw 4.3 mW.
# The specification counts 1.0 mW for each SRAM (power.macro_mw, which is
# added to the Liberty's power), so sign-off reads a copy of that Liberty
# without its power tables, made by scripts/macro_power_view.py.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]
lib = { typical = "build/macros/fakeregfile_64x64.lib" }

[[macro]]
name = "det_tile"
lef = "$tile_views/det_tile.lef"
gds = "$tile_views/det_tile.gds"
lib = { slow = "$tile_views/det_tile_ss.lib", typical = "$tile_views/det_tile_tt.lib", fast = "$tile_views/det_tile_ff.lib" }

# Spare cells (Otemanu-DET Block Specification, section 14) have every input
# tied low and every output open. The structure check finds no constant
# output, unread input or undriven net among them, and an [[allow]] name
# that matches no finding fails, so none is listed for them.

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"
