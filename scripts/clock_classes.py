#!/usr/bin/env python3
# Clock network cost by class

import argparse
import json
import os
import re
import sys
import time
from collections import defaultdict, deque

# Clock cell classes by instance name
# A clock cell takes the first row that matches its kind (buffer, gate or any)
# and its name, and the tables list the classes in this order. Change the rows
# when the tree changes. A clock cell that matches no row is counted as other
# clock cells.
CELL_CLASSES = [
    ("input buffer", "buffer", r"^clk_link_input$"),
    ("head", "any", r"^clk_link_head$"),
    ("roots", "buffer", r"_root\d+$"),
    ("trunks", "buffer", r"_trunk\d+$"),
    ("branches", "buffer", r"_branch\d+$"),
    ("mids", "buffer", r"_mid\d+$"),
    ("taps", "buffer", r"_tap\d+$"),
    ("leaf buffers", "buffer", r"_leaf\d+$"),
    ("divider gates", "gate", r"^u_clk_gen\.u_gate_(cmd|reg)\.u_cell$"),
    ("gate copies", "gate", r"_copy\d+$"),
    ("functional gates", "gate", r""),
    ("delay cells", "buffer", r"^clock_(trim_)?delay\d+$"),
]
OTHER_CELLS = "other clock cells"
DELAY_CELLS = "delay cells"
FANOUT_CLASSES = ["leaf buffers", "gate copies", "functional gates"]

# Clock sources
ROOT_CLOCK = "clk_link"
DIVIDED_CLOCKS = {
    "u_clk_gen.u_gate_cmd.u_cell": "clk_cmd",
    "u_clk_gen.u_gate_reg.u_cell": "clk_reg",
}
CLOCKS = [ROOT_CLOCK] + sorted(set(DIVIDED_CLOCKS.values()))

# Load classes
WIRE = "clock nets' wire"
REGISTER_PINS = "register clock pins"
MACRO_PINS = "macro clock pins"
DIODE_PINS = "antenna diode pins"
OTHER_LOADS = "other loads"
LOAD_CLASSES = [WIRE, REGISTER_PINS, MACRO_PINS, DIODE_PINS, OTHER_LOADS]
CLASS_ORDER = [row[0] for row in CELL_CLASSES] + [OTHER_CELLS] + LOAD_CLASSES

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Failure(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def need_file(path):
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")


# Liberty

LIBERTY_TOKEN = re.compile(r"""\s*(?:
    (?P<open>\w+)\s*\((?P<group>[^)]*)\)\s*\{
  | (?P<close>\})
  | (?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;
  | (?P<call>\w+)\s*\((?P<args>(?:[^()"]|"[^"]*")*)\)\s*;?
  | \\\n
)""", re.X)
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


def read_liberty(path, cells):
    need_file(path)
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group().count("\n"), text, flags=re.S)
    stack = []
    cell = None
    pin = None
    position = 0
    end = len(text)
    voltage = None
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if not text[position:].strip():
                break
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}:{line}: unparsed Liberty text {text[position:position + 40]!r}")
        position = match.end()
        if match.group("open"):
            kind = match.group("open")
            name = match.group("group").strip().strip('"')
            parent = stack[-1][0] if stack else None
            stack.append((kind, name))
            if kind == "cell" and parent == "library":
                cell = {"area": None, "pins": {}, "gate": False, "sequential": False,
                        "memory": False}
                cells[name] = cell
            elif cell is not None and parent == "cell" and kind in ("pin", "bus", "bundle"):
                pin = {"direction": None, "capacitance": 0.0, "clock": False, "function": None}
                cell["pins"][name] = pin
            elif cell is not None and parent == "cell" and kind in SEQUENTIAL_GROUPS:
                cell["sequential"] = True
            elif cell is not None and parent == "cell" and kind == "memory":
                cell["memory"] = True
        elif match.group("close"):
            if not stack:
                line = text.count("\n", 0, position) + 1
                raise Failure(f"{path}:{line}: unbalanced brace")
            kind, name = stack.pop()
            if kind == "cell":
                cell = None
            elif kind in ("pin", "bus", "bundle"):
                pin = None
        elif match.group("key"):
            key = match.group("key")
            value = match.group("value").strip().strip('"')
            top = stack[-1][0] if stack else None
            if top == "cell" and cell is not None:
                if key == "area":
                    cell["area"] = float(value)
                elif key == "clock_gating_integrated_cell":
                    cell["gate"] = True
            elif top in ("pin", "bus", "bundle") and pin is not None and len(stack) >= 2 \
                    and stack[-2][0] == "cell":
                if key == "direction":
                    pin["direction"] = value
                elif key in ("capacitance", "rise_capacitance", "fall_capacitance"):
                    # Keep the larger edge. The power table charges a load pin at its
                    # larger edge capacitance, and the split must use the same figure.
                    pin["capacitance"] = max(pin["capacitance"], float(value))
                elif key == "clock":
                    pin["clock"] = value == "true"
                elif key == "function":
                    pin["function"] = value
            elif top == "operating_conditions" and key == "voltage":
                voltage = float(value)
    if stack:
        raise Failure(f"{path}: {len(stack)} groups left open at the end")
    return voltage


def cell_kind(cell):
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "output"]
    if cell["gate"]:
        clocks = [name for name in inputs if cell["pins"][name]["clock"]]
        if len(clocks) == 1 and len(outputs) == 1:
            return "gate", clocks[0], outputs[0]
    if cell["memory"]:
        return "macro", None, None
    if not outputs:
        return "diode", None, None
    if len(inputs) == 1 and len(outputs) == 1 and not cell["sequential"]:
        function = (cell["pins"][outputs[0]]["function"] or "").replace(" ", "")
        if function.strip("()") in (inputs[0], "!" + inputs[0], inputs[0] + "'"):
            return "buffer", inputs[0], outputs[0]
    if cell["sequential"]:
        return "register", None, None
    if any(pin["clock"] for pin in cell["pins"].values()):
        return "macro", None, None
    return "logic", None, None


# DEF

def read_def(path, cells):
    need_file(path)
    design = None
    components = {}
    nets = {}
    ports = {}
    outputs = {}
    rules = {}
    counts = {}
    print(f"reading {path}")
    with open(path) as source:
        lines = enumerate(source, 1)
        for number, line in lines:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("COMPONENTS "):
                counts["COMPONENTS"] = int(line.split()[1])
                read_components(path, lines, components)
            elif line.startswith("NETS "):
                counts["NETS"] = int(line.split()[1])
                read_nets(path, lines, components, cells, nets, ports, outputs, rules)
    if design is None:
        raise Failure(f"{path}: no DESIGN line")
    for section, found in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if section not in counts:
            raise Failure(f"{path}: no {section} section")
        if counts[section] != found:
            raise Failure(f"{path}: {section} declares {counts[section]} and holds {found}")
    print(f"  {design}: {len(components)} components, {len(nets)} nets")
    return design, components, nets, ports, outputs, rules


def read_components(path, lines, components):
    open_statement = False
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and not open_statement:
            if words[1:2] != ["COMPONENTS"]:
                raise Failure(f"{path}:{number}: unparsed DEF line {line.strip()!r}")
            return
        if words[0] == "-" and not open_statement:
            if len(words) < 3:
                raise Failure(f"{path}:{number}: unparsed DEF line {line.strip()!r}")
            components[unescape(words[1])] = words[2]
        elif not open_statement:
            raise Failure(f"{path}:{number}: unparsed DEF line {line.strip()!r}")
        open_statement = not line.rstrip().endswith(";")
    raise Failure(f"{path}: COMPONENTS section never ends")


def read_nets(path, lines, components, cells, nets, ports, outputs, rules):
    net = None
    collecting = False
    for number, line in lines:
        if net is not None and not collecting:
            if "NONDEFAULTRULE" in line:
                rules[net] = nondefault_rule(path, number, line)
            if line.rstrip().endswith(";"):
                net = None
            continue
        words = line.split()
        if not words:
            continue
        if net is None:
            if words[0] == "END":
                if words[1:2] != ["NETS"]:
                    raise Failure(f"{path}:{number}: unparsed DEF line {line.strip()!r}")
                return
            if words[0] != "-" or len(words) < 2:
                raise Failure(f"{path}:{number}: unparsed DEF line {line.strip()!r}")
            net = unescape(words[1])
            nets[net] = []
            collecting = True
            words = words[2:]

        # Take the connections up to the first property
        index = 0
        while index < len(words):
            word = words[index]
            if word == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    raise Failure(f"{path}:{number}: unparsed connection in {line.strip()!r}")
                instance, pin = unescape(words[index + 1]), words[index + 2]
                if instance == "PIN":
                    ports[pin] = net
                elif instance == "*":
                    raise Failure(f"{path}:{number}: wildcard connection {line.strip()!r}")
                else:
                    nets[net].append((instance, pin))
                    cell = cells.get(components.get(instance))
                    if cell is not None and cell["pins"].get(pin, {}).get("direction") == "output":
                        outputs[(instance, pin)] = net
                index += 4
            elif word in ("+", ";"):
                collecting = False
                if "NONDEFAULTRULE" in line:
                    rules[net] = nondefault_rule(path, number, line)
                break
            else:
                raise Failure(f"{path}:{number}: unparsed DEF line {line.strip()!r}")
        if line.rstrip().endswith(";"):
            net = None
            collecting = False
    raise Failure(f"{path}: NETS section never ends")


def nondefault_rule(path, number, line):
    match = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", line)
    if not match:
        raise Failure(f"{path}:{number}: unparsed DEF line {line.strip()!r}")
    return match.group(1)


# SPEF

def read_spef(path, wanted, design):
    need_file(path)
    print(f"reading {path}")
    scale = None
    pin_cap = None
    spef_design = None
    names = {}
    wires = {}
    section = "header"
    with open(path) as source:
        for line in source:
            if not line.startswith("*"):
                continue
            if section == "header":
                if line.startswith("*DESIGN "):
                    spef_design = line.split(None, 1)[1].strip().strip('"')
                elif line.startswith("*DESIGN_FLOW"):
                    pin_cap = re.search(r'"PIN_CAP\s+(\w+)"', line)
                elif line.startswith("*C_UNIT"):
                    value, unit = line.split()[1:3]
                    units = {"PF": 1.0, "FF": 1e-3}
                    if unit.upper() not in units:
                        raise Failure(f"{path}: unknown capacitance unit {unit}")
                    scale = float(value) * units[unit.upper()]
                elif line.startswith("*NAME_MAP"):
                    section = "names"
                elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                    section = "nets"
            elif section == "names":
                if line.startswith("*PORTS") or line.startswith("*D_NET"):
                    section = "nets"
                else:
                    key, name = line.split(None, 1)
                    name = unescape(name.strip())
                    if name in wanted:
                        names[key] = name
            if section == "nets" and line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], unescape(words[1]))
                if name in wanted:
                    wires[name] = float(words[2]) * scale
    if spef_design != design:
        raise Failure(f"{path}: design {spef_design}, the DEF holds {design}")
    if scale is None:
        raise Failure(f"{path}: no *C_UNIT line")
    if pin_cap is None or pin_cap.group(1) != "NONE":
        # Pin capacitance comes from the Liberty, and a total with pins in it
        # would count them twice.
        raise Failure(f"{path}: *D_NET totals must leave out pin capacitance (PIN_CAP NONE)")
    missing = sorted(wanted - set(wires))
    if missing:
        raise Failure(f"{path}: no *D_NET for {len(missing)} clock nets, first {missing[:3]}")
    print(f"  {len(wires)} clock nets, {sum(wires.values()):.3f} pF of wire")
    return wires


# Power table

def read_power(path, wanted):
    need_file(path)
    print(f"reading {path}")
    rows = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            raise Failure(f"{path}: header {header}, expected {POWER_COLUMNS}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(POWER_COLUMNS):
                raise Failure(f"{path}:{number}: {len(fields)} columns")
            if fields[0] in wanted:
                try:
                    rows[fields[0]] = (fields[1],) + tuple(float(field) for field in fields[2:])
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed power row {line.strip()!r}")
    return rows


def read_groups(path):
    need_file(path)
    print(f"reading {path}")
    groups = set()
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP" and words[1] == "clock":
                groups.add(words[2])
    if not groups:
        raise Failure(f"{path}: no GROUP clock lines")
    return groups


# Clock network walk

CELL_PATTERNS = [(label, kind, re.compile(pattern)) for label, kind, pattern in CELL_CLASSES]


def classify(name, kind):
    for label, pattern_kind, pattern in CELL_PATTERNS:
        if pattern_kind in (kind, "any") and pattern.search(name):
            return label
    return OTHER_CELLS


def walk(components, cells, nets, ports, outputs):
    if ROOT_CLOCK not in ports:
        raise Failure(f"no net on the port {ROOT_CLOCK}")
    clock_cells = {}
    clock_nets = {}
    queue = deque([(ports[ROOT_CLOCK], None, ROOT_CLOCK, 0)])
    while queue:
        net, driver, clock, depth = queue.popleft()
        if net in clock_nets:
            raise Failure(f"clock net {net} reached twice")
        loads = []
        clock_nets[net] = {"driver": driver, "clock": clock, "loads": loads}
        for instance, pin in nets[net]:
            if instance not in components:
                raise Failure(f"net {net} connects {instance}, which is not a component")
            cell_name = components[instance]
            cell = cells.get(cell_name)
            if cell is None:
                raise Failure(f"no Liberty entry for {cell_name} ({instance} on clock net {net})")
            if pin not in cell["pins"]:
                raise Failure(f"no pin {pin} on {cell_name} in the Liberty ({instance} on {net})")
            if cell["pins"][pin]["direction"] == "output":
                if instance != driver:
                    raise Failure(f"clock net {net} has a second driver {instance}")
                continue
            capacitance = cell["pins"][pin]["capacitance"]
            kind, clock_pin, output_pin = cell_kind(cell)
            if kind in ("gate", "buffer") and pin == clock_pin:
                if instance in clock_cells:
                    raise Failure(f"clock cell {instance} reached twice")
                output_net = outputs.get((instance, output_pin))
                cell_clock = DIVIDED_CLOCKS.get(instance, clock)
                clock_cells[instance] = {
                    "cell": cell_name, "kind": kind, "class": classify(instance, kind),
                    "clock": cell_clock, "depth": depth + 1, "input_net": net,
                    "input_cap": capacitance, "output_net": output_net, "area": cell["area"],
                }
                loads.append((instance, None, capacitance))
                if output_net is not None:
                    queue.append((output_net, instance, cell_clock, depth + 1))
            elif kind == "register" and cell["pins"][pin]["clock"]:
                loads.append((instance, REGISTER_PINS, capacitance))
            elif kind == "macro" and cell["pins"][pin]["clock"]:
                loads.append((instance, MACRO_PINS, capacitance))
            elif kind == "diode":
                loads.append((instance, DIODE_PINS, capacitance))
            else:
                loads.append((instance, OTHER_LOADS, capacitance))
    for name in DIVIDED_CLOCKS:
        if name not in clock_cells:
            raise Failure(f"divider gate {name} is not on the clock network")
    return clock_cells, clock_nets


# Tables

class Sums:
    def __init__(self):
        self.count = 0
        self.area = 0.0
        self.capacitance = 0.0
        self.internal = 0.0
        self.leakage = 0.0
        self.switching = 0.0

    def total(self):
        return self.internal + self.leakage + self.switching


def milliwatts(watts):
    return watts * 1e3


def print_table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for number, row in enumerate([header] + rows):
        cells = [str(value).ljust(widths[0]) if index == 0 else str(value).rjust(widths[index])
                 for index, value in enumerate(row)]
        print("  " + "  ".join(cells))
        if number == 0:
            print("  " + "  ".join("-" * width for width in widths))


def class_table(title, sums, classes, clocks, grand, with_power):
    rows = []
    total = Sums()
    for label in classes:
        part = Sums()
        for clock in clocks:
            piece = sums.get((label, clock))
            if piece:
                for field in ("count", "area", "capacitance", "internal", "leakage", "switching"):
                    setattr(part, field, getattr(part, field) + getattr(piece, field))
        if not part.count and not part.total():
            continue
        for field in ("area", "internal", "leakage", "switching"):
            setattr(total, field, getattr(total, field) + getattr(part, field))
        if label not in LOAD_CLASSES:
            total.count += part.count
        rows.append([label, part.count, f"{part.area:.0f}", f"{part.capacitance:.3f}",
                     f"{milliwatts(part.internal + part.leakage):.3f}",
                     f"{milliwatts(part.switching):.3f}", f"{milliwatts(part.total()):.3f}",
                     f"{100.0 * part.total() / grand:.1f}" if grand else "-"])
    rows.append(["total", f"{total.count} cells", f"{total.area:.0f}", "",
                 f"{milliwatts(total.internal + total.leakage):.3f}",
                 f"{milliwatts(total.switching):.3f}", f"{milliwatts(total.total()):.3f}",
                 f"{100.0 * total.total() / grand:.1f}" if grand else "-"])
    header = ["class", "count", "area", "cap", "int+leak", "switching", "total", "%"]
    if not with_power:
        header = header[:4]
        rows = [row[:4] for row in rows]
    print_table(f"{title} (cells, nets or pins; area um2; input, wire or pin capacitance pF; "
                "power mW; % of all clocks)", header, rows)


def fed_class(name, clock_cells, clock_nets):
    # Follow a chain of delay cells down to the cell it feeds
    seen = 0
    while clock_cells[name]["class"] == DELAY_CELLS:
        net = clock_cells[name]["output_net"]
        fed = [load[0] for load in clock_nets.get(net, {"loads": []})["loads"] if load[1] is None]
        if len(fed) != 1:
            return "several" if fed else "nothing"
        name = fed[0]
        seen += 1
        if seen > len(clock_cells):
            raise Failure(f"delay chain from {name} does not end")
    return clock_cells[name]["class"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--liberty", action="append", required=True,
                        help="tt Liberty of the cells and of the macros, repeated")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--power", help="per-instance power table (tsv)")
    parser.add_argument("--signoff-report", help="sign-off report.json with clock_power_mw")
    parser.add_argument("--clock-groups", help="sign-off clocks.log with GROUP lines")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percent")
    parser.add_argument("--table", help="write the class table here (tsv)")
    parser.add_argument("--cells", help="write one row per clock cell here (tsv)")
    options = parser.parse_args()
    started = time.time()
    if (options.signoff_report or options.clock_groups) and not options.power:
        raise Failure("--signoff-report and --clock-groups need --power")

    # Read the inputs
    for path in [options.def_file, options.spef] + [path for path in (options.power,
            options.signoff_report, options.clock_groups) if path]:
        need_file(path)
    cells = {}
    voltage = None
    for path in options.liberty:
        print(f"reading {path}")
        found = read_liberty(path, cells)
        voltage = voltage or found
    print(f"  {len(cells)} cells in {len(options.liberty)} Liberty files, {voltage} V")
    design, components, nets, ports, outputs, rules = read_def(options.def_file, cells)

    # Walk the network from the clock port
    print(f"walking the clock network from {ROOT_CLOCK}")
    clock_cells, clock_nets = walk(components, cells, nets, ports, outputs)
    for name, info in clock_cells.items():
        if info["area"] is None:
            raise Failure(f"no area for {info['cell']} in the Liberty ({name})")
    print(f"  {len(clock_cells)} clock cells, {len(clock_nets)} clock nets")
    for name, info in sorted(clock_cells.items()):
        if info["class"] == OTHER_CELLS:
            print(f"  other clock cell {name} ({info['cell']}) on {info['input_net']}, "
                  f"output {info['output_net'] or 'unconnected'}")
    for net, info in sorted(clock_nets.items()):
        for instance, load_class, capacitance in info["loads"]:
            if load_class == OTHER_LOADS:
                print(f"  other load {instance} ({components[instance]}) on {net}")
    wires = read_spef(options.spef, set(clock_nets), design)

    groups = read_groups(options.clock_groups) if options.clock_groups else set()
    power = {}
    if options.power:
        power = read_power(options.power, set(clock_cells) | groups)
        missing = sorted(set(clock_cells) - set(power))
        if missing:
            raise Failure(f"{options.power}: no row for {len(missing)} clock cells, "
                          f"first {missing[:3]}")
        for name, info in clock_cells.items():
            if power[name][0] != info["cell"]:
                raise Failure(f"{options.power}: {name} is {power[name][0]}, "
                              f"the DEF has {info['cell']}")

    # Book each cell's own power to its class and split its switching over its net's loads
    sums = defaultdict(Sums)
    wire_by_driver = defaultdict(lambda: {"nets": 0, "wire": 0.0, "switching": 0.0,
                                          "rule nets": 0, "rule wire": 0.0})
    unbooked = 0.0
    for name, info in clock_cells.items():
        row = sums[(info["class"], info["clock"])]
        row.count += 1
        row.area += info["area"]
        row.capacitance += info["input_cap"]
        if power:
            row.internal += power[name][1]
            row.leakage += power[name][3]
    for net, info in clock_nets.items():
        driver = info["driver"]
        driver_class = clock_cells[driver]["class"] if driver else "port"
        wire = wires[net]
        total = wire + sum(load[2] for load in info["loads"])
        switching = power[driver][2] if power and driver else 0.0
        info["wire"] = wire
        info["total"] = total
        if total <= 0.0:
            unbooked += switching
            continue
        row = sums[(WIRE, info["clock"])]
        row.count += 1
        row.capacitance += wire
        row.switching += switching * wire / total
        part = wire_by_driver[(driver_class, info["clock"])]
        part["nets"] += 1
        part["wire"] += wire
        part["switching"] += switching * wire / total
        if net in rules:
            part["rule nets"] += 1
            part["rule wire"] += wire
        for instance, load_class, capacitance in info["loads"]:
            if load_class is None:
                row = sums[(clock_cells[instance]["class"], clock_cells[instance]["clock"])]
            else:
                row = sums[(load_class, info["clock"])]
                row.count += 1
                row.capacitance += capacitance
            row.switching += switching * capacitance / total
    for name, info in clock_cells.items():
        if info["output_net"] is None and power and power[name][2] > 0.0:
            unbooked += power[name][2]

    # Class tables, all clocks and then each
    classes = [label for label in CLASS_ORDER if any((label, clock) in sums for clock in CLOCKS)]
    grand = sum(part.total() for part in sums.values())
    class_table("Clock network by class", sums, classes, CLOCKS, grand, bool(power))
    for clock in CLOCKS:
        class_table(f"{clock} by class", sums, classes, [clock], grand, bool(power))

    # Depth
    rows = []
    for label in classes:
        depths = sorted({info["depth"] for info in clock_cells.values() if info["class"] == label})
        if depths:
            rows.append([label, min(depths), max(depths)])
    print_table("Depth from the clock port (the head and the divider gates are 1)",
                ["class", "min", "max"], rows)

    # Wire by driving class
    rows = []
    for label in ["port"] + classes:
        for clock in CLOCKS:
            part = wire_by_driver.get((label, clock))
            if part:
                rows.append([label, clock, part["nets"], f"{part['wire']:.3f}",
                             f"{milliwatts(part['switching']):.3f}", part["rule nets"],
                             f"{part['rule wire']:.3f}"])
    print_table("Clock nets' wire by driving class (nets, wire pF, switching mW on the wire, "
                "nets with a nondefault rule and their wire pF)",
                ["driver", "clock", "nets", "wire", "mW", "rule nets", "rule wire"], rows)

    # Delay cells by the level they feed
    delay = defaultdict(Sums)
    for name, info in clock_cells.items():
        if info["class"] != DELAY_CELLS:
            continue
        part = delay[(fed_class(name, clock_cells, clock_nets), info["clock"])]
        part.count += 1
        part.area += info["area"]
        if power:
            part.internal += power[name][1] + power[name][3]
            part.switching += power[name][2]
    rows = [[label, clock, part.count, f"{part.area:.0f}", f"{milliwatts(part.internal):.3f}",
             f"{milliwatts(part.switching):.3f}"]
            for (label, clock), part in sorted(delay.items(), key=lambda item: (
                CLASS_ORDER.index(item[0][0]) if item[0][0] in CLASS_ORDER else 99,
                CLOCKS.index(item[0][1])))]
    print_table("Delay cells by the class they feed (int+leak of the cells, switching they drive)",
                ["feeds", "clock", "cells", "area", "int+leak", "driven"], rows)

    # Count the delay cells on each register's path
    padded = defaultdict(lambda: [0, 0, 0])
    for net, info in clock_nets.items():
        registers = sum(1 for load in info["loads"] if load[1] == REGISTER_PINS)
        if not registers:
            continue
        count = 0
        driver = info["driver"]
        while driver:
            count += clock_cells[driver]["class"] == DELAY_CELLS
            driver = clock_nets[clock_cells[driver]["input_net"]]["driver"]
        part = padded[info["clock"]]
        part[0] += registers
        part[1] += registers if count else 0
        part[2] += registers * count
    rows = [[clock, part[0], part[1], f"{part[2] / part[0]:.2f}"]
            for clock, part in sorted(padded.items(), key=lambda item: CLOCKS.index(item[0]))]
    print_table("Delay cells on the register paths", ["clock", "registers", "padded",
                                                      "mean cells"], rows)

    # Fanout of every clock cell
    fanout = {}
    for net, info in clock_nets.items():
        if info["driver"]:
            pins = sum(1 for load in info["loads"] if load[1] in (REGISTER_PINS, MACRO_PINS))
            fanout[info["driver"]] = (len(info["loads"]), pins, info["total"])
    drivers_of_sinks = defaultdict(int)
    for name, (loads, pins, capacitance) in fanout.items():
        if pins:
            drivers_of_sinks[clock_cells[name]["class"]] += 1
    print()
    print("Classes that drive register or macro clock pins: " +
          ", ".join(f"{label} {count}" for label, count in sorted(drivers_of_sinks.items())))
    histogram = defaultdict(lambda: defaultdict(int))
    for name, info in clock_cells.items():
        if info["class"] in FANOUT_CLASSES:
            histogram[fanout.get(name, (0, 0, 0.0))[1]][info["class"]] += 1
    present = [label for label in FANOUT_CLASSES if any(label in row for row in histogram.values())]
    rows = [[count] + [histogram[count].get(label, 0) for label in present]
            for count in sorted(histogram)]
    print_table("Register and macro clock pins per driver (number of drivers)", ["pins"] + present,
                rows)
    rows = []
    for label in classes:
        for clock in ["all"] + CLOCKS:
            members = [fanout.get(name, (0, 0, 0.0)) for name, info in clock_cells.items()
                       if info["class"] == label and clock in ("all", info["clock"])]
            if not members:
                continue
            rows.append([label, clock, len(members),
                         f"{sum(m[0] for m in members) / len(members):.2f}",
                         f"{sum(m[1] for m in members) / len(members):.2f}",
                         f"{1e3 * sum(m[2] for m in members) / len(members):.1f}",
                         f"{1e3 * max(m[2] for m in members):.1f}"])
    print_table("Load per driver (loads of all kinds, register and macro pins, wire and pins fF)",
                ["class", "clock", "cells", "mean loads", "mean pins", "mean fF", "max fF"], rows)

    # By cell type, as the power table books it on the driver
    if power:
        by_cell = defaultdict(Sums)
        for name, info in clock_cells.items():
            part = by_cell[info["cell"]]
            part.count += 1
            part.area += info["area"]
            part.internal += power[name][1] + power[name][3]
            part.switching += power[name][2]
        rows = [[cell, part.count, f"{part.area:.0f}", f"{milliwatts(part.internal):.3f}",
                 f"{milliwatts(part.switching):.3f}", f"{milliwatts(part.total()):.3f}",
                 f"{100.0 * part.total() / grand:.1f}"]
                for cell, part in sorted(by_cell.items(), key=lambda item: -item[1].total())]
        print_table("By cell type, switching on the driver (mW)",
                    ["cell", "count", "area", "int+leak", "switching", "total", "%"], rows)

    # Check the split on the nets that no functional gate drives
    # Each such net toggles with its clock, so switching over C V^2 must give
    # the clock's frequency if the loads are those that the power table saw.
    if power and voltage:
        print()
        for clock in CLOCKS:
            groups_of_nets = {"free-running": [], "gated": []}
            for info in clock_nets.values():
                driver = info["driver"]
                if info["clock"] != clock or driver is None:
                    continue
                gated = clock_cells[driver]["kind"] == "gate" and driver not in DIVIDED_CLOCKS
                groups_of_nets["gated" if gated else "free-running"].append(info)
            for label, group in groups_of_nets.items():
                capacitance = sum(info["total"] for info in group)
                switching = sum(power[info["driver"]][2] for info in group)
                if capacitance:
                    rate = switching / (capacitance * 1e-12 * voltage ** 2) / 1e6
                    print(f"{clock} {label} nets: {len(group)}, {capacitance:.3f} pF, "
                          f"{milliwatts(switching):.3f} mW switching, "
                          f"{rate:.2f} MHz at {voltage} V")

    status = 0
    if power:
        # Compare with the power table and with sign-off
        table_total = sum(power[name][4] for name in clock_cells)
        print()
        print(f"clock cells in the power table: {milliwatts(table_total):.3f} mW, "
              f"classes: {milliwatts(grand):.3f} mW, "
              f"switching on no load {milliwatts(unbooked):.3f} mW")
        if abs(table_total - grand - unbooked) > 1e-6 * max(table_total, 1e-12):
            raise Failure("the class sums do not add up to the clock cells' rows")
        if options.signoff_report:
            with open(options.signoff_report) as source:
                figures = json.load(source).get("figures", {})
            if "clock_power_mw" not in figures:
                raise Failure(f"{options.signoff_report}: no figures.clock_power_mw")
            signoff = figures["clock_power_mw"]
            difference = 100.0 * (milliwatts(table_total) - signoff) / signoff
            print(f"sign-off clock_power_mw {signoff:.3f} mW, "
                  f"walk {milliwatts(table_total):.3f} mW, "
                  f"difference {difference:+.2f}%")
            if abs(difference) > options.tolerance:
                print(f"clock classes: FAIL the walk differs from sign-off by more than "
                      f"{options.tolerance}%")
                status = 1
        if groups:
            extra = sorted(groups - set(clock_cells))
            missed = sorted(set(clock_cells) - groups)
            grouped = sum(power[name][4] for name in groups if name in power)
            print(f"sign-off clock group: {len(groups)} instances, {milliwatts(grouped):.3f} mW; "
                  f"walk: {len(clock_cells)} cells")
            for label, names in (("grouped by sign-off, not walked", extra),
                                 ("walked, not grouped by sign-off", missed)):
                kinds = defaultdict(lambda: [0, 0.0])
                for name in names:
                    cell = power[name][0] if name in power else components.get(name, "?")
                    kinds[cell][0] += 1
                    kinds[cell][1] += power[name][4] if name in power else 0.0
                print(f"  {label}: {len(names)}" + "".join(
                    f", {count} {cell} {milliwatts(watts):.4f} mW" for cell, (count, watts) in
                    sorted(kinds.items())) + (f" (first {', '.join(names[:5])})" if names else ""))

    # Write the tables
    if options.table:
        with open(options.table, "w") as target:
            target.write("class\tclock\tcount\tarea_um2\tcap_pf\tinternal_mw\tleakage_mw\t"
                         "switching_mw\ttotal_mw\n")
            for label in classes:
                for clock in CLOCKS:
                    part = sums.get((label, clock))
                    if part:
                        target.write(f"{label}\t{clock}\t{part.count}\t{part.area:.3f}\t"
                                     f"{part.capacitance:.6f}\t{milliwatts(part.internal):.6f}\t"
                                     f"{milliwatts(part.leakage):.6f}\t"
                                     f"{milliwatts(part.switching):.6f}\t"
                                     f"{milliwatts(part.total()):.6f}\n")
        print(f"wrote {options.table}")
    if options.cells:
        with open(options.cells, "w") as target:
            target.write("instance\tcell\tclass\tclock\tdepth\tpins_driven\tload_pf\ttotal_mw\n")
            for name in sorted(clock_cells):
                info = clock_cells[name]
                loads, count, load = fanout.get(name, (0, 0, 0.0))
                watts = milliwatts(power[name][4]) if power else 0.0
                target.write(f"{name}\t{info['cell']}\t{info['class']}\t{info['clock']}\t"
                             f"{info['depth']}\t{count}\t{load:.6f}\t{watts:.6f}\n")
        print(f"wrote {options.cells}")
    print(f"clock classes: {'pass' if status == 0 else 'FAIL'}, {len(clock_cells)} clock cells, "
          f"{time.time() - started:.0f} s")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"clock classes: FAIL {failure}")
        sys.exit(1)
