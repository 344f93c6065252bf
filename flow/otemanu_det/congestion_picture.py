# ==============================================================================
# congestion_picture.py  overflowed gcells over the top's floorplan
# ==============================================================================
"""Draw the die, the macros, the rows and each gcell edge of a global-routing
congestion report, and save the picture as PNG.

    python congestion_picture.py DEF REPORT PNG LEF...
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = []
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:FIRM|FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((name, int(x) / units, int(y) / units, width, height))
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        rows.append((int(x) / units, int(y) / units, int(count) * int(step) / units))
    return die, macros, rows


def read_report(path):
    boxes = []
    for x0, y0, x1, y1 in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(path).read()):
        boxes.append((float(x0), float(y0), float(x1), float(y1)))
    return boxes


def main():
    def_file, report_file, picture_file = sys.argv[1:4]
    sizes = macro_sizes(sys.argv[4:])
    die, macros, rows = read_def(def_file, sizes)
    overflow = read_report(report_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    layers = {name: layout.layer(number, 0, name) for number, name in
              enumerate(["die", "rows", "macros", "overflow"], start=1)}

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    top.shapes(layers["die"]).insert(box(*die))
    row_height = 0.27
    for x, y, width in rows:
        top.shapes(layers["rows"]).insert(box(x, y, x + width, y + row_height))
    for name, x, y, width, height in macros:
        top.shapes(layers["macros"]).insert(box(x, y, x + width, y + height))
    for x0, y0, x1, y1 in overflow:
        # Each overflowed edge grows to 2 um, so that one gcell shows at the
        # picture's scale
        grow = max(0.0, (2.0 - (x1 - x0)) / 2)
        top.shapes(layers["overflow"]).insert(box(x0 - grow, y0 - grow, x1 + grow, y1 + grow))

    view = lay.LayoutView()
    view.show_layout(layout, True)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    styles = {"die": ("#000000", 0, 1), "rows": ("#a0c0a0", 0, 0),
              "macros": ("#7090b0", 5, 1), "overflow": ("#e00000", 1, 1)}
    for name, (color, pattern, frame) in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layers[name]
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = pattern
        properties.width = frame
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(box(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
    view.save_image(picture_file, 1200, int(1200 * (die[3] - die[1] + 4) / (die[2] - die[0] + 4)))
    print(f"{picture_file}: {len(overflow)} overflowed gcell edges, {len(macros)} macros, {len(rows)} rows")


if __name__ == "__main__":
    main()
