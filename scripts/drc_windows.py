#!/usr/bin/env python3
# ==============================================================================
# drc_windows.py  spare cells inside the DRC's drawn windows
# ==============================================================================

import argparse
import glob
import os
import re

import klayout.db as db

# A window's clip keeps whole every shape that crosses it, so the long rails
# reach across the die. Its V1 cuts are small, and their extent lies within
# the window and the clip's margin. Every spare has tied inputs with V1 cuts
# on their pins, so a spare counts as checked when its origin lies inside
# that extent. A window without V1 (over the register file or a strip)
# holds no spare.
VIA1 = (21, 0)


def window_boxes(folder):
    boxes = []
    for name in sorted(glob.glob(os.path.join(folder, "window*.gds"))):
        layout = db.Layout()
        layout.read(name)
        top = layout.top_cell()
        layer = layout.find_layer(*VIA1)
        box = db.DBox() if layer is None else db.Region(top.begin_shapes_rec(layer)).bbox().to_dtype(layout.dbu)
        boxes.append(None if box.empty() else box)
    if not boxes:
        raise SystemExit(f"{folder}: no window GDS")
    return boxes


def spare_cells(def_file):
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"^\s*-\s+(spare_\S+)\s+\S+\s+.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
    cells = []
    for name, x, y in pattern.findall(components):
        cluster = re.match(r"spare_(.+?)_(?:tie|[A-Z][A-Za-z0-9]+)_\d+$", name)
        cells.append((cluster.group(1) if cluster else name, int(x) / units, int(y) / units))
    return cells


def main():
    parser = argparse.ArgumentParser(description="spare clusters inside the DRC windows of sign-off runs")
    parser.add_argument("def_file", help="routed DEF of the level")
    parser.add_argument("drc_folders", nargs="+", help="drc folders of sign-off runs, one for each draw")
    arguments = parser.parse_args()

    cells = spare_cells(arguments.def_file)
    clusters = sorted({cluster for cluster, _, _ in cells})
    covered_all = set()
    print(f"{'draw':40s} {'windows':>7s} {'no V1':>5s} {'spares in':>9s}  clusters with a spare inside a window")
    for folder in arguments.drc_folders:
        boxes = window_boxes(folder)
        placed = [box for box in boxes if box is not None]
        inside = [cell for cell in cells if any(box.contains(db.DPoint(cell[1], cell[2])) for box in placed)]
        covered = sorted({cluster for cluster, _, _ in inside})
        covered_all.update(covered)
        print(f"{folder:40s} {len(boxes):7d} {len(boxes) - len(placed):5d} {len(inside):9d}  {' '.join(covered) or 'none'}")
    missed = sorted(set(clusters) - covered_all)
    print(f"clusters with a spare inside a window of any draw: {len(covered_all)} of {len(clusters)}"
          + (f", never: {' '.join(missed)}" if missed else ""))


if __name__ == "__main__":
    main()
