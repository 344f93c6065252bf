# otemanu_det_rf128.toml  Sign-off configuration of the block, derivative on two
# 128-word register files, on the low-power build's tile
include = ["signoff/otemanu_det_rf128.limits.toml", "signoff/otemanu_det_rf128.field_$field.toml"]
design = "designs/otemanu_det_rf128.json"
patience = 4

[vars]
# The bump field as it lands on the block, re-derived for its height: r0 in
# R0 and MX, my in MY and R180, each with its first VDD bump column on the
# westmost VDD strap but one in r0_second and my_second (-D field=NAME)
field = "r0"
tile_views = "build/det_tile_lp/final"   # release 1.6's low-power tile, its routed views

[files]
synth = "build/otemanu_det_rf128/1_synth.v"
def = "build/otemanu_det_rf128/final/otemanu_det.def"
gds = "build/otemanu_det_rf128/final/otemanu_det.gds"

[[mode]]
name = "func"
sdc = ["constraints/otemanu_det_rf128.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/otemanu_det_rf128.shift.sdc"]

# The register file's Liberty is a placeholder whose clock pins draw power.
# The specification counts 1.0 mW for each SRAM (power.macro_mw, which is
# added to the Liberty's power), so sign-off reads a copy of that Liberty
# without its power tables, made by scripts/macro_power_view.py.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]
lib = { typical = "build/macros/fakeregfile_128x64.lib" }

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
