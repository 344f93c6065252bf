#!/usr/bin/env python3
# ==============================================================================
# bad_input.py  damaged view copies for the checks' failure runs
# ==============================================================================

import argparse
import re
import sys


def fail(message):
    print(f"bad-input: FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def write(path, text):
    with open(path, "w") as target:
        target.write(text)


# ------------------------------------------------------------------------------
# LEF: one pin moved by one track, or two pins swapped
# ------------------------------------------------------------------------------

def layer_track(tech_text, layer):
    match = re.search(rf"^LAYER {re.escape(layer)}\s*$(.*?)^END {re.escape(layer)}\s*$", tech_text, re.M | re.S)
    if not match:
        fail(f"no layer {layer} in the technology LEF")
    direction = re.search(r"^\s*DIRECTION\s+(\w+)", match.group(1), re.M)
    pitch = re.search(r"^\s*PITCH\s+([\d.]+)", match.group(1), re.M)
    if not direction or not pitch:
        fail(f"layer {layer} has no DIRECTION or PITCH")
    return direction.group(1), float(pitch.group(1))


def move_pin(arguments):
    text = read(arguments.input)
    pin = re.search(rf"^(\s*PIN {re.escape(arguments.pin)}\s*\n)(.*?)(^\s*END {re.escape(arguments.pin)}\s*$)",
                    text, re.M | re.S)
    if not pin:
        fail(f"no pin {arguments.pin} in {arguments.input}")
    layers = set(re.findall(r"^\s*LAYER\s+(\S+)", pin.group(2), re.M))
    if len(layers) != 1:
        fail(f"pin {arguments.pin} has shapes on {sorted(layers)}, not on one layer")
    layer = layers.pop()
    direction, pitch = layer_track(read(arguments.tech), layer)

    # Across the layer's direction, which is where its tracks lie
    axis = 1 if direction == "HORIZONTAL" else 0

    def shifted(match):
        values = [float(value) for value in match.group(2).split()]
        values[axis] += pitch
        values[axis + 2] += pitch
        return match.group(1) + " ".join(number(value) for value in values) + match.group(3)

    body, count = re.subn(r"(RECT\s+)([-\d.\s]+?)(\s*;)", shifted, pin.group(2))
    if count == 0:
        fail(f"pin {arguments.pin} has no RECT")
    write(arguments.output, text[:pin.start(2)] + body + text[pin.end(2):])
    print(f"bad-input: {arguments.pin} moved by one {layer} track ({pitch} um) in {arguments.output}")


def swap_pins(arguments):
    text = read(arguments.input)
    ports = []
    for name in (arguments.pin, arguments.other):
        pin = re.search(rf"^\s*PIN {re.escape(name)}\s*\n.*?^(\s*PORT\s*\n.*?^\s*END\s*\n).*?^\s*END {re.escape(name)}\s*$",
                        text, re.M | re.S)
        if not pin:
            fail(f"no pin {name} with a PORT in {arguments.input}")
        ports.append((pin.start(1), pin.end(1), pin.group(1)))
    (first_start, first_end, first_port), (second_start, second_end, second_port) = sorted(ports)
    text = text[:first_start] + second_port + text[first_end:second_start] + first_port + text[second_end:]
    write(arguments.output, text)
    print(f"bad-input: the shapes of {arguments.pin} and {arguments.other} swapped in {arguments.output}")


# ------------------------------------------------------------------------------
# Liberty: one clock-to-output arc made slower, or one pin's arcs removed
# ------------------------------------------------------------------------------

def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces in the Liberty file")


def slow_arc(arguments):
    text = read(arguments.input)
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not unit:
        fail(f"no time_unit of 1ps or 1ns in {arguments.input}")
    offset = arguments.offset if unit.group(1) == "ps" else arguments.offset / 1000
    pin = re.search(rf'pin\("?{re.escape(arguments.pin)}"?\)\s*\{{', text)
    if not pin:
        fail(f"no pin {arguments.pin} in {arguments.input}")
    pin_end = group_end(text, pin.start())

    # The late arc of the clock edge: the early one carries an sdf_cond
    arc = None
    for timing in re.finditer(r"timing\(\)\s*\{", text[pin.start():pin_end]):
        start = pin.start() + timing.start()
        end = group_end(text, start)
        group = text[start:end]
        if re.search(r"timing_type\s*:\s*rising_edge", group) and "sdf_cond" not in group:
            arc = (start, end)
            break
    if arc is None:
        fail(f"pin {arguments.pin} has no late rising_edge arc")

    def slower(match):
        numbers = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                         lambda value: number(float(value.group(0)) + offset), match.group(2))
        return match.group(1) + numbers + match.group(3)

    group = text[arc[0]:arc[1]]
    damaged, count = re.subn(r"(cell_(?:rise|fall)\(\w+\)\s*\{\s*values\()([^)]*)(\))", slower, group)
    if count != 2:
        fail(f"the arc of {arguments.pin} has {count} delay tables, not cell_rise and cell_fall")
    write(arguments.output, text[:arc[0]] + damaged + text[arc[1]:])
    print(f"bad-input: clock to {arguments.pin} {arguments.offset:+g} ps in {arguments.output}")


def drop_arcs(arguments):
    text = read(arguments.input)
    pin = re.search(rf'pin\("?{re.escape(arguments.pin)}"?\)\s*\{{', text)
    if not pin:
        fail(f"no pin {arguments.pin} in {arguments.input}")
    pin_end = group_end(text, pin.start())
    arcs = []
    for timing in re.finditer(r"timing\(\)\s*\{", text[pin.start():pin_end]):
        start = pin.start() + timing.start()
        arcs.append((start, group_end(text, start)))
    if not arcs:
        fail(f"pin {arguments.pin} has no arc")
    for start, end in reversed(arcs):
        text = text[:start] + text[end:]
    write(arguments.output, text)
    print(f"bad-input: {len(arcs)} arcs of {arguments.pin} removed in {arguments.output}")


# ------------------------------------------------------------------------------
# SDC: one port delay changed, or one port renamed
# ------------------------------------------------------------------------------

def port_lines(lines, port):
    target = f"[get_ports {{{port}}}]"
    return [index for index, line in enumerate(lines) if line.rstrip().endswith(target)]


def change_delay(arguments):
    lines = read(arguments.input).split("\n")
    side = f" -{arguments.side} "
    found = [index for index in port_lines(lines, arguments.port)
             if lines[index].startswith(("set_input_delay ", "set_output_delay ")) and side in lines[index]]
    if len(found) != 1:
        fail(f"{len(found)} -{arguments.side} delays of {arguments.port}, not one")
    words = lines[found[0]].split(" ", 2)
    words[1] = f"{float(words[1]) + arguments.offset:.3f}"
    lines[found[0]] = " ".join(words)
    write(arguments.output, "\n".join(lines))
    print(f"bad-input: -{arguments.side} delay of {arguments.port} {arguments.offset:+g} ps in {arguments.output}")


def rename_port(arguments):
    lines = read(arguments.input).split("\n")
    found = port_lines(lines, arguments.port)
    if not found:
        fail(f"no constraint names {arguments.port}")
    for index in found:
        lines[index] = lines[index].replace(f"{{{arguments.port}}}", f"{{{arguments.name}}}")
    write(arguments.output, "\n".join(lines))
    print(f"bad-input: {arguments.port} named {arguments.name} in {len(found)} lines of {arguments.output}")


# ------------------------------------------------------------------------------
# SDC: one port held constant
# ------------------------------------------------------------------------------

def hold_port(arguments):
    text = read(arguments.input)
    if f"{{{arguments.port}}}" not in text:
        fail(f"no port {arguments.port} in {arguments.input}")
    line = f"set_case_analysis {arguments.value} [get_ports {{{arguments.port}}}]"
    write(arguments.output, text.rstrip("\n") + "\n" + line + "\n")
    print(f"bad-input: {line} added")


# ------------------------------------------------------------------------------
# Outline: an obstruction or a shape past the block's edge
# ------------------------------------------------------------------------------

def stretch_obstruction(arguments):
    text = read(arguments.input)
    start = text.find("\n  OBS")
    if start < 0:
        fail(f"no OBS in {arguments.input}")
    match = re.compile(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;").search(text, start)
    if not match:
        fail(f"no obstruction RECT in {arguments.input}")
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    stretched = f"RECT  {number(x0)} {number(y0 - arguments.offset)} {number(x1)} {number(y1)} ;"
    write(arguments.output, text[:match.start()] + stretched + text[match.end():])
    print(f"bad-input: first obstruction reaches {number(arguments.offset)} um past the south edge")


def outside_shape(arguments):
    import klayout.db as db
    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"no cell {arguments.top} in {arguments.input}")
    layer, datatype = (int(value) for value in arguments.layer.split("/"))
    box = db.DBox(1.0, -arguments.offset, 2.0, 0.5)
    top.shapes(layout.layer(layer, datatype)).insert(box)
    layout.write(arguments.output)
    print(f"bad-input: shape {box} added on {arguments.layer} of {arguments.top}")


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Writes a damaged copy of a view.")
    commands = parser.add_subparsers(dest="command", required=True)

    # Every command reads one view and writes its damaged copy
    def add(name, run):
        command = commands.add_parser(name)
        command.add_argument("input")
        command.add_argument("output")
        command.set_defaults(run=run)
        return command

    command = add("move-pin", move_pin)
    command.add_argument("--pin", required=True)
    command.add_argument("--tech", required=True)

    command = add("swap-pins", swap_pins)
    command.add_argument("--pin", required=True)
    command.add_argument("--other", required=True)

    command = add("slow-arc", slow_arc)
    command.add_argument("--pin", required=True)
    command.add_argument("--offset", type=float, required=True)

    command = add("drop-arcs", drop_arcs)
    command.add_argument("--pin", required=True)

    command = add("change-delay", change_delay)
    command.add_argument("--port", required=True)
    command.add_argument("--side", choices=("max", "min"), required=True)
    command.add_argument("--offset", type=float, required=True)

    command = add("rename-port", rename_port)
    command.add_argument("--port", required=True)
    command.add_argument("--name", required=True)

    command = add("hold-port", hold_port)
    command.add_argument("--port", required=True)
    command.add_argument("--value", choices=("0", "1"), required=True)

    command = add("stretch-obstruction", stretch_obstruction)
    command.add_argument("--offset", type=float, required=True)

    command = add("outside-shape", outside_shape)
    command.add_argument("--top", required=True)
    command.add_argument("--layer", required=True, help="GDS layer/datatype")
    command.add_argument("--offset", type=float, required=True)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
