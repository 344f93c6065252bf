# ==============================================================================
# merge_gds.py  KLayout stream-out of a routed DEF with cell layouts
# ==============================================================================

import re
import sys
import pya

# Arguments from the command line (klayout -rd NAME=VALUE)
def_file   = def_file
gds_out    = gds_out
top_name   = top_name
tech_file  = tech_file
lef_files  = lef_files.split()
cell_gds   = cell_gds.split()

# Macros that have an abstract and no layout, by name (optional)
allow_empty = re.compile(globals().get("allow_empty", "(?!)"))

# Layer map and LEF/DEF options of the platform. LEF paths are given in
# full, because the technology's own paths count from the DEF's folder and
# vias would be lost without a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"merge_gds: no cell {top_name} in {def_file}")

# Cell outlines from LEF are emptied and filled from the cell GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in cell_gds:
    layout.read(gds)

# Every instantiated cell has a layout, but for the macros allowed empty
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
missing = sorted(name for name in empty if not allow_empty.fullmatch(name))
if missing:
    sys.exit(f"merge_gds: cells without layout: {' '.join(missing)}")
if len(missing) < len(empty):
    print(f"merge_gds: left empty by design: {' '.join(sorted(set(empty) - set(missing)))}")

# Cells of the libraries that nothing uses are left out
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

layout.write(gds_out)
print(f"merge_gds: wrote {gds_out} with {layout.cells()} cells")
