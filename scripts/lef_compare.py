#!/usr/bin/env python3
# ==============================================================================
# lef_compare.py  a grade's abstract against the released one
# ==============================================================================

import argparse
import sys

# The tile's pin check reads the abstract the same way
from pin_match import read_macro


# ------------------------------------------------------------------------------
# Pin sides and order
# ------------------------------------------------------------------------------

# Supply pins are the grid's straps, which a grade may set closer; they are
# held to their layers, and their shapes are counted
SUPPLY_USES = ("POWER", "GROUND")


def side_of(box, size):
    left, bottom, right, top = box
    width, height = size
    if left == 0:
        return "west"
    if right == width:
        return "east"
    if bottom == 0:
        return "south"
    if top == height:
        return "north"
    return "inside"


def describe(pins, size):
    """Each signal pin's layer, side and position along that side."""
    described = {}
    for name, pin in pins.items():
        if not pin["shapes"] or pin["use"] in SUPPLY_USES:
            continue
        layer, *box = pin["shapes"][0]
        side = side_of(box, size)
        along = (box[1] + box[3]) // 2 if side in ("west", "east") else (box[0] + box[2]) // 2
        described[name] = {"layer": layer, "side": side, "along": along,
                           "direction": pin["direction"], "shapes": sorted(pin["shapes"])}
    return described


def order_by_side(described):
    sides = {}
    for name, pin in described.items():
        sides.setdefault(pin["side"], []).append((pin["along"], name))
    return {side: [name for _, name in sorted(entries)] for side, entries in sides.items()}


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="abstract of the released grade")
    parser.add_argument("grade", help="abstract of the new grade")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--name", default="check-grade-lef")
    parser.add_argument("--moved", nargs="*", default=[],
                        help="pins that may move along their edge, each for a reason in the integration notes")
    parser.add_argument("--same-supply", action="store_true",
                        help="supply pins must keep every shape, as the block's bumps land on them")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="the grade's own outline in um, where it is not the released one")
    parser.add_argument("--moving-sides", nargs="*", default=[], metavar="SIDE",
                        help="sides whose pins move with the outline, each pin's shift printed")
    options = parser.parse_args()

    def fail(message):
        print(f"{options.name}: FAIL: {message}")
        sys.exit(1)

    faults = []

    def fault(message):
        faults.append(message)
        print(f"{options.name}: FAULT: {message}")

    released_size, released_pins = read_macro(options.released, options.macro, fail)
    grade_size, grade_pins = read_macro(options.grade, options.macro, fail)

    print(f"{options.name}: {options.macro} outline {released_size[0] / 1000:.3f} x {released_size[1] / 1000:.3f} um "
          f"released, {grade_size[0] / 1000:.3f} x {grade_size[1] / 1000:.3f} um in the grade")
    if options.outline:
        expected = tuple(round(value * 1000) for value in options.outline)
        if tuple(grade_size) != expected:
            fault(f"the outline is not {options.outline[0]:.3f} x {options.outline[1]:.3f} um")
    elif grade_size != released_size:
        fault("the outline differs")

    missing = sorted(set(released_pins) - set(grade_pins))
    added = sorted(set(grade_pins) - set(released_pins))
    for name in missing:
        fault(f"pin {name} is missing in the grade")
    for name in added:
        fault(f"pin {name} is new in the grade")

    for name in sorted(set(released_pins) & set(grade_pins)):
        if released_pins[name]["use"] not in SUPPLY_USES and grade_pins[name]["use"] not in SUPPLY_USES:
            continue
        before = released_pins[name]
        after = grade_pins[name]
        before_layers = sorted({shape[0] for shape in before["shapes"]})
        after_layers = sorted({shape[0] for shape in after["shapes"]})
        print(f"{options.name}: supply pin {name}: {len(after['shapes'])} shapes on {' '.join(after_layers)}, "
              f"released {len(before['shapes'])} on {' '.join(before_layers)}")
        if after["use"] != before["use"]:
            fault(f"pin {name} is of use {after['use']}, released {before['use']}")
        if after_layers != before_layers:
            fault(f"supply pin {name} lies on {' '.join(after_layers)}, released on {' '.join(before_layers)}")
        elif options.same_supply and sorted(after["shapes"]) != sorted(before["shapes"]):
            fault(f"supply pin {name} has other shapes than released")

    # A pin on the north or east edge moves with that edge where the grade's
    # outline is another
    def with_edge(shapes, side):
        dx = grade_size[0] - released_size[0] if side == "east" else 0
        dy = grade_size[1] - released_size[1] if side == "north" else 0
        return sorted((layer, x0 + dx, y0 + dy, x1 + dx, y1 + dy) for layer, x0, y0, x1, y1 in shapes)

    released = describe(released_pins, released_size)
    grade = describe(grade_pins, grade_size)
    moved = []
    for name in sorted(set(released) & set(grade)):
        before = released[name]
        after = grade[name]
        if after["direction"] != before["direction"]:
            fault(f"pin {name} is {after['direction']}, released {before['direction']}")
        if after["layer"] != before["layer"]:
            fault(f"pin {name} is on {after['layer']}, released on {before['layer']}")
        if after["side"] != before["side"]:
            fault(f"pin {name} is on the {after['side']} side, released on the {before['side']} side")
        elif after["shapes"] == before["shapes"]:
            pass
        elif options.outline and after["side"] in ("north", "east") \
                and after["shapes"] == with_edge(before["shapes"], after["side"]):
            print(f"{options.name}: pin {name} keeps its place along the {after['side']} edge, which moves with the outline")
        elif after["shapes"] != before["shapes"]:
            moved.append(name)
            shift = (after["along"] - before["along"]) / 1000
            if name in options.moved:
                print(f"{options.name}: pin {name} moved {shift:+.3f} um along the {after['side']} edge, as listed")
            elif after["side"] in options.moving_sides:
                print(f"{options.name}: pin {name} moved {shift:+.3f} um along the {after['side']} edge, "
                      f"from {before['along'] / 1000:.3f} to {after['along'] / 1000:.3f} um")
            else:
                fault(f"pin {name} moved {shift:+.3f} um along the {after['side']} edge and is not listed")

    released_order = order_by_side(released)
    grade_order = order_by_side(grade)
    for side in sorted(set(released_order) | set(grade_order)):
        before = [name for name in released_order.get(side, []) if name in grade]
        after = [name for name in grade_order.get(side, []) if name in released]
        print(f"{options.name}: {side} side: {len(after)} pins")
        if before != after:
            first = next(index for index, pair in enumerate(zip(before + [None], after + [None])) if pair[0] != pair[1])
            fault(f"pin order on the {side} side differs from position {first} on")

    for name in options.moved:
        if name not in moved:
            fault(f"pin {name} is listed as moved but did not move")

    print(f"{options.name}: {len(released)} signal pins compared, {len(moved)} moved")
    if faults:
        print(f"{options.name}: FAIL: {len(faults)} faults")
        sys.exit(1)
    print(f"{options.name}: PASS")


if __name__ == "__main__":
    main()
