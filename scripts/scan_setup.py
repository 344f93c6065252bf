#!/usr/bin/env python3
# ==============================================================================
# scan_setup.py  chain lengths and cell views for the shift test
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

# Every ASAP7 scan flop has only QN, which feeds the next scan input
INVERTING_SCAN_CELL = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE_LINE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;")

TILE_CROSSING = re.compile(r"^(.+)/scan_in\[(\d+)\]$")
TILE_CHAINS = 8


def fail(message):
    print(f"check-scan: FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_chain_file(path):
    """Chains as {index: [instance, ...]} in shift order"""
    chains = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 5 or not words[0].isdigit() or not words[1].isdigit():
            fail(f"{path}:{number}: unparsed line: {line}")
        chain, position, instance = int(words[0]), int(words[1]), words[2]
        members = chains.setdefault(chain, [])
        if position != len(members):
            fail(f"{path}:{number}: position {position} of chain {chain} out of order")
        members.append(instance)
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def read_cells(path):
    """Cell of every instance of a netlist, by unescaped name"""
    cells = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in text.splitlines():
        match = INSTANCE_LINE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def chain_parity(name, members, cells):
    parity = 0
    for instance in members:
        cell = cells.get(instance)
        if cell is None:
            fail(f"chain {name}: {instance} is not in the netlist")
        if not INVERTING_SCAN_CELL.match(cell):
            fail(f"chain {name}: {instance} is a {cell}, no known scan flop")
        parity ^= 1
    return parity


# ------------------------------------------------------------------------------
# Cell views of the other threshold flavours
# ------------------------------------------------------------------------------

def write_flavour_views(model_files, path):
    """The kit models RVT cells only. LVT and SLVT cells of the same function
    are given here as thin modules around the RVT model."""
    lines = ["// LVT and SLVT cells as RVT models, written by scripts/scan_setup.py", ""]
    count = 0
    for model in model_files:
        base = None
        for line in Path(model).read_text().splitlines():
            match = MODULE_LINE.match(line)
            if match:
                base = match.group(1)
                ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
                directions = {}
                continue
            if base is None:
                continue
            declaration = re.match(r"^\s*(input|output)\s+([^;]+);", line)
            if declaration:
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            elif line.strip().startswith("endmodule"):
                if set(directions) != set(ports):
                    fail(f"{model}: cannot read the ports of {base}_ASAP7_75t_R")
                for flavour in ("L", "SL"):
                    header = f" ({', '.join(ports)})" if ports else ""
                    lines.append(f"module {base}_ASAP7_75t_{flavour}{header};")
                    lines.extend(f"  {directions[port]} {port};" for port in ports)
                    connections = ", ".join(f".{port}({port})" for port in ports)
                    lines.append(f"  {base}_ASAP7_75t_R rvt ({connections});")
                    lines.append("endmodule")
                    lines.append("")
                    count += 1
                base = None
    if count == 0:
        fail("no RVT cell models found")
    Path(path).write_text("\n".join(lines))
    return count


# ------------------------------------------------------------------------------
# Chain table for the testbench
# ------------------------------------------------------------------------------

def write_table(path, lengths, parities):
    count = len(lengths)
    text = [
        "// Scan chains of the level under test, written by scripts/scan_setup.py",
        f"localparam int CHAIN_COUNT = {count};",
        f"localparam int CHAIN_LENGTH [{count}] = '{{{', '.join(str(n) for n in lengths)}}};",
        f"localparam bit CHAIN_INVERTS [{count}] = '{{{', '.join(str(p) for p in parities)}}};",
        "",
    ]
    Path(path).write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["det_tile", "otemanu_det"])
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-chains")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-chains")
    parser.add_argument("--models", nargs="+")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Cell views, once for every level
    if arguments.models:
        views = write_flavour_views(arguments.models, out / "flavour_cells.v")
        print(f"check-scan: flavour views {views}")
    if not arguments.level:
        return
    if not arguments.tile_netlist or not arguments.tile_chains:
        fail("a level needs --tile-netlist and --tile-chains")

    tile_chains = read_chain_file(arguments.tile_chains)
    tile_cells = read_cells(arguments.tile_netlist)
    if sorted(tile_chains) != list(range(TILE_CHAINS)):
        fail(f"{arguments.tile_chains} holds chains {sorted(tile_chains)}, not 0 to {TILE_CHAINS - 1}")
    tile_lengths = [len(tile_chains[k]) for k in range(TILE_CHAINS)]
    tile_parities = [chain_parity(f"tile {k}", tile_chains[k], tile_cells) for k in range(TILE_CHAINS)]

    if arguments.level == "det_tile":
        lengths, parities = tile_lengths, tile_parities
    else:
        if not arguments.top_netlist or not arguments.top_chains:
            fail("the top needs --top-netlist and --top-chains")
        top_chains = read_chain_file(arguments.top_chains)
        top_cells = read_cells(arguments.top_netlist)
        if sorted(top_chains) != list(range(len(top_chains))):
            fail(f"{arguments.top_chains} holds chains {sorted(top_chains)}, not 0 to {len(top_chains) - 1}")
        lengths = []
        parities = []

        # A row chain lists the tile scan inputs that it enters, and each
        # stands for that tile chain as the tile's chain file gives it
        for chain in range(len(top_chains)):
            length = 0
            parity = 0
            for member in top_chains[chain]:
                crossing = TILE_CROSSING.match(member)
                if crossing:
                    bit = int(crossing.group(2))
                    if bit >= TILE_CHAINS:
                        fail(f"chain {chain} enters {member}, which the tile does not have")
                    length += tile_lengths[bit]
                    parity ^= tile_parities[bit]
                else:
                    length += 1
                    parity ^= chain_parity(f"top {chain}", [member], top_cells)
            lengths.append(length)
            parities.append(parity)

    write_table(out / "scan_chains.svh", lengths, parities)
    print(f"check-scan-{arguments.level}: chains {len(lengths)}, lengths {' '.join(map(str, lengths))}")
    print(f"check-scan-{arguments.level}: inverting chains {sum(parities)}")


if __name__ == "__main__":
    main()
