#!/usr/bin/env python3
# ==============================================================================
# liberty_compare.py  Port arcs of two timing models side by side
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

KINDS = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "rising_edge": "clock to output",
    "min_clock_tree_path": "clock insertion, min",
    "max_clock_tree_path": "clock insertion, max",
}


def fail(message):
    sys.exit(f"liberty-compare: FAIL: {message}")


def read_arcs(path):
    """Every table value of every port arc, by port, related pin, timing
    type and table"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    arcs = {}
    pins = list(re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.MULTILINE))
    if not pins:
        fail(f"{path}: no pin groups")
    for index, found in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(text)
        body = text[found.end():end]
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.DOTALL):
            group = timing.group(1)
            # A clock's own insertion arcs have no related pin
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            if not kind:
                fail(f"{path}: timing group of {found.group(1)} without a timing type")
            related_name = related.group(1) if related else found.group(1)
            for table in re.finditer(r"(\w+)\(\w*\)\s*\{\s*values\((.*?)\);", group, re.DOTALL):
                values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", table.group(2))]
                if not values:
                    fail(f"{path}: empty table {table.group(1)} of {found.group(1)}")
                key = (found.group(1), related_name, kind.group(1), table.group(1))
                arcs[key] = values
    if not arcs:
        fail(f"{path}: no timing tables")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("build")
    parser.add_argument("--name", default="liberty-compare")
    args = parser.parse_args()

    released = read_arcs(args.released)
    build = read_arcs(args.build)
    if set(released) != set(build):
        missing = sorted(set(released) ^ set(build))[:5]
        fail(f"the two models hold different arcs, such as {missing}")

    # The models' tables have indices of their own, but every one of them
    # starts at the smallest slew and load, so the first entries compare
    worst = defaultdict(lambda: (0.0, None))
    for key, values in released.items():
        kind = KINDS.get(key[2], key[2])
        if key[3].startswith(("rise_transition", "fall_transition")):
            kind += ", transition"
        change = build[key][0] - values[0]
        if worst[kind][1] is None or abs(change) > abs(worst[kind][0]):
            worst[kind] = (change, key)

    print(f"{args.name}: tables compared at their smallest slew and load   {len(released)}")
    for kind in sorted(worst):
        change, key = worst[kind]
        where = f"{key[0]} from {key[1]}, {key[3]}" if key else "-"
        print(f"{args.name}: largest change, {kind:28s} {change:+8.2f} ps at {where}")


if __name__ == "__main__":
    main()
