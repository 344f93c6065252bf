#!/usr/bin/env python3
# ==============================================================================
# spare_picture.py  picture of a level's cells with its spares marked
# ==============================================================================

import argparse
import re

import klayout.db as db
import klayout.lay as lay

BACKGROUND = 0x000000


def read_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        macro = None
        with open(name) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description="cells of a placed DEF, spares in red")
    parser.add_argument("def_file")
    parser.add_argument("picture")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the masters' sizes")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--used", nargs="*", default=[], help="spares that a change made logic, drawn in green")
    parser.add_argument("--nets", help="file naming the nets that a change routed, drawn in yellow")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="part of the die to draw, in um")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    # Layers in drawing order: die, blocks and SRAMs, cells, spares
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    kinds = ["die", "macro", "cell", "spare", "used", "wire"]
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}
    top.shapes(layers["die"]).insert(db.DBox(*die))

    # Fill, taps and decaps stay out, so the free sites show dark
    spares = 0
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
    for name, master, x, y, orient in placed.findall(components):
        if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        box = db.DBox(x0, y0, x0 + width, y0 + height)
        if name in arguments.used:
            kind = "used"
        elif name.startswith("spare_"):
            kind = "spare"
            spares += 1
        elif width > 5 or height > 5:
            kind = "macro"
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(box)

    # Wiring of the changed nets as centre lines
    if arguments.nets:
        nets = text[text.index("\nNETS "):text.index("END NETS")]
        for name in [line.strip() for line in open(arguments.nets) if line.strip()]:
            entry = re.search(r"^\s*- " + re.escape(name) + r" (.*?);", nets, re.M | re.S)
            if not entry:
                raise SystemExit(f"{arguments.def_file}: no net {name}")
            for statement in re.split(r"\+ ROUTED|NEW", entry.group(1))[1:]:
                points = []
                x = y = None
                for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", statement.split("RECT")[0]):
                    x = x if px == "*" else int(px) / units
                    y = y if py == "*" else int(py) / units
                    points.append(db.DPoint(x, y))
                if len(points) > 1:
                    top.shapes(layers["wire"]).insert(db.DPath(points, 0.04))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    colours = {"die": (BACKGROUND, 0xa0a0a0), "macro": (0x303048, 0x8080a0),
               "cell": (0x505050, 0x505050), "spare": (0xff2020, 0xff2020),
               "used": (0x20e020, 0x20e020), "wire": (0xffff00, 0xffff00)}
    for kind in kinds:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{kinds.index(kind) + 1}/0@1"
        properties.fill_color, properties.frame_color = colours[kind]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.max_hier()

    frame = db.DBox(*arguments.window) if arguments.window else db.DBox(*die).enlarged(1, 1)
    view.zoom_box(frame)
    height = int(arguments.width * frame.height() / frame.width())
    view.save_image(arguments.picture, arguments.width, height)
    print(f"{spares} spare cells drawn into {arguments.picture}")


if __name__ == "__main__":
    main()
