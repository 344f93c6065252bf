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


def spare_origins(def_file):
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"^\s*-\s+(spare_\S+)\s+\S+\s+.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
    return [(name, int(x) / units, int(y) / units) for name, x, y in pattern.findall(components)]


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


def net_points(def_file, names):
    """Points of the wiring of the named nets, in um"""
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    points = {}
    for name in names:
        entry = re.search(r"^\s*- " + re.escape(name) + r" (.*?);", nets, re.M | re.S)
        if not entry:
            raise SystemExit(f"{def_file}: no net {name}")
        found = []
        for statement in re.split(r"\+ ROUTED|NEW", entry.group(1))[1:]:
            x = y = None
            for point in re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", statement.split("RECT")[0]):
                x = x if point[0] == "*" else int(point[0]) / units
                y = y if point[1] == "*" else int(point[1]) / units
                found.append((x, y))
        points[name] = found
    return points


def main():
    parser = argparse.ArgumentParser(description="spare clusters inside the DRC windows of sign-off runs")
    parser.add_argument("def_file", help="routed DEF of the level")
    parser.add_argument("drc_folders", nargs="+", help="drc folders of sign-off runs, one for each draw")
    parser.add_argument("--used", nargs="*", default=[], help="spares that a change made logic")
    parser.add_argument("--nets", help="file naming the nets that a change routed")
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
    if arguments.used or arguments.nets:
        origins = dict((name, (x, y)) for name, x, y in spare_origins(arguments.def_file))
        names = [line.strip() for line in open(arguments.nets) if line.strip()] if arguments.nets else []
        points = net_points(arguments.def_file, names)
        print(f"{'draw':40s} changed cells and nets with wiring inside a window")
        for folder in arguments.drc_folders:
            placed = [box for box in window_boxes(folder) if box is not None]
            used_in = [name for name in arguments.used
                       if any(box.contains(db.DPoint(*origins[name])) for box in placed)]
            nets_in = [name for name in names
                       if any(box.contains(db.DPoint(x, y)) for box in placed for x, y in points[name])]
            print(f"{folder:40s} cells {len(used_in)} of {len(arguments.used)} ({' '.join(used_in) or 'none'}), "
                  f"nets {len(nets_in)} of {len(names)}")
    missed = sorted(set(clusters) - covered_all)
    print(f"clusters with a spare inside a window of any draw: {len(covered_all)} of {len(clusters)}"
          + (f", never: {' '.join(missed)}" if missed else ""))


if __name__ == "__main__":
    main()
