#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py  sign-off power of a level by unit and net
# ==============================================================================

import argparse
import gzip
import json
import re
import sys
from pathlib import Path


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    try:
        if path.suffix == ".gz":
            with gzip.open(path, "rt") as source:
                return source.read()
        return path.read_text()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        fail(f"cannot read {path}: {error}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ------------------------------------------------------------------------------
# Sign-off figures and instance table
# ------------------------------------------------------------------------------

FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "internal_power_mw", "switching_power_mw",
           "leakage_power_mw", "macro_power_mw", "workload_ns"]


def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    try:
        figures = report["checks"]["power"]["figures"]
    except (KeyError, TypeError):
        fail(f"{path}: no checks.power.figures")
    values = {}
    for name in FIGURES:
        entry = figures.get(name)
        if not isinstance(entry, dict) or not isinstance(entry.get("value"), (int, float)):
            fail(f"{path}: checks.power.figures.{name} is missing")
        values[name] = float(entry["value"])
    values["top"] = report.get("top")
    return values


INSTANCE_HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"


def read_instances(path):
    lines = read_text(path).split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0] != INSTANCE_HEADER:
        fail(f"{path}: the header is not '{INSTANCE_HEADER}'")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path} line {number}: unparsed line {line[:100]!r}")
        if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
            fail(f"{path} line {number}: internal, switching and leakage do not add to the total")
        if fields[0] in rows:
            fail(f"{path} line {number}: instance {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    return rows


# ------------------------------------------------------------------------------
# Power setup of the sign-off run
# ------------------------------------------------------------------------------

def read_library_list(path):
    text = read_text(path)
    found = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not found:
        fail(f"{path}: no library list (set ::so::libs)")
    libraries = re.findall(r'"([^"]+)"', found.group(1))
    if not libraries:
        fail(f"{path}: the library list is empty")
    return libraries


def read_port_loads(path):
    loads = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("set_driving_cell "):
            continue
        found = re.fullmatch(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", line)
        if not found:
            fail(f"{path} line {number}: unparsed line {line[:100]!r}")
        loads[found.group(2)] = float(found.group(1)) * 1000.0
    return loads


def read_period(path):
    found = re.search(r"^create_clock -name clk -period (\S+) \[get_ports \{clk\}\]$",
                      read_text(path), re.M)
    if not found:
        fail(f"{path}: no create_clock for clk")
    return float(found.group(1))


# ------------------------------------------------------------------------------
# Liberty pins
# ------------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*"?([^;"\n]*?)"?\s*;')


def read_liberty(path, wanted, cells):
    text = read_text(path)
    starts = [(found.start(), found.group(1)) for found in
              re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text, re.M)]
    head = text[:starts[0][0]] if starts else text
    voltage = re.search(r"\bnom_voltage\s*:\s*([\d.]+)\s*;", head)
    unit = re.search(r'\bcapacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*"?(\w+)"?\s*\)', head)
    if not voltage or not unit:
        fail(f"{path}: no nom_voltage or capacitive_load_unit")
    scale = float(unit.group(1)) * {"ff": 1.0, "pf": 1000.0}.get(unit.group(2).lower(), 0.0)
    if not scale:
        fail(f"{path}: unknown capacitance unit {unit.group(2)}")
    types = {}
    for found in re.finditer(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', head):
        bits = dict(re.findall(r"\b(bit_from|bit_to)\s*:\s*(\d+)", found.group(2)))
        if len(bits) == 2:
            types[found.group(1)] = (int(bits["bit_from"]), int(bits["bit_to"]))

    ends = [start for start, _ in starts[1:]] + [len(text)]
    for (start, name), end in zip(starts, ends):
        if name not in wanted or name in cells:
            continue
        cells[name] = parse_cell(text[start:end], scale, types, path, name)
    return float(voltage.group(1))


def parse_cell(block, scale, types, path, name):
    cell = {"pins": {}, "flop": False, "gate": False, "macro": False}
    stack = []
    pending_buses = []
    for found in LIBERTY_TOKEN.finditer(block):
        if found.group(1):
            kind, argument = found.group(1), found.group(2).strip().strip('"')
            record = {"kind": kind, "name": argument}
            if kind in ("ff", "latch"):
                cell["flop"] = True
            if kind == "pin" and stack and stack[-1]["kind"] == "bus":
                record["bus"] = stack[-1]
            stack.append(record)
        elif found.group(3):
            if not stack:
                break
            record = stack.pop()
            if record["kind"] == "pin" and len(stack) == 1:
                cell["pins"][record["name"]] = record
            elif record["kind"] == "pin" and "bus" in record:
                cell["pins"][record["name"]] = record
                record["bus"]["has_pins"] = True
            elif record["kind"] == "bus":
                pending_buses.append(record)
            if not stack:
                break
        else:
            key, value = found.group(4), found.group(5).strip()
            if key == "clock_gating_integrated_cell":
                cell["gate"] = True
            elif stack and stack[-1]["kind"] in ("pin", "bus") and key in (
                    "direction", "capacitance", "bus_type", "clock"):
                stack[-1][key] = value

    # bus bits without pin groups of their own
    for bus in pending_buses:
        if bus.get("has_pins"):
            continue
        if bus.get("bus_type") not in types:
            fail(f"{path}: cell {name} bus {bus['name']} has no bit range")
        first, last = types[bus["bus_type"]]
        for bit in range(min(first, last), max(first, last) + 1):
            cell["pins"][f"{bus['name']}[{bit}]"] = {"kind": "pin", "bus": bus}

    pins = {}
    for pin_name, record in cell["pins"].items():
        bus = record.get("bus", {})
        direction = record.get("direction", bus.get("direction"))
        capacitance = record.get("capacitance", bus.get("capacitance", "0"))
        if direction == "internal":
            continue
        if direction not in ("input", "output", "inout"):
            fail(f"{path}: cell {name} pin {pin_name} has no direction")
        try:
            capacitance = float(capacitance) * scale
        except ValueError:
            fail(f"{path}: cell {name} pin {pin_name} capacitance {capacitance!r}")
        pins[pin_name] = {"direction": direction, "capacitance": capacitance,
                          "clock": record.get("clock") == "true"}
    cell["pins"] = pins
    cell["macro"] = not re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", name)
    return cell


# ------------------------------------------------------------------------------
# Structural netlist
# ------------------------------------------------------------------------------

NETLIST_TOKEN = re.compile(
    r"(\s+|//[^\n]*|/\*.*?\*/)"
    r"|\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\[\s*\d+\s*(?::\s*\d+\s*)?\])"
    r"|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|([(){},.;])", re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    for found in NETLIST_TOKEN.finditer(text):
        if found.start() != position:
            break
        position = found.end()
        if found.group(1):
            continue
        if found.group(2):
            tokens.append(("name", found.group(2)))
        elif found.group(3):
            tokens.append(("name", found.group(3)))
        elif found.group(4):
            tokens.append(("select", re.sub(r"\s", "", found.group(4))))
        elif found.group(5):
            tokens.append(("number", found.group(5)))
        else:
            tokens.append(("mark", found.group(6)))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        fail(f"{path} line {line}: unparsed text {text[position:position + 60]!r}")
    return tokens


def read_netlist(path):
    tokens = tokenize(read_text(path), path)
    index = 0
    ports = {}
    buses = {}
    instances = {}
    module = None

    def take(kind=None, value=None):
        nonlocal index
        if index >= len(tokens):
            fail(f"{path}: the netlist ends inside a statement")
        token = tokens[index]
        if (kind and token[0] != kind) or (value and token[1] != value):
            fail(f"{path}: unparsed statement near {' '.join(t[1] for t in tokens[max(0, index - 6):index + 6])!r}")
        index += 1
        return token[1]

    def peek():
        return tokens[index] if index < len(tokens) else ("end", "")

    def bits_of(name, select):
        if select:
            bounds = [int(value) for value in select[1:-1].split(":")]
            if len(bounds) == 1:
                return [f"{name}[{bounds[0]}]"]
            step = -1 if bounds[0] > bounds[1] else 1
            return [f"{name}[{bit}]" for bit in range(bounds[0], bounds[1] + step, step)]
        if name in buses:
            return bits_of(name, f"[{buses[name][0]}:{buses[name][1]}]")
        return [name]

    def net_reference():
        kind, value = peek()
        if kind == "number":
            fail(f"{path}: constant {value} in a connection is not supported")
        name = take("name")
        select = take("select") if peek()[0] == "select" else None
        return bits_of(name, select)

    while index < len(tokens):
        word = take("name")
        if word == "module":
            module = take("name")
            take("mark", "(")
            while peek()[1] != ")":
                take()
            take("mark", ")")
            take("mark", ";")
        elif word in ("input", "output", "inout", "wire"):
            select = take("select") if peek()[0] == "select" else None
            names = [take("name")]
            while peek()[1] == ",":
                take("mark", ",")
                names.append(take("name"))
            take("mark", ";")
            for name in names:
                if select:
                    buses[name] = tuple(int(value) for value in select[1:-1].split(":"))
                if word != "wire":
                    for bit in bits_of(name, None):
                        ports[bit] = word
        elif word == "endmodule":
            if module is None:
                fail(f"{path}: endmodule without a module")
        elif word in ("assign", "parameter", "localparam", "supply0", "supply1", "tri"):
            fail(f"{path}: statement '{word}' is not supported in a flat netlist")
        else:
            cell = word
            instance = take("name")
            take("mark", "(")
            pins = {}
            while peek()[1] != ")":
                take("mark", ".")
                pin = take("name")
                take("mark", "(")
                nets = []
                if peek()[1] == "{":
                    take("mark", "{")
                    nets.extend(net_reference())
                    while peek()[1] == ",":
                        take("mark", ",")
                        nets.extend(net_reference())
                    take("mark", "}")
                elif peek()[1] != ")":
                    nets.extend(net_reference())
                take("mark", ")")
                if nets:
                    pins[pin] = nets
                if peek()[1] == ",":
                    take("mark", ",")
            take("mark", ")")
            take("mark", ";")
            if instance in instances:
                fail(f"{path}: instance {instance} is declared twice")
            instances[instance] = (cell, pins)
    if module is None:
        fail(f"{path}: no module")
    return module, ports, instances


# ------------------------------------------------------------------------------
# Activity and parasitics
# ------------------------------------------------------------------------------

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
ACTIVITY_FOOTER = [re.compile(pattern) for pattern in (
    r"foreach \{objects setter\} \[list .*\] \{",
    r"foreach object \$objects \{",
    r"set name \[string map .*\]",
    r"if \{\[info exists ::so::activity\(\$name\)\]\} \{ \$setter \$object \{\*\}\$::so::activity\(\$name\) \}",
    r"\}")]


def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        stripped = line.strip()
        if not stripped:
            continue
        found = ACTIVITY_LINE.fullmatch(stripped)
        if found:
            try:
                activity[unescape(found.group(1))] = (float(found.group(2)), float(found.group(3)))
            except ValueError:
                fail(f"{path} line {number}: unparsed line {line[:100]!r}")
            continue
        if not any(pattern.fullmatch(stripped) for pattern in ACTIVITY_FOOTER):
            fail(f"{path} line {number}: unparsed line {line[:100]!r}")
    if "clk" not in activity:
        fail(f"{path}: no activity for clk")
    return activity


def read_spef(path):
    spef_path = Path(path)
    if not spef_path.is_file():
        fail(f"missing file {path}")
    capacitance = {}
    names = {}
    unit = None
    pin_caps = None
    in_map = False
    opener = gzip.open if spef_path.suffix == ".gz" else open
    with opener(spef_path, "rt") as source:
        for number, line in enumerate(source, 1):
            if line.startswith("*D_NET "):
                fields = line.split()
                try:
                    net = unescape(names.get(fields[1], fields[1]))
                    capacitance[net] = float(fields[2]) * unit
                    if len(fields) != 3:
                        raise ValueError
                except (ValueError, TypeError, IndexError):
                    fail(f"{path} line {number}: unparsed line {line.strip()[:100]!r}")
                in_map = False
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith(("*PORTS", "*POWER", "*GROUND")):
                fields = line.split()
                if len(fields) != 2 or not re.fullmatch(r"\*\d+", fields[0]):
                    fail(f"{path} line {number}: unparsed line {line.strip()[:100]!r}")
                names[fields[0]] = fields[1]
            elif line.startswith(("*PORTS", "*POWER", "*GROUND")):
                in_map = False
            elif line.startswith("*C_UNIT"):
                fields = line.split()
                factor = {"FF": 1.0, "PF": 1000.0}.get(fields[-1].upper()) if len(fields) == 3 else None
                if factor is None:
                    fail(f"{path} line {number}: unparsed line {line.strip()[:100]!r}")
                unit = float(fields[1]) * factor
            elif line.startswith("*DESIGN_FLOW"):
                found = re.search(r'"PIN_CAP (\w+)"', line)
                pin_caps = found.group(1) if found else None
    if unit is None or not capacitance:
        fail(f"{path}: no *C_UNIT or no *D_NET")

    # Net totals must hold wire and coupling only, so that pin caps can be added from Liberty
    if pin_caps != "NONE":
        fail(f"{path}: net totals must be wire only (PIN_CAP NONE), the file says {pin_caps}")
    return capacitance


# ------------------------------------------------------------------------------
# Groups by instance name
# ------------------------------------------------------------------------------

def tile_rules():
    rules = [
        ("reset", "Reset and position registers", None, r"(reset|index\[\d+\])\$"),
        ("sample_hop", "Sample hop", None, r"sample_hop_|u_sample_hop_gate\."),
        ("config_hop", "Configuration hop", None, r"config_hop_|u_config_hop_gate\."),
        ("configuration", "Configuration slice (u_configuration)", None, r"u_configuration\."),
    ]
    for stage in range(1, 8):
        rules.append((f"align_{stage}", f"Column alignment, stage {stage}", "Column alignment",
                      ("stage", stage)))

    # The low-power build's alignment: entries, stage 7, valid line and pointer
    rules += [
        ("align_entries", "Column alignment, buffer entries", "Column alignment",
         r"u_alignment\.(entry_word\[|g_entry\[)"),
        ("align_last", "Column alignment, stage 7", "Column alignment",
         r"u_alignment\.(last_word\[|u_last_gate\.)"),
        ("align_control", "Column alignment, valid line and pointer", "Column alignment",
         r"u_alignment\.(line_valid|pointer)\["),
    ]
    rules += [
        ("residual", "Residuals (u_residual)", None, r"u_residual\."),
        ("products", "Predictor products (u_products)", None, r"u_products\."),
    ]
    for branch in range(4):
        rules.append((f"branch_{branch}", f"Branch metrics, g_branch[{branch}]", "Branch-metric units",
                      rf"g_branch\[{branch}\]\."))
    rules += [
        ("adjacent", "Adjacent slicer (u_adjacent)", None, r"u_adjacent\."),
        ("output", "Output register (bm_metric, bm_adj)", None, r"(bm_metric|bm_adj)\[\d+\]\$"),
        ("stage", "Stage valid bits and stage clock gates", None,
         r"stage_valid\[\d+\]\$|g_stage_gate\[\d+\]\."),
        ("clock", "Clock tree buffers", None, r"clkbuf_|clock_root_delay\d+$"),
    ]
    return rules


def top_rules():
    return [
        ("port", "Sample port (u_sample_port)", None, r"u_sample_port\."),
        ("acs_spine", "ACS array, spine registers (g_spine)", "ACS array", r"u_acs_array\.g_spine\["),
        ("acs_metric", "ACS array, path metrics (g_metric)", "ACS array", r"u_acs_array\.g_metric\["),
        ("acs_decision", "ACS array, decision word", "ACS array",
         r"u_acs_array\.(decision_word\[|u_decision_gate\.)"),
        ("best", "Best-state search", None, r"u_best_state_search\."),
        ("trace_valid", "Traceback, valid map", "Traceback", r"u_traceback\.u_valid_map\."),
        ("trace_records", "Traceback, sector records", "Traceback", r"u_traceback\.u_sector_records\."),
        ("trace_pointers", "Traceback, pointers and record copies", "Traceback",
         r"u_traceback\.(?!u_sram_)"),
        ("reversal", "Reversal buffer (reordering)", None, r"u_reversal_buffer\."),
        ("marker", "Marker pipeline", None, r"u_marker_pipeline\."),
        ("ring", "Configuration ring", None, r"u_config_ring\."),
        ("reset", "Reset tree", None, r"u_reset_tree\."),
        ("sram_clock", "SRAM clock buffers", None, r"sram_clock_buffer_\d+$"),
        ("clock", "Clock tree buffers", None, r"clkbuf_|clock_root_delay\d+$"),
    ]


COMMON_RULES = [
    ("port_buffers", "Port buffers and scan-out gates", None,
     r"(input|output)\d+$|scan_out_(buffer|gate)_\d+$"),
    ("repair_hold", "Repair buffers, hold", "Repair buffers", r"hold\d+$"),
    ("repair_rebuffer", "Repair buffers, rebuffer", "Repair buffers", r"rebuffer\d+$"),
    ("repair_slew", "Repair buffers, slew, fanout and length", "Repair buffers",
     r"(fanout|load_slew|max_length)\d+$"),
]

# Synthesis leaves logic with flat names, and repair renames the gates that it remaps
LOGIC_NAME = re.compile(r"_\d+_|remap\d+")


class Grouping:
    def __init__(self, level):
        named = tile_rules() if level == "tile" else top_rules()
        self.rules = []
        for key, label, unit, pattern in named + COMMON_RULES:
            matcher = pattern if isinstance(pattern, tuple) else re.compile(pattern)
            self.rules.append((key, matcher))
        self.labels = {key: label for key, label, _, _ in named + COMMON_RULES}
        self.units = {key: unit for key, _, unit, _ in named + COMMON_RULES}
        self.order = [key for key, _, _, _ in named]
        self.order += ["spares"] + [key for key, _, _, _ in COMMON_RULES]
        self.order += ["ties", "fill", "logic"]
        self.labels.update({
            "spares": "Spare cells (spare_*)",
            "ties": "Tie cells",
            "fill": "Tap and fill cells",
            "logic": "Combinational cells with no register in either cone",
            "tiles": "Tiles, 16 x det_tile at the tile's own figure",
            "srams": "Register files, 4 x fakeregfile_64x64",
        })
        if level == "top":
            self.order += ["tiles", "srams"]
        else:
            self.labels["port_buffers"] = "Port buffers"

    def classify(self, name, cell):
        if name.startswith("spare_"):
            return "spares"
        if cell.startswith(("TIEHI", "TIELO")):
            return "ties"
        if cell.startswith(("TAPCELL", "FILLER")):
            return "fill"
        if cell == "det_tile":
            return "tiles"
        if cell == "fakeregfile_64x64":
            return "srams"
        for key, matcher in self.rules:
            if isinstance(matcher, tuple):
                if alignment_stage(name) == matcher[1]:
                    return key
            elif matcher.match(name):
                return key
        if LOGIC_NAME.fullmatch(name):
            return None
        fail(f"instance {name} ({cell}) matches no group")


def alignment_stage(name):
    found = re.match(r"(delay_valid|delay_sof|g_delay)\[(\d+)\][.$]", name)
    if found:
        return int(found.group(2))
    found = re.match(r"delay_data\[(\d+)\]\$", name)
    if found:
        return int(found.group(1)) // 28 + 1
    return None


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

# Output pins of the ASAP7 standard cells, checked against Liberty below
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


def build_connectivity(ports, instances, cells):
    drivers = {}
    loads = {}
    unknown = sorted({cell for cell, _ in instances.values() if cell not in cells})
    if unknown:
        fail(f"no Liberty cell for {', '.join(unknown[:8])}; pin directions are not guessed")
    for name, (cell, pins) in instances.items():
        library = cells[cell]
        for pin, nets in pins.items():
            if len(nets) == 1 and pin in library["pins"]:
                bits = [pin]
            else:
                bits = [f"{pin}[{len(nets) - 1 - position}]" for position in range(len(nets))]
            for bit, net in zip(bits, nets):
                record = library["pins"].get(bit)
                if record is None:
                    fail(f"cell {cell} has no pin {bit} (instance {name})")
                output = record["direction"] == "output"
                if not library["macro"] and (bit in OUTPUT_PINS) != output:
                    fail(f"cell {cell} pin {bit}: the pin rule and Liberty disagree")
                if record["direction"] == "inout":
                    fail(f"cell {cell} pin {bit} is inout")
                if output:
                    if net in drivers:
                        fail(f"net {net} has two drivers")
                    drivers[net] = (name, bit)
                else:
                    loads.setdefault(net, []).append((name, bit))
    for port, direction in ports.items():
        if direction == "input":
            if port in drivers:
                fail(f"input port {port} is driven inside")
            drivers[port] = (None, port)
        elif direction == "output":
            loads.setdefault(port, []).append((None, port))
        else:
            fail(f"port {port} is {direction}")
    return drivers, loads


def outputs_of(drivers):
    outputs = {}
    for net, (name, _) in drivers.items():
        if name is not None:
            outputs.setdefault(name, []).append(net)
    return outputs


def clock_sources(instances, cells, drivers, registers):
    sources = {}
    for name in registers:
        cell, pins = instances[name]
        clock_pins = [pin for pin in pins if cells[cell]["pins"][pin]["clock"]]
        if len(clock_pins) != 1:
            fail(f"register {name} has {len(clock_pins)} clock pins")
        net = pins[clock_pins[0]][0]
        steps = 0
        while True:
            steps += 1
            if net not in drivers or steps > 64:
                fail(f"the clock of {name} cannot be traced to clk or a clock gate")
            driver, pin = drivers[net]
            if driver is None:
                if pin != "clk":
                    fail(f"the clock of {name} comes from port {pin}")
                sources[name] = None
                break
            driver_cell, driver_pins = instances[driver]
            if cells[driver_cell]["gate"]:
                sources[name] = driver
                break
            inputs = [p for p in driver_pins if cells[driver_cell]["pins"][p]["direction"] == "input"]
            if len(inputs) != 1 or not re.match(r"(BUF|INV|CKINV)", driver_cell):
                fail(f"the clock of {name} passes {driver} ({driver_cell}), which is no buffer")
            net = driver_pins[inputs[0]][0]
    return sources


def cones(through, endpoints, step_pins, instances, cells, extra_bits):
    """Register sets reached from every through cell, as bit masks"""
    memo = {}
    for start in through:
        if start in memo:
            continue
        stack = [(start, False)]
        active = set()
        while stack:
            name, expanded = stack.pop()
            if expanded:
                mask = 0
                for target, pin in step_pins(name):
                    if target is None:
                        mask |= extra_bits["port"]
                    elif target in endpoints:
                        mask |= endpoints[target]
                    elif target in memo:
                        mask |= memo[target]
                    elif cells[instances[target][0]]["macro"]:
                        mask |= extra_bits["macro"]
                memo[name] = mask
                active.discard(name)
                continue
            if name in memo:
                continue
            if name in active:
                fail(f"combinational loop through {name}")
            active.add(name)
            stack.append((name, True))
            for target, _ in step_pins(name):
                if target is not None and target in through and target not in memo:
                    if target in active:
                        fail(f"combinational loop through {target}")
                    stack.append((target, False))
    return memo


# ------------------------------------------------------------------------------
# Report fragment
# ------------------------------------------------------------------------------

def table(caption, header, rows, indent="   "):
    widths = [max(len(str(row[column])) for row in [header] + rows)
              for column in range(len(header))]
    rule = indent + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", ""]

    def line(row):
        return (indent + "  ".join(str(value).ljust(width)
                                   for value, width in zip(row, widths))).rstrip()

    lines += [rule, line(header), rule]
    lines += [line(row) for row in rows]
    lines += [rule, ""]
    return lines


def milliwatts(value):
    return f"{value:.3f}"


def percent(value):
    return f"{100.0 * value:.1f}%"


def main():
    parser = argparse.ArgumentParser(description="Breakdown of a level's sign-off power")
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("--signoff", required=True, help="sign-off folder of the level")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--tile-report", help="the tile's report.json (top only)")
    parser.add_argument("--run", required=True, help="name of the run, as in the run table")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        text = breakdown(arguments)
    except Failure as error:
        print(f"power-breakdown: FAIL: {error}", file=sys.stderr)
        return 1
    rule = ".. " + "=" * 76
    banner = f"{rule}\n.. {Path(arguments.output).name}  Power breakdown of {arguments.run}\n{rule}\n\n"
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(banner + text)
    print(f"power-breakdown: wrote {arguments.output}")
    return 0


def breakdown(arguments):
    level = arguments.level
    signoff = Path(arguments.signoff)
    run = arguments.run

    # figures and instance table
    report = read_report(signoff / "report.json")
    rows = read_instances(signoff / "power" / "instances.tsv")
    tile_power = None
    tile_report = None
    if level == "top":
        if not arguments.tile_report:
            fail("the top needs --tile-report, the tile's own report.json")
        tile_report = read_report(arguments.tile_report)
        if tile_report["top"] != "det_tile":
            fail(f"{arguments.tile_report} is the report of {tile_report['top']}, not det_tile")
        tile_power = tile_report["power_mw"]

    # groups by name
    grouping = Grouping(level)
    group_of = {}
    for name, (cell, *_) in rows.items():
        group_of[name] = grouping.classify(name, cell)

    # logic total against the report
    logic_total = report["power_mw"] - report["macro_power_mw"]
    macro_rows = [name for name, group in group_of.items() if group in ("tiles", "srams")]
    logic_sum = sum(rows[name][4] for name in rows if name not in macro_rows) * 1e3
    if abs(logic_sum - logic_total) > 1e-3 * logic_total:
        fail(f"the instance table adds to {logic_sum:.4f} mW of logic, the report's logic "
             f"total (power_mw - macro_power_mw) is {logic_total:.4f} mW, more than 0.1% apart")
    parts = report["clock_power_mw"] + report["sequential_power_mw"] + report["combinational_power_mw"]
    if abs(parts - logic_total) > 1e-3 * logic_total:
        fail(f"clock, sequential and combinational add to {parts:.4f} mW, not {logic_total:.4f} mW")
    sram_rows = [name for name in macro_rows if group_of[name] == "srams"]
    tile_rows = [name for name in macro_rows if group_of[name] == "tiles"]
    sram_table = sum(rows[name][4] for name in sram_rows) * 1e3
    allowance = None
    if level == "top":
        if len(tile_rows) != 16 or len(sram_rows) != 4:
            fail(f"the top holds {len(tile_rows)} tiles and {len(sram_rows)} register files, not 16 and 4")
        allowance = (report["macro_power_mw"] - 16 * tile_power - sram_table) / 4
        if allowance < 0:
            fail(f"the macro figure {report['macro_power_mw']:.3f} mW is below 16 tiles "
                 f"at {tile_power:.3f} mW and the register files")
    elif macro_rows or report["macro_power_mw"] != 0.0:
        fail("the tile holds macros")

    # power setup of the run
    libraries = read_library_list(signoff / "power" / "power.tcl")
    port_loads = read_port_loads(signoff / "power" / "ports.sdc")
    period = read_period(signoff / "power" / "mode.sdc")

    # netlist against the instance table
    module, ports, instances = read_netlist(arguments.netlist)
    if module != report["top"]:
        fail(f"{arguments.netlist} holds {module}, the report is of {report['top']}")
    missing = sorted(set(rows) - set(instances))
    extra = sorted(set(instances) - set(rows))
    if missing or extra:
        fail(f"netlist and instance table differ: {len(missing)} instances only in the table "
             f"({', '.join(missing[:3])}), {len(extra)} only in the netlist ({', '.join(extra[:3])})")
    for name, (cell, *_) in rows.items():
        if instances[name][0] != cell:
            fail(f"instance {name} is {instances[name][0]} in the netlist and {cell} in the table")

    # Liberty
    wanted = {cell for cell, _ in instances.values()}
    cells = {}
    voltages = {}
    for library in libraries:
        voltages[library] = read_liberty(library, wanted, cells)
    # Fill and tap cells have no Liberty view and no connections
    for cell in wanted - set(cells):
        if all(not pins for kind, pins in instances.values() if kind == cell) \
                and cell.startswith(("FILLER", "TAPCELL")):
            cells[cell] = {"pins": {}, "flop": False, "gate": False, "macro": False}
    cell_voltages = {value for path, value in voltages.items() if "asap7sc7p5t" in Path(path).name}
    if len(cell_voltages) != 1:
        fail(f"the standard-cell libraries differ in nom_voltage: {sorted(cell_voltages)}")
    voltage = cell_voltages.pop()

    drivers, loads = build_connectivity(ports, instances, cells)
    activity = read_activity(signoff / "activity" / "activity.tcl")
    wire = read_spef(signoff / "parasitics" / "TT.spef")

    # registers and clock gates
    flops = [name for name, (cell, _) in instances.items() if cells[cell]["flop"]]
    gates = [name for name, (cell, _) in instances.items() if cells[cell]["gate"]]
    for name in flops + gates:
        if group_of[name] is None:
            fail(f"register or clock gate {name} has a flat name and no group")
    sources = clock_sources(instances, cells, drivers, flops + gates)
    for name in flops:
        stage = alignment_stage(name)
        gate = sources[name]
        if level == "tile" and stage and not name.startswith("delay_valid"):
            if gate is None or alignment_stage(gate) != stage:
                fail(f"{name} is taken as alignment stage {stage} but is clocked by {gate}")

    # cones of the combinational cells
    endpoint_list = flops + gates
    endpoints = {name: 1 << position for position, name in enumerate(endpoint_list)}
    extra_bits = {"port": 1 << len(endpoint_list), "macro": 1 << (len(endpoint_list) + 1)}
    register_mask = (1 << len(endpoint_list)) - 1
    through = {name for name, (cell, _) in instances.items()
               if not (cells[cell]["flop"] or cells[cell]["gate"] or cells[cell]["macro"])
               and group_of[name] not in ("ties", "fill", "spares")}
    outputs = outputs_of(drivers)
    inputs = {}
    for name in through:
        cell, pins = instances[name]
        inputs[name] = [net for pin, nets in pins.items()
                        if cells[cell]["pins"][pin]["direction"] == "input" for net in nets]

    def forward(name):
        for net in outputs.get(name, []):
            for target, pin in loads.get(net, []):
                if target is not None and pin in cells[instances[target][0]]["pins"] \
                        and cells[instances[target][0]]["pins"][pin]["clock"]:
                    continue
                yield target, pin

    def backward(name):
        for net in inputs[name]:
            if net in drivers:
                yield drivers[net]

    forward_cones = cones(through, endpoints, forward, instances, cells, extra_bits)
    backward_cones = None
    group_masks = {}
    for name in endpoint_list:
        group_masks[group_of[name]] = group_masks.get(group_of[name], 0) | endpoints[name]
    rank = {key: position for position, key in enumerate(grouping.order)}

    def strongest(mask):
        counts = [(-(mask & group_mask).bit_count(), rank[key], key)
                  for key, group_mask in group_masks.items() if mask & group_mask]
        counts.sort()
        return counts[0][2], len(counts)

    assigned = {}
    split = 0
    by_fanin = 0
    unassigned = 0
    logic_cells = [name for name in rows if group_of[name] is None]
    for name in logic_cells:
        mask = forward_cones[name] & register_mask
        if mask:
            group, reached = strongest(mask)
            split += reached > 1
        else:
            if backward_cones is None:
                backward_cones = cones(through, endpoints, backward, instances, cells, extra_bits)
            mask = backward_cones[name] & register_mask
            if mask:
                group, _ = strongest(mask)
                by_fanin += 1
            else:
                group = "logic"
                unassigned += 1
        assigned[name] = group

    # sums by group
    totals = {key: [0, 0, 0, 0.0, 0.0, 0.0, 0.0] for key in grouping.order}
    for name, (cell, internal, switching, leakage, total) in rows.items():
        key = group_of[name]
        logic = key is None
        if logic:
            key = assigned[name]
        entry = totals[key]
        entry[0] += 1
        entry[1] += int(cells[cell]["flop"])
        entry[2] += int(logic)
        entry[3] += internal * 1e3
        entry[4] += switching * 1e3
        entry[5] += leakage * 1e3
        entry[6] += total * 1e3
    group_sum = sum(totals[key][6] for key in grouping.order if key not in ("tiles", "srams"))
    if abs(group_sum - logic_total) > 1e-3 * logic_total:
        fail(f"the groups add to {group_sum:.4f} mW, the logic total is {logic_total:.4f} mW")

    # clock gate duty
    clock_density = activity["clk"][0]

    def pin_activity(instance, pin):
        key = f"{instance}.{pin}"
        if key not in activity:
            fail(f"no activity for pin {key}")
        return activity[key]

    gate_duty = {}
    for gate in gates:
        gclk = pin_activity(gate, "GCLK")[0] / clock_density
        enable = pin_activity(gate, "ENA")[1]
        gate_duty[gate] = (gclk, enable)

    # net switching
    nets = []
    missing_wire = []
    for net, (driver, driver_pin) in drivers.items():
        load_list = loads.get(net, [])
        if not load_list:
            continue
        key = driver_pin if driver is None else f"{driver}.{driver_pin}"
        if key not in activity:
            fail(f"no activity for the driver {key} of net {net}")
        density = activity[key][0]
        if net not in wire:
            missing_wire.append(net)
            continue
        pin_cap = 0.0
        for target, pin in load_list:
            if target is None:
                pin_cap += port_loads.get(pin, 0.0)
            else:
                pin_cap += cells[instances[target][0]]["pins"][pin]["capacitance"]
        power = 0.5 * (wire[net] + pin_cap) * 1e-15 * voltage ** 2 * density * 1e3
        nets.append((power, net, driver, driver_pin, len(load_list), wire[net], pin_cap, density))
    if missing_wire:
        fail(f"{len(missing_wire)} driven nets have no SPEF entry, such as {', '.join(missing_wire[:3])}")
    nets.sort(key=lambda item: -item[0])
    net_sum = sum(item[0] for item in nets)
    tile_driven = sum(item[0] for item in nets if item[2] is not None
                      and group_of[item[2]] == "tiles")
    sram_driven = sum(item[0] for item in nets if item[2] is not None
                      and group_of[item[2]] == "srams")
    port_driven = sum(item[0] for item in nets if item[2] is None)

    # agreement with the instance table
    by_driver = {}
    for power, net, driver, *_ in nets:
        if driver is not None and not cells[instances[driver][0]]["macro"]:
            by_driver[driver] = by_driver.get(driver, 0.0) + power
    worst_driver = max(abs(power - rows[driver][2] * 1e3) / (rows[driver][2] * 1e3)
                       for driver, power in by_driver.items() if rows[driver][2] > 0)
    driver_difference = sum(by_driver.values()) - sum(rows[driver][2] * 1e3 for driver in by_driver)

    # clock nets apart
    def is_clock(item):
        driver, pin = item[2], item[3]
        if driver is None:
            return pin == "clk"
        if cells[instances[driver][0]]["gate"] or group_of[driver] in ("clock", "sram_clock"):
            return True
        return any(target is not None and cells[instances[target][0]]["pins"][load]["clock"]
                   for target, load in loads[item[1]])

    clock_nets = [item for item in nets if is_clock(item)]
    data_nets = [item for item in nets if not is_clock(item)]

    # repair buffers by the group that they serve
    served = {}
    for name in rows:
        if grouping.units.get(group_of[name]) != "Repair buffers":
            continue
        mask = forward_cones[name] & register_mask
        backward_used = 0
        if mask:
            target, _ = strongest(mask)
        else:
            if backward_cones is None:
                backward_cones = cones(through, endpoints, backward, instances, cells, extra_bits)
            mask = backward_cones[name] & register_mask
            target = strongest(mask)[0] if mask else "unassigned"
            backward_used = 1
        entry = served.setdefault(target, [0, 0.0, 0])
        entry[0] += 1
        entry[1] += rows[name][4] * 1e3
        entry[2] += backward_used

    return write_fragment(locals())


def write_fragment(values):
    level = values["level"]
    run = values["run"]
    report = values["report"]
    grouping = values["grouping"]
    totals = values["totals"]
    logic_total = values["logic_total"]
    period = values["period"]
    instances = values["instances"]
    cells = values["cells"]
    rows = values["rows"]
    group_of = values["group_of"]
    sources = values["sources"]
    gate_duty = values["gate_duty"]
    voltage = values["voltage"]
    tile_report = values["tile_report"]
    lines = [f".. Generated by scripts/power_breakdown.py from the sign-off power check of {run}.", ""]
    name = "tile" if level == "tile" else "block"

    # figures
    lines.append(
        f"The sign-off power of the {name} in {run} is {report['power_mw']:.3f} mW, at the typical "
        f"corner in the functional mode over the whole workload run of "
        f"{report['workload_ns']:,.0f} ns. Its activity comes from a simulation without cell "
        f"delays, so glitch power is not counted. The figures of the power check are given below.")
    lines.append("")
    header = ["Total", "Clock", "Sequential", "Combinational", "Internal", "Switching",
              "Leakage", "Macro"]
    figures = [milliwatts(report[key]) for key in (
        "power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
        "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw")]
    lines += table(f"Power figures of {run} (mW)", header, [figures])
    if level == "top":
        lines.append(
            f"The macro figure counts each of the 16 tiles at the {values['tile_power']:.3f} mW of "
            f"the tile's own run and each register file at {values['allowance']:.3f} mW, plus "
            f"{values['sram_table']:.3f} mW of switching on the register files' pins. This leaves "
            f"{logic_total:.3f} mW for the top's own cells, the logic total used below. Clock, "
            f"sequential and combinational power divide that logic total, and internal, "
            f"switching and leakage power divide the same total with the register files' pin "
            f"switching added.")
        lines.append("")

    # instance power by group
    logic_count = len(values["logic_cells"])
    lines.append(
        f"Every instance of the instance table belongs to exactly one group below. Registers, "
        f"clock gates and buffers are grouped by their instance names. The {logic_count:,} "
        f"combinational cells with flat names (and the gates that repair renamed remap*) are "
        f"given to a group by their fan-out cone, which is followed through combinational cells "
        f"and buffers to the data, scan and enable pins of registers and clock gates, to ports "
        f"and to macro pins. A cell goes to the group whose registers and clock gates it reaches "
        f"most often, and a tie goes to the group listed first. "
        f"{values['split']:,} cells reached more than one group and were split in this way. "
        f"{values['by_fanin']:,} cells reached no register forward (only "
        f"{'ports or macro pins' if level == 'top' else 'ports'}) "
        f"and were given to a group by their fan-in cone in the same way, and "
        f"{values['unassigned']:,} reached no register either way. The Logic column counts the "
        f"combinational cells of each group, which are included in its instances and power.")
    lines.append("")
    if level == "tile":
        header = ["Group", "Instances", "Registers", "Logic", "Internal", "Switching",
                  "Leakage", "Total", "Share"]
    else:
        header = ["Group", "Instances", "Registers", "Logic", "Internal", "Switching",
                  "Leakage", "Total", "Share of logic", "Share of total"]
    body = []
    for key in grouping.order:
        count, registers, logic, internal, switching, leakage, total = totals[key]
        if key == "tiles":
            body.append([grouping.labels[key], "16", "", "",
                         milliwatts(16 * tile_report["internal_power_mw"]),
                         milliwatts(16 * tile_report["switching_power_mw"]),
                         milliwatts(16 * tile_report["leakage_power_mw"]),
                         milliwatts(16 * values["tile_power"]), "",
                         percent(16 * values["tile_power"] / report["power_mw"])])
            continue
        if key == "srams":
            sram_total = 4 * values["allowance"] + values["sram_table"]
            body.append([grouping.labels[key], "4", "", "", "", milliwatts(switching), "",
                         milliwatts(sram_total), "", percent(sram_total / report["power_mw"])])
            continue
        # Groups of the other build's alignment line hold nothing
        if count == 0 and key.startswith("align_"):
            continue
        row = [grouping.labels[key], f"{count:,}", f"{registers:,}", f"{logic:,}",
               milliwatts(internal), milliwatts(switching), milliwatts(leakage),
               milliwatts(total), percent(total / logic_total)]
        if level == "top":
            row.append(percent(total / report["power_mw"]))
        body.append(row)
    logic_rows = [key for key in grouping.order if key not in ("tiles", "srams")]
    summed = [sum(totals[key][column] for key in logic_rows) for column in range(7)]
    row = ["Logic total", f"{summed[0]:,}", f"{summed[1]:,}", f"{summed[2]:,}",
           milliwatts(summed[3]), milliwatts(summed[4]), milliwatts(summed[5]),
           milliwatts(summed[6]), percent(summed[6] / logic_total)]
    if level == "top":
        row.append(percent(summed[6] / report["power_mw"]))
    body.append(row)
    lines += table(f"Instance power of {run} by group (mW)", header, body)
    if level == "top":
        lines.append(
            f"The register files' row gives their pin switching from the instance table and "
            f"{values['allowance']:.3f} mW each from the macro figure, which is not divided into "
            f"internal and leakage power. The tiles' row takes the tile run's own figures 16 "
            f"times, so every tile counts with the activity of the column that the tile run "
            f"measures.")
        lines.append("")

    units = {}
    for key in logic_rows:
        unit = grouping.units.get(key)
        if unit:
            units.setdefault(unit, [0.0, 0])
            units[unit][0] += totals[key][6]
            units[unit][1] += totals[key][1]
    if units:
        text = ", ".join(f"{unit.lower() if not unit.startswith('ACS') else unit} "
                         f"{power:.3f} mW ({percent(power / logic_total)} of the logic"
                         + (f", {registers:,} registers)" if registers else ")")
                         for unit, (power, registers) in units.items())
        lines.append(f"Summed over their rows, the units that are split above take: {text}.")
        lines.append("")

    # enable duty
    lines.append(
        f"The clock period is {period * 1e3:.0f} ps (create_clock of the functional mode). "
        f"Each register's clock was traced back through the clock buffers to a clock gate or to "
        f"the clk port. A gated register is clocked in the fraction of cycles given by the "
        f"transition density of its gate's GCLK pin over that of clk, and the static probability "
        f"of the gate's ENA pin is given beside it. Both come from the workload's activity. "
        f"Where a group has several gates, the duty is the mean over its registers and the "
        f"enable's range over its gates. Registers that synthesis built with a recirculating "
        f"enable ($_DFFE and $_SDFFE) are clocked every cycle and are counted as free-running.")
    lines.append("")
    header = ["Group", "Registers", "Every cycle", "Gated", "Gates", "Clocked", "Enable high"]
    body = []
    for key in grouping.order:
        members = [name for name in rows if group_of[name] == key
                   and (cells[instances[name][0]]["flop"] or cells[instances[name][0]]["gate"])]
        flops = [name for name in members if cells[instances[name][0]]["flop"]]
        if not members:
            continue
        free = [name for name in flops if sources[name] is None]
        gated = [name for name in flops if sources[name] is not None]
        gates = sorted({sources[name] for name in gated})
        own_gates = [name for name in members if cells[instances[name][0]]["gate"]]
        if gated:
            duty = sum(gate_duty[sources[name]][0] for name in gated) / len(gated)
            enables = [gate_duty[gate][1] for gate in gates]
            low, high = min(enables), max(enables)
            enable = percent(low) if abs(high - low) < 5e-4 else f"{percent(low)} to {percent(high)}"
            clocked = percent(duty)
            if free:
                clocked = f"{clocked} (gated part)"
        else:
            clocked = "every cycle" if flops else "gates only"
            enable = ""
        if own_gates and not (set(own_gates) & set(gates)):
            enables = [gate_duty[gate][1] for gate in own_gates]
            low, high = min(enables), max(enables)
            enable = f"own {len(own_gates)} gates, " + (
                percent(low) if abs(high - low) < 5e-4 else f"{percent(low)} to {percent(high)}")
        body.append([grouping.labels[key], f"{len(flops):,}", f"{len(free):,}", f"{len(gated):,}",
                     f"{len(gates):,}", clocked, enable])
    lines += table(f"Enable duty of the register groups in the workload of {run}", header, body)
    recirculating = sum(1 for name in rows if group_of[name] is not None
                        and cells[instances[name][0]]["flop"] and sources[name] is None
                        and re.search(r"\$_S?DFFE_", name))
    lines.append(
        f"Of the free-running registers, {recirculating:,} have a recirculating enable. "
        f"The clk port toggles {values['clock_density'] * period * 1e-9:.4f} times per cycle "
        f"in the activity (2 for a free clock).")
    lines.append("")

    # nets
    nets = values["nets"]
    lines.append(
        f"The switching power of a net is taken as 0.5 C V\\ :sup:`2` D. C is the net's total "
        f"capacitance in the TT extraction, which holds wire and coupling capacitance only "
        f"(PIN_CAP NONE), plus the Liberty capacitance of its load pins and the port loads of "
        f"the power check. V is {voltage:.2f} V, the nominal voltage of the TT libraries, and D "
        f"is the transition density of the driver pin in the workload's activity. Over all "
        f"{len(nets):,} driven nets this gives {values['net_sum']:.3f} mW, against the power "
        f"check's switching figure of {report['switching_power_mw']:.3f} mW. For every "
        f"standard-cell driver the sum over its nets is within "
        f"{100 * values['worst_driver']:.1f}% of the driver's switching power in the instance "
        f"table ({values['driver_difference'] * 1e3:+.1f} uW over all of them). "
        f"{values['port_driven']:.3f} mW is on nets driven by input ports, which have no "
        f"driver instance and are not in the power check.")
    if level == "top":
        lines.append(
            f"{values['sram_driven']:.3f} mW is on the register files' read data, which the "
            f"macro figure counts. {values['tile_driven']:.3f} mW is on the nets driven by the "
            f"tiles' outputs (the metrics and adjacent bits to the spine, the row hops and the "
            f"scan outputs). The instance table gives the tiles' output pins no switching power, "
            f"and the tile's own run loads each output with a port load of 4 fF only, so most "
            f"of this power is in neither figure.")
    clock_share = sum(item[0] for item in values["clock_nets"])
    lines.append(
        f"Clock nets (driven by a clock buffer, a clock gate or clk, or loading a clock pin) "
        f"take {clock_share:.3f} mW of the computed switching power and data nets "
        f"{values['net_sum'] - clock_share:.3f} mW. The 20 nets with the most switching power "
        f"are listed below, with the sign-off switching power of their driver instance (all "
        f"of its outputs) beside them.")
    lines.append("")
    lines += net_table(f"Nets with the most switching power in {run}", values["nets"][:20],
                       instances, rows, period)
    lines.append(
        "The first 20 nets are all clock nets, so the 20 data nets with the most switching "
        "power are listed as well."
        if all(item in values["clock_nets"] for item in values["nets"][:20]) else
        "The 20 data nets with the most switching power are listed as well.")
    lines.append("")
    lines += net_table(f"Data nets with the most switching power in {run}",
                       values["data_nets"][:20], instances, rows, period)

    # repair buffers by served group
    served = values["served"]
    repair_total = sum(entry[1] for entry in served.values())
    lines.append(
        f"The repair buffers ({repair_total:.3f} mW) are given below by the group that they "
        f"serve, by the same rule as the combinational cells. A buffer whose fan-out reaches "
        f"only " + ("ports or macro pins (the register files' write data and address, the "
                    "tiles' inputs)" if level == "top" else "ports") +
        f" goes by its fan-in, and the last column counts those buffers.")
    lines.append("")
    body = []
    order = [key for key in grouping.order if key in served]
    order += [key for key in served if key not in grouping.order]
    order.sort(key=lambda key: -served[key][1])
    major = [key for key in order if served[key][1] >= 0.01 * repair_total]
    for key in major:
        label = grouping.labels.get(key, key.capitalize())
        body.append([label, f"{served[key][0]:,}", milliwatts(served[key][1]),
                     percent(served[key][1] / repair_total), f"{served[key][2]:,}"])
    rest = [key for key in order if key not in major]
    if rest:
        count = sum(served[key][0] for key in rest)
        power = sum(served[key][1] for key in rest)
        by_fanin = sum(served[key][2] for key in rest)
        body.append([f"{len(rest)} other groups, each below 1%", f"{count:,}", milliwatts(power),
                     percent(power / repair_total), f"{by_fanin:,}"])
    lines += table(f"Repair buffers of {run} by the group that they serve",
                   ["Served group", "Buffers", "Total (mW)", "Share", "By fan-in"], body)
    return "\n".join(lines)


def net_table(caption, nets, instances, rows, period):
    header = ["Net", "Driver", "Fan-out", "Wire (fF)", "Pins (fF)", "Toggles per cycle",
              "Power (uW)", "Driver, sign-off (uW)"]
    body = []
    for power, net, driver, pin, fanout, wire_cap, pin_cap, density in nets:
        if driver is None:
            where = f"port {pin}"
            signoff = ""
        else:
            where = f"{driver}.{pin} ({instances[driver][0]})"
            signoff = f"{rows[driver][2] * 1e6:.2f}"
        body.append([net, where, f"{fanout}", f"{wire_cap:.2f}", f"{pin_cap:.2f}",
                     f"{density * period * 1e-9:.3f}", f"{power * 1e3:.2f}", signoff])
    return table(caption, header, body)


if __name__ == "__main__":
    sys.exit(main())
