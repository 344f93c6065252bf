#!/usr/bin/env python3
# ==============================================================================
# column_design.py  Tile design description for another bench instance
# ==============================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("instance")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    bench = design.get("bench", {})
    released = bench.get("instance")
    if not released or not released.startswith("dut.u_tile_"):
        sys.exit(f"column-design: {args.design} names no tile as its bench instance")
    if not args.instance.startswith("u_tile_"):
        sys.exit(f"column-design: {args.instance} is not a tile instance")

    # Generated file: the level's description with its bench instance moved
    bench["instance"] = "dut." + args.instance
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
