#!/usr/bin/env python3
# ==============================================================================
# eco_splice.py  changed layout against the base and the routed nets
# ==============================================================================

import re
import sys

SECTION_START = re.compile(r"^(VIAS|NETS) (\d+) ;$")
ENTRY_START = re.compile(r"^\s*- (\S+)")


def fail(message):
    print(f"eco_splice: {message}", file=sys.stderr)
    sys.exit(1)


def read_sections(path):
    """Lines of a DEF, with the entries of its VIAS and NETS sections by name,
    in their order"""
    with open(path) as handle:
        lines = handle.read().split("\n")
    sections = {}
    index = 0
    while index < len(lines):
        match = SECTION_START.match(lines[index])
        if not match:
            index += 1
            continue
        name = match.group(1)
        start = index
        entries = []
        index += 1
        while not lines[index].startswith(f"END {name}"):
            entry = ENTRY_START.match(lines[index])
            if entry:
                entries.append([entry.group(1), [lines[index]]])
            elif entries:
                entries[-1][1].append(lines[index])
            else:
                fail(f"{path}:{index + 1}: a line before the first entry of {name}")
            index += 1
        if len(entries) != int(match.group(2)):
            fail(f"{path}: {name} declares {match.group(2)} entries and holds {len(entries)}")
        sections[name] = (start, index, entries)
        index += 1
    for name in ("VIAS", "NETS"):
        if name not in sections:
            fail(f"{path} has no {name} section")
    return lines, sections


def main():
    if len(sys.argv) != 5:
        fail("usage: eco_splice.py BASE_DEF ROUTED_DEF NET_LIST CHANGED_DEF")
    base_path, routed_path, list_path, changed_path = sys.argv[1:]

    base_lines, base = read_sections(base_path)
    _, routed = read_sections(routed_path)
    with open(list_path) as handle:
        changed = [line.strip() for line in handle if line.strip()]

    # Nets of the change come from the routed DEF, every other from the base
    routed_nets = dict((name, text) for name, text in routed["NETS"][2])
    base_names = [name for name, _ in base["NETS"][2]]
    for name in changed:
        if name not in routed_nets:
            fail(f"net {name} is not among the routed DEF's nets")
    nets = []
    for name, text in base["NETS"][2]:
        if name in changed:
            nets.append((name, routed_nets[name]))
        else:
            nets.append((name, text))
    added = [name for name in changed if name not in base_names]
    for name in added:
        nets.append((name, routed_nets[name]))

    # Generated vias that the new wiring uses and the base lacks
    base_vias = dict((name, text) for name, text in base["VIAS"][2])
    routed_vias = dict((name, text) for name, text in routed["VIAS"][2])
    used = set()
    for name in changed:
        for line in routed_nets[name]:
            used.update(re.findall(r"\)\s+(\S+)(?=\s*(?:;|$|\())", line))
    new_vias = []
    for via in sorted(used):
        if via in routed_vias and via not in base_vias:
            new_vias.append((via, routed_vias[via]))
        elif via in routed_vias and routed_vias[via] != base_vias[via]:
            fail(f"via {via} differs between the base and the routed DEF")

    vias_start, vias_end, via_entries = base["VIAS"]
    nets_start, nets_end, _ = base["NETS"]
    if not vias_end < nets_start:
        fail("the base's VIAS section does not come before its NETS section")
    output = base_lines[:vias_start]
    output.append(f"VIAS {len(via_entries) + len(new_vias)} ;")
    for _, text in via_entries + new_vias:
        output.extend(text)
    output.extend(base_lines[vias_end:nets_start])
    output.append(f"NETS {len(nets)} ;")
    for _, text in nets:
        output.extend(text)
    output.extend(base_lines[nets_end:])

    # The changed layout must be the base with the routed nets in place of
    # its own, net for net, and every other line as it was
    actual_lines, actual = read_sections(changed_path)
    expected_nets = dict(nets)
    actual_nets = dict((name, text) for name, text in actual["NETS"][2])
    if sorted(expected_nets) != sorted(actual_nets):
        missing = sorted(set(expected_nets) - set(actual_nets))[:5]
        extra = sorted(set(actual_nets) - set(expected_nets))[:5]
        fail(f"{changed_path}: nets missing {missing}, unexpected {extra}")
    for name, text in expected_nets.items():
        if actual_nets[name] != text:
            fail(f"{changed_path}: net {name} differs from the {'routed' if name in changed else 'base'} DEF")
    start, end, _ = actual["NETS"]
    expected_outside = output[:output.index(f"NETS {len(nets)} ;")] + output[output.index("END NETS"):]
    actual_outside = actual_lines[:start] + actual_lines[end:]
    for number, (expected_line, actual_line) in enumerate(zip(expected_outside, actual_outside), 1):
        if expected_line != actual_line:
            fail(f"{changed_path}: outside the nets, '{actual_line.strip()}' where '{expected_line.strip()}' was expected")
    if len(expected_outside) != len(actual_outside):
        fail(f"{changed_path} has {len(actual_outside)} lines outside the nets, expected {len(expected_outside)}")
    print(f"eco_splice: {changed_path} is the base with {len(changed) - len(added)} nets replaced, "
          f"{len(added)} added and {len(new_vias)} vias added, and no other line changed")


if __name__ == "__main__":
    main()
