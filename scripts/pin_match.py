#!/usr/bin/env python3
# ==============================================================================
# pin_match.py  west and east pins of the tile abstract
# ==============================================================================

import re
import sys

# Mirror of a west pin name on the east edge
MIRROR = re.compile(r"_in(_|\[)")


def fail(message):
    print(f"check-pins: FAIL: {message}")
    sys.exit(1)


def nanometres(text):
    return round(float(text) * 1000)


# ------------------------------------------------------------------------------
# LEF reading
# ------------------------------------------------------------------------------

def read_macro(path, macro_name, fail=fail):
    try:
        with open(path) as lef:
            lines = lef.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    size = None
    pins = {}
    pin = None
    layer = None
    in_macro = False
    in_port = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]

        if keyword == "MACRO":
            in_macro = words[1] == macro_name
            continue
        if not in_macro:
            continue

        if keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                fail(f"{path}:{number}: unparsed SIZE line")
            size = (nanometres(words[1]), nanometres(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "direction": None, "shapes": []}
            pins[words[1]] = pin
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "PORT" and pin is not None:
            in_port = True
        elif keyword == "LAYER" and in_port:
            layer = words[1]
        elif keyword == "RECT" and in_port:
            if len(words) != 5 or layer is None:
                fail(f"{path}:{number}: unparsed RECT line")
            pin["shapes"].append((layer, *(nanometres(value) for value in words[1:])))
        elif keyword == "END":
            if in_port:
                in_port = False
                layer = None
            elif pin is not None and len(words) > 1 and words[1] == pin["name"]:
                pin = None
            elif len(words) > 1 and words[1] == macro_name:
                in_macro = False
        elif keyword == "OBS":
            pin = None

    if size is None:
        fail(f"{path}: no MACRO {macro_name} with a SIZE")
    return size, pins


# ------------------------------------------------------------------------------
# Edges
# ------------------------------------------------------------------------------

def edge_pins(size, pins):
    width = size[0]
    west = {}
    east = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            fail(f"pin {name} has no shape")
        on_west = all(shape[1] == 0 for shape in pin["shapes"])
        on_east = all(shape[3] == width for shape in pin["shapes"])
        if on_west:
            west[name] = pin
        elif on_east:
            east[name] = pin
    return west, east


def edge_profile(pin):
    """Layer and y extent of each shape, which is what a straight wire meets"""
    return sorted((shape[0], shape[2], shape[4]) for shape in pin["shapes"])


def by_height(pins):
    return [name for name, pin in sorted(pins.items(), key=lambda item: (edge_profile(item[1])[0][1], item[0]))]


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def main():
    if len(sys.argv) != 3:
        fail("usage: pin_match.py ABSTRACT.lef MACRO")
    path, macro_name = sys.argv[1:]
    size, pins = read_macro(path, macro_name)
    west, east = edge_pins(size, pins)
    print(f"check-pins: {path}, {macro_name} {size[0] / 1000:.3f} x {size[1] / 1000:.3f} um")
    print(f"check-pins: west edge {len(west)} pins, east edge {len(east)} pins")
    if not west:
        fail("no signal pin on the west edge")

    faults = []
    mirrors = {}
    matched = 0
    for name in west:
        if not MIRROR.search(name):
            faults.append(f"west pin {name} is no input of a pass-through pair")
            continue
        mirror = MIRROR.sub(r"_out\1", name, count=1)
        mirrors[name] = mirror
        if mirror not in east:
            where = "elsewhere" if mirror in pins else "nowhere"
            faults.append(f"west pin {name} has its mirror {mirror} {where}, not on the east edge")
            continue
        if edge_profile(west[name]) != edge_profile(east[mirror]):
            faults.append(f"{name} {edge_profile(west[name])} against {mirror} {edge_profile(east[mirror])}")
        else:
            matched += 1
    for name in east:
        if name not in mirrors.values():
            faults.append(f"east pin {name} has no west pin")

    # Order, bottom to top, compared as mirror names
    west_order = [mirrors.get(name, name) for name in by_height(west)]
    east_order = by_height(east)
    if west_order != east_order:
        first = next((index for index, pair in enumerate(zip(west_order, east_order)) if pair[0] != pair[1]),
                     min(len(west_order), len(east_order)))
        faults.append(f"order differs from position {first} up: west {west_order[first:first + 3]}, "
                      f"east {east_order[first:first + 3]}")

    layers = sorted({shape[0] for pin in list(west.values()) + list(east.values()) for shape in pin["shapes"]})
    widths = sorted({shape[4] - shape[2] for pin in west.values() for shape in pin["shapes"]})
    print(f"check-pins: layers {' '.join(layers)}, pin widths {' '.join(f'{w / 1000:.3f}' for w in widths)} um")
    print(f"check-pins: {matched} of {len(west)} pairs match in layer, y and width")

    if faults:
        for fault in faults[:20]:
            print(f"check-pins: {fault}")
        fail(f"{len(faults)} mismatches")
    print("check-pins: PASS")


if __name__ == "__main__":
    main()
