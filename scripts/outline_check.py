# ==============================================================================
# outline_check.py  layout and abstract inside the block's outline
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db


def fail(name, message):
    print(f"{name}: FAIL: {message}")


def read_lef(name, path, macro):
    """The macro's size and every RECT of its pins and obstructions."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(name, f"cannot read {path}: {error}")
        sys.exit(1)

    size = None
    rects = []
    in_macro = False
    owner = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            in_macro = words[1] == macro
            continue
        if not in_macro:
            continue
        if keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                fail(name, f"{path}:{number}: unparsed SIZE line")
                sys.exit(1)
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            owner = f"pin {words[1]}"
        elif keyword == "OBS":
            owner = "obstruction"
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = [word for word in words[1:] if word != "MASK"]
            try:
                box = [float(value) for value in values[-4:]]
            except ValueError:
                box = []
            if len(box) != 4:
                fail(name, f"{path}:{number}: unparsed RECT line")
                sys.exit(1)
            rects.append((owner, layer, box, number))
        elif keyword in ("POLYGON", "PATH"):
            fail(name, f"{path}:{number}: {keyword} shapes are not read")
            sys.exit(1)
        elif keyword == "END" and len(words) > 1 and words[1] == macro:
            in_macro = False
    if size is None:
        fail(name, f"no SIZE for {macro} in {path}")
        sys.exit(1)
    return size, rects


def layer_names(path):
    """GDS layer and datatype to name, from the technology's layer properties."""
    names = {}
    try:
        text = open(path).read()
    except OSError:
        return names
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>([^<]*)</source>", block)
        if not name or not source:
            continue
        numbers = re.search(r"(\d+)/(\d+)", source.group(1))
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name.group(1)).strip()
        if numbers and label:
            key = (int(numbers.group(1)), int(numbers.group(2)))
            names[key] = f"{key[0]}/{key[1]} ({label})"
    return names


def gds_outside(path, top_name, width, height, names, examples):
    """Every shape of the flattened layout that reaches past the outline."""
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        return None, [f"no cell {top_name} in {path}"]

    dbu = layout.dbu
    far = 1000.0
    frames = [
        db.DBox(-far, -far, 0, height + far),
        db.DBox(width, -far, width + far, height + far),
        db.DBox(-far, -far, width + far, 0),
        db.DBox(-far, height, width + far, height + far),
    ]
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        label = names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
        seen = set()
        for frame in frames:
            iterator = db.RecursiveShapeIterator(layout, top, index, frame.to_itype(dbu), True)
            while not iterator.at_end():
                box = iterator.shape().dbbox().transformed(iterator.dtrans())
                key = (round(box.left, 4), round(box.bottom, 4), round(box.right, 4), round(box.top, 4))
                if key not in seen:
                    seen.add(key)
                    entry = found.setdefault(label, {"count": 0, "bbox": db.DBox(), "examples": []})
                    entry["count"] += 1
                    entry["bbox"] += box
                    if len(entry["examples"]) < examples:
                        entry["examples"].append(f"{iterator.cell().name} {box}")
                iterator.next()
    return found, []


def edge_clearance(path, top_name, width, height, names, depth):
    """Per layer, the nearest shape to each edge, within depth of it."""
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    dbu = layout.dbu
    bands = {
        "west": db.DBox(0, 0, depth, height),
        "east": db.DBox(width - depth, 0, width, height),
        "south": db.DBox(0, 0, width, depth),
        "north": db.DBox(0, height - depth, width, height),
    }
    table = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        label = names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
        for edge, band in bands.items():
            nearest = None
            iterator = db.RecursiveShapeIterator(layout, top, index, band.to_itype(dbu), True)
            while not iterator.at_end():
                box = iterator.shape().dbbox().transformed(iterator.dtrans())
                gap = {"west": box.left, "east": width - box.right,
                       "south": box.bottom, "north": height - box.top}[edge]
                nearest = gap if nearest is None else min(nearest, gap)
                iterator.next()
            if nearest is not None:
                table.setdefault(label, {})[edge] = max(nearest, 0.0)
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="check name printed on each line")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds")
    parser.add_argument("--layers", help="the technology's KLayout layer properties, for layer names")
    parser.add_argument("--examples", type=int, default=3)
    parser.add_argument("--clearance", type=float, default=0.0,
                        help="print each layer's nearest shape to each edge within this many um")
    arguments = parser.parse_args()
    name = arguments.name
    faults = 0

    (width, height), rects = read_lef(name, arguments.lef, arguments.macro)
    print(f"{name}: outline {width:.3f} x {height:.3f} um from {arguments.lef}")
    print(f"{name}: abstract shapes read: {len(rects)}")

    # Abstract
    epsilon = 1e-6
    for owner, layer, (x0, y0, x1, y1), number in rects:
        if x0 < -epsilon or y0 < -epsilon or x1 > width + epsilon or y1 > height + epsilon:
            fail(name, f"abstract {owner} on {layer} at ({x0}, {y0}) ({x1}, {y1}), line {number}, "
                       f"reaches past the outline")
            faults += 1

    # Layout
    if arguments.gds:
        names = layer_names(arguments.layers) if arguments.layers else {}
        found, errors = gds_outside(arguments.gds, arguments.macro, width, height, names, arguments.examples)
        for error in errors:
            fail(name, error)
            faults += 1
        if found is not None:
            print(f"{name}: layout read: {arguments.gds}")
            for label, entry in sorted(found.items()):
                box = entry["bbox"]
                fail(name, f"layout layer {label}: {entry['count']} shapes reach past the outline, "
                           f"together x {box.left:.3f} to {box.right:.3f}, y {box.bottom:.3f} to {box.top:.3f} um")
                for example in entry["examples"]:
                    print(f"{name}:   {example}")
                faults += 1
            if not found:
                print(f"{name}: every layout shape lies inside the outline")
        if found is not None and arguments.clearance > 0:
            table = edge_clearance(arguments.gds, arguments.macro, width, height, names, arguments.clearance)
            print(f"{name}: nearest shape to each edge, um (- none within {arguments.clearance:g} um)")
            print(f"{name}:   {'layer':32s} {'west':>7s} {'east':>7s} {'south':>7s} {'north':>7s}")
            for label in sorted(table, key=lambda text: [int(part) if part.isdigit() else part
                                                          for part in re.split(r"(\d+)", text)]):
                row = [f"{table[label][edge]:7.3f}" if edge in table[label] else f"{'-':>7s}"
                       for edge in ("west", "east", "south", "north")]
                print(f"{name}:   {label:32s} {' '.join(row)}")

    if faults:
        print(f"{name}: FAIL, {faults} faults")
        sys.exit(1)
    print(f"{name}: PASS")


if __name__ == "__main__":
    main()
