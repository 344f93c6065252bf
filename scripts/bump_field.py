# ==============================================================================
# bump_field.py  supply sources of the top's flip-chip bump field
# ==============================================================================
"""Print the [power] sources of the top's sign-off configuration.

Each rail's bumps stand two of its M9 strap pitches apart in x and in y,
every bump on a strap of its own rail. The VSS bumps sit between the VDD
bumps in y, on the VSS strap beside a VDD bump's strap: west of it as the
SoC's array lands on the block in R0 and MX, east of it in MY and R180.
The field is centred on the die, unless a start strap is given. A bump's
pad feeds its strap at the pad's middle and half a pad to either side.
"""

import argparse
import re
import sys


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = [int(value) / units for value in die.groups()]
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        for x0, y0, x1, y1 in re.findall(
                r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
            if x1 in ("*", x0):
                straps.setdefault(net, set()).add(int(x0) / units)
    return die, {net: sorted(xs) for net, xs in straps.items()}


def ground_beside(power_x, ground_straps, side):
    """The ground strap just west or east of each power bump's strap."""
    chosen = []
    for x in power_x:
        if side == "west":
            near = [strap for strap in ground_straps if strap < x][-1:]
        else:
            near = [strap for strap in ground_straps if strap > x][:1]
        chosen.extend(near)
    return chosen


def centred(power_straps, ground_straps, step, low, high, side, starts):
    """Every step-th power strap, the set whose field is centred best."""
    best = None
    for start in starts:
        power_x = power_straps[start::step]
        ground_x = ground_beside(power_x, ground_straps, side)
        if not power_x or not ground_x:
            continue
        field = power_x + ground_x
        error = abs((min(field) + max(field)) / 2 - (low + high) / 2)
        if best is None or error < best[0]:
            best = (error, power_x, ground_x)
    return best[1], best[2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--straps-between", type=int, default=2, help="strap pitches between a rail's bumps")
    parser.add_argument("--pad", type=float, default=16.0, help="pad size, um")
    parser.add_argument("--orientation", choices=("R0", "MX", "MY", "R180"), default="R0",
                        help="the block's orientation in the SoC")
    parser.add_argument("--start", type=int, help="power strap, counted from the west, of the first bump column")
    parser.add_argument("--output-name", default="otemanu_det.field.toml", help="file name for the banner")
    arguments = parser.parse_args()

    (x0, y0, x1, y1), straps = read_def(arguments.def_file)
    for net in (arguments.power, arguments.ground):
        if len(straps.get(net, [])) < 2:
            sys.exit(f"bump_field: {net} has {len(straps.get(net, []))} M9 straps in {arguments.def_file}")

    # The SoC's array keeps its own frame, so a block flipped east to west
    # (MY, R180) sees each VSS bump east of its VDD bump
    side = "west" if arguments.orientation in ("R0", "MX") else "east"
    starts = range(arguments.straps_between) if arguments.start is None else [arguments.start]
    power_x, ground_x = centred(straps[arguments.power], straps[arguments.ground],
                                arguments.straps_between, x0, x1, side, starts)
    pitch = power_x[1] - power_x[0]

    # Rows of both rails alternate half a pitch apart, centred on the die,
    # each pad inside it
    half = arguments.pad / 2
    rows = int((y1 - y0 - arguments.pad) // (pitch / 2)) + 1
    first = (y0 + y1) / 2 - (rows - 1) * pitch / 4
    row_y = [round(first + index * pitch / 2, 3) for index in range(rows)]

    sources = {arguments.power: [], arguments.ground: []}
    for index, y in enumerate(row_y):
        net = arguments.power if index % 2 == 0 else arguments.ground
        for x in power_x if net == arguments.power else ground_x:
            for offset in (-half, 0.0, half):
                sources[net].append((x, round(y + offset, 3)))

    landing = {"R0": "R0 and MX", "MX": "R0 and MX", "MY": "MY and R180", "R180": "MY and R180"}[arguments.orientation]
    alignment = ("The field is centred on the die as nearly as the straps allow." if arguments.start is None
                 else f"The westmost VDD bumps stand on VDD strap {arguments.start}, counted from 0 in the west.")
    print(f"# {arguments.output_name}  Bump field of the block in {landing}")
    print("# Generated by scripts/bump_field.py (make bump-fields) from the power grid")
    print(f"# stage's DEF, die {x1 - x0:.3f} x {y1 - y0:.3f} um. Each rail's bumps stand {pitch:.1f} um apart in x")
    print("# and y, every bump on an M9 strap of its own rail, the VSS bump rows between")
    print(f"# the VDD rows and each VSS bump on the VSS strap {side} of a VDD bump's strap.")
    print(f"# {alignment}")
    print(f"# A {arguments.pad:.0f} um pad feeds its strap at its middle and {half:g} um to either side.")
    print("# Nothing is fed at the straps' ends, since the SoC's grid beside the block")
    print("# is not counted on.")
    print("# VDD bump columns, x um: " + ", ".join(f"{x:.1f}" for x in power_x))
    print("# VSS bump columns, x um: " + ", ".join(f"{x:.1f}" for x in ground_x))
    print("[power]")
    for net, points in sources.items():
        print(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            print("    " + ", ".join(f'["M9", {x}, {y}]' for x, y in points[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
