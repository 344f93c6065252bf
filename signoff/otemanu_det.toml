# otemanu_det.toml  Sign-off configuration of the top with its tiles
include = ["signoff/otemanu_det.limits.toml", "signoff/otemanu_det.field_$field.toml"]
design = "designs/otemanu_det_eco.json"
patience = 4

[vars]
# The bump field as it lands on the block: r0 in R0 and MX, my in MY and
# R180, each with its first VDD bump column on the westmost VDD strap but one
# in r0_second and my_second (-D field=NAME)
field = "r0"
tile_views = "build/det_tile/final"   # the tile's routed views; -D points the early run at placement views

[files]
synth = "build/otemanu_det/eco_synth/1_synth.v"
def = "build/otemanu_det/final/otemanu_det.def"
gds = "build/otemanu_det/final/otemanu_det.gds"

[[mode]]
name = "func"
sdc = ["constraints/otemanu_det.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/otemanu_det.shift.sdc"]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# Release 1.2 is a functional ECO on the routed block of run 30, whose DEF
# the build makes again from the frozen RTL and scripts
[frozen]
start = "build/otemanu_det/6_1_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_18732_", "_30932_", "_30933_"]
reason = "the three gates drove only the old next-state logic of u_sample_port.refused and u_sample_port.err_protocol, which the error-clear command replaces"

# Targets of the ECO: every cell of the base keeps its place and size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
