#!/usr/bin/env python3
# ==============================================================================
# power_columns.py  Block power by tile column from per-instance runs
# ==============================================================================

import argparse
import json
import sys
from pathlib import Path

TILES = 16
COLUMNS = 8
PARTS = ["clock", "sequential", "combinational"]


def fail(message):
    sys.exit(f"power-columns: FAIL: {message}")


def power_figures(report_path):
    if not report_path.is_file():
        fail(f"missing report {report_path}")
    report = json.loads(report_path.read_text())
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        fail(f"{report_path}: the power check did not pass")
    figures = {name: value["value"] for name, value in check["figures"].items()}
    for name in ["power_mw", "macro_power_mw"] + [f"{part}_power_mw" for part in PARTS]:
        if name not in figures:
            fail(f"{report_path}: no figure {name}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("columns", type=Path, help="folder of the per-instance runs")
    parser.add_argument("tile_report", type=Path, help="the tile level's own sign-off report")
    parser.add_argument("top_report", type=Path, help="the block's sign-off report")
    parser.add_argument("--run", required=True)
    args = parser.parse_args()

    tile = power_figures(args.tile_report)
    top = power_figures(args.top_report)
    rows = []
    for index in range(TILES):
        figures = power_figures(args.columns / f"{args.level}_u_tile_{index}" / "report.json")
        rows.append((index, figures))

    # The sign-off's own run reads u_tile_0, so that instance must repeat it
    if abs(rows[0][1]["power_mw"] - tile["power_mw"]) > 1e-6:
        fail(f"u_tile_0 gives {rows[0][1]['power_mw']:.4f} mW, the level's run {tile['power_mw']:.4f} mW")

    top_logic = top["power_mw"] - top["macro_power_mw"]
    memories = top["macro_power_mw"] - TILES * tile["power_mw"]
    tiles_sum = sum(figures["power_mw"] for _, figures in rows)

    out = []
    out.append(f"Tile power by instance ({args.run}, mW):")
    out.append("")
    out.append(".. table:: Tile power by instance and column")
    out.append("")
    rule = "   ==========  ======  =======  =======  ==========  =============  ==========="
    out.append(rule)
    out.append("   Instance    Column  Total    Clock    Sequential  Combinational  To u_tile_0")
    out.append(rule)
    for index, figures in rows:
        change = figures["power_mw"] / rows[0][1]["power_mw"] - 1.0
        out.append(f"   u_tile_{index:<3d} {index % COLUMNS:6d}  {figures['power_mw']:7.3f}  "
                   f"{figures['clock_power_mw']:7.3f}  {figures['sequential_power_mw']:10.3f}  "
                   f"{figures['combinational_power_mw']:13.3f}  {100 * change:+10.1f}%")
    out.append(rule)
    out.append("")
    out.append(".. table:: Block power from the tiles' own activity")
    out.append("")
    rule = "   ==========================================  ========"
    out.append(rule)
    out.append("   Part                                        mW")
    out.append(rule)
    out.append(f"   16 tiles, each on its own activity          {tiles_sum:8.2f}")
    out.append(f"   16 tiles at u_tile_0's figure (sign-off)    {TILES * tile['power_mw']:8.2f}")
    out.append(f"   Top logic (sign-off)                        {top_logic:8.2f}")
    out.append(f"   Register files (sign-off)                   {memories:8.2f}")
    out.append(f"   Block, tiles on their own activity          {tiles_sum + top_logic + memories:8.2f}")
    out.append(f"   Block, sign-off                             {top['power_mw']:8.2f}")
    out.append(rule)
    print("\n".join(out))


if __name__ == "__main__":
    main()
