#!/usr/bin/env python3
# ==============================================================================
# mask_diff.py  layers whose shapes differ between two layouts
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db


def layer_names(technology):
    """GDS layer and datatype to name, from the technology's layer map"""
    text = open(technology).read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        sys.exit(f"mask_diff: no layer map in {technology}")
    return names


def read_top(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cell()


# Vias become cells of their own in the GDS, so their shapes are read
# with the wires of the top cell. Every other cell is compared by name and
# place, and its contents are taken as the library's.
VIA_CELL = re.compile(r"^(VIA|via)\w*$")


def instances(layout, cell):
    """Each placed cell other than a via, by master name and transformation"""
    placed = []
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        if not VIA_CELL.match(name):
            placed.append((name, str(instance.dcplx_trans)))
    return sorted(placed)


def wiring(layout, top, index):
    """Shapes of one layer in the top cell and in the vias placed in it"""
    region = db.Region(top.shapes(index))
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if VIA_CELL.match(cell.name) and not cell.shapes(index).is_empty():
            region.insert(db.Region(cell.shapes(index)).transformed(instance.cplx_trans))
    return region


def main():
    parser = argparse.ArgumentParser(description="layers of the top cell whose shapes differ between two GDS files")
    parser.add_argument("base", help="GDS of the base")
    parser.add_argument("changed", help="GDS of the changed layout")
    parser.add_argument("technology", help="technology file with the layer map")
    arguments = parser.parse_args()

    names = layer_names(arguments.technology)
    base_layout, base_top = read_top(arguments.base)
    changed_layout, changed_top = read_top(arguments.changed)

    base_cells = instances(base_layout, base_top)
    changed_cells = instances(changed_layout, changed_top)
    print(f"placed cells: {len(base_cells)} in the base, {len(changed_cells)} changed, "
          f"{'the same' if base_cells == changed_cells else 'DIFFERENT'}")

    keys = set()
    for layout in (base_layout, changed_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    differing = []
    print(f"{'layer':10s} {'GDS':>7s} {'base shapes':>12s} {'changed':>9s} {'XOR area um2':>13s}")
    for key in sorted(keys):
        regions = []
        counts = []
        for layout, top in ((base_layout, base_top), (changed_layout, changed_top)):
            index = layout.find_layer(*key)
            if index is None:
                regions.append(db.Region())
                counts.append(0)
                continue
            region = wiring(layout, top, index)
            regions.append(region)
            counts.append(region.count())
        xor = regions[0] ^ regions[1]
        area = xor.area() * base_layout.dbu * base_layout.dbu
        name = names.get(key, "unnamed")
        mark = "" if xor.is_empty() else "  differs"
        print(f"{name:10s} {key[0]:4d}/{key[1]:<2d} {counts[0]:12d} {counts[1]:9d} {area:13.4f}{mark}")
        if not xor.is_empty():
            differing.append(name)
    print(f"layers that differ: {' '.join(differing) or 'none'}")
    if base_cells != changed_cells:
        sys.exit(1)


if __name__ == "__main__":
    main()
