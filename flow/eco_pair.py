#!/usr/bin/env python3
"""Pair the state cells of the released and the patched netlist.

A register-by-register comparison needs a partner for every register and
clock gate. A cell that only the patched netlist has is added, one that only
the released netlist has is removed, and one whose function or clock, reset or
set source differs is replaced, which the layout does in place. Each netlist
gets a stand-in for every cell that only the other one has, with the same
master, name, clock and reset and its data or enable input tied low, so that
the comparison pairs every cell and lists the added ones as changed.

Sources of clocks, resets and sets are compared by simulating both netlists
together on random values of every register, macro output and input port,
paired by name, since synthesis builds the same reset tree from different
cells from one run to the next.

usage: eco_pair.py LIBERTY RELEASED.v PATCHED.v OUT_DIR
writes OUT_DIR/released.v, OUT_DIR/patched.v and OUT_DIR/state_changes.txt,
whose lines read "added NAME", "removed NAME" or "replaced NAME".
"""
import os
import random
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
STATE = re.compile(r"^sky130_fd_sc_hd__(s?df[a-z]*|s?dl[a-z]*|sedf[a-z]*|edf[a-z]*)_[0-9]+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$")
INSTANCE = re.compile(r"^ +(sky130_\S+) (\\\S+ |\S+)\s*\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+ )|[^()\s]*)\s*\)")
DATA_PINS = {"D", "GATE"}
PATTERN_BITS = 1024
MASK = (1 << PATTERN_BITS) - 1


def fail(message):
    sys.exit(f"eco-pair: FAIL {message}")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        if self.text.count("\nmodule ") + self.text.startswith("module ") > 1:
            fail(f"{path} holds more than one module")
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.group(1), match.group(2).strip(), match.group(3)
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.cells[name] = (master, pins)
            if not master.startswith("sky130_fd_sc_hd__"):
                continue
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        header = self.text[: self.text.index(";")]
        self.ports = set(re.findall(r"\b(\w+)\b", header))
        if not self.cells:
            fail(f"{path} has no cells")

    def state_cells(self):
        return {name for name, (master, _) in self.cells.items() if STATE.match(master)}

    def is_port_net(self, net):
        return net.split("[")[0] in self.ports


def database_name(net):
    """Spell a netlist name as the layout database does."""
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].replace("[", "\\[").replace("]", "\\]")
    return net


def read_functions(path):
    """Read the output functions of every cell of a Liberty file."""
    functions = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                functions[(cell, pin)] = match.group(1)
    if not functions:
        fail(f"no cell functions in {path}")
    return functions


def compile_function(text):
    """Turn a Liberty function into a Python function of a dict of pin values."""
    expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b1\b", "-1", expression)
    return eval(f"lambda v: ({expression})")


class Simulation:
    def __init__(self, netlist, functions, values):
        self.netlist = netlist
        self.functions = functions
        self.values = values
        self.compiled = {}
        self.nets = {}
        self.by_value = None
        self.macro_outputs = {}
        instance = re.compile(r"^ +(sky130_sram_\S+) (\\\S+ |\S+)\s*\((.*?)\);\n", re.S | re.M)
        for match in instance.finditer(netlist.text):
            name = match.group(2).strip()
            for pin, bits in re.findall(r"\.(dout\d+)\(\{(.*?)\}\)", match.group(3), re.S):
                bits = [bit.strip() for bit in bits.split(",")]
                for index, net in enumerate(reversed(bits)):
                    self.macro_outputs[net] = (name, f"{pin}[{index}]")

    def source(self, key):
        if key not in self.values:
            self.values[key] = random.getrandbits(PATTERN_BITS)
        return self.values[key]

    def value(self, net):
        """Evaluate a net, its fan-in first."""
        nets = self.nets
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in nets:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                nets[current] = 0
            elif current in ("1'b1", "1'h1"):
                nets[current] = MASK
            elif current in self.macro_outputs:
                nets[current] = self.source(("cell",) + self.macro_outputs[current])
            elif current not in netlist.driver:
                nets[current] = self.source(("port", current.strip()))
            else:
                name, pin = netlist.driver[current]
                master, pins = netlist.cells[name]
                if STATE.match(master) or not master.startswith("sky130_fd_sc_hd__"):
                    nets[current] = self.source(("cell", name.strip(), pin))
                else:
                    inputs = {p: n for p, n in pins.items() if p not in OUTPUT_PINS}
                    missing = [n for n in inputs.values() if n not in nets]
                    if missing:
                        stack.extend(missing)
                        continue
                    key = (master, pin)
                    if key not in self.compiled:
                        if key not in self.functions:
                            fail(f"no function for {master} pin {pin}")
                        self.compiled[key] = compile_function(self.functions[key])
                    nets[current] = self.compiled[key]({p: nets[n] for p, n in inputs.items()}) & MASK
            stack.pop()
        return nets[net]


def map_net(net, source, target):
    """Find a net of the target netlist that reads the same as the source's net."""
    value = source.value(net)
    if value == 0:
        return "1'b0"
    if value == MASK:
        return "1'b1"
    if target.by_value is None:
        target.by_value = {}
        for target_net in list(target.netlist.driver) + list(target.netlist.loads):
            target.by_value.setdefault(target.value(target_net), target_net)
    return target.by_value.get(value)


# Outputs of the stand-ins, by the source net that each stands for, so that a
# stand-in register can take its clock from a stand-in clock gate
STAND_IN_NETS = {}


def stand_in(name, master, pins, source, target, index):
    """Write a stand-in of a source cell for the target netlist."""
    lines = [f"  {master} {name} ("]
    connections = []
    wires = []
    for pin, net in sorted(pins.items()):
        if pin in DATA_PINS:
            connections.append(f"    .{pin}(1'b0)")
        elif pin in OUTPUT_PINS:
            wire = f"eco_stand_in_{index}_{pin}"
            wires.append(f"  wire {wire};")
            connections.append(f"    .{pin}({wire})")
            STAND_IN_NETS[net] = wire
        else:
            mapped = STAND_IN_NETS.get(net) or map_net(net, source, target)
            if mapped is None:
                fail(f"pin {pin} of {name} reads {net}, which has no partner")
            if mapped.startswith("\\"):
                mapped += " "
            connections.append(f"    .{pin}({mapped})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    return wires, "\n".join(lines)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: eco_pair.py LIBERTY RELEASED.v PATCHED.v OUT_DIR")
    random.seed(1)
    functions = read_functions(sys.argv[1])
    released = Netlist(sys.argv[2])
    patched = Netlist(sys.argv[3])
    out_dir = sys.argv[4]
    os.makedirs(out_dir, exist_ok=True)
    values = {}
    released_sim = Simulation(released, functions, values)
    patched_sim = Simulation(patched, functions, values)

    old = released.state_cells()
    new = patched.state_cells()
    added = sorted(new - old)
    removed = sorted(old - new)

    # A kept name whose function or control sources changed is replaced
    replaced = []
    for name in sorted(old & new):
        old_master, old_pins = released.cells[name]
        new_master, new_pins = patched.cells[name]
        if re.sub(r"_[0-9]+$", "", old_master) != re.sub(r"_[0-9]+$", "", new_master) or set(old_pins) != set(new_pins):
            replaced.append(name)
            continue
        for pin, net in new_pins.items():
            if pin in DATA_PINS or pin in OUTPUT_PINS:
                continue
            if patched_sim.value(net) != released_sim.value(old_pins[pin]):
                replaced.append(name)
                break
    print(f"eco-pair: {len(added)} added, {len(removed)} removed, {len(replaced)} replaced state cells")

    # Give each netlist the stand-ins of the other's unpaired cells
    # A replaced register keeps its partner: the comparison leaves clock and
    # reset out, and its readers then see the same register in both netlists.
    index = 0
    texts = {}
    for target_name, target, source, names in (
        ("released", released_sim, patched_sim, added),
        ("patched", patched_sim, released_sim, removed),
    ):
        wires = []
        bodies = []
        gates_first = sorted(names, key=lambda name: "dlclkp" not in source.netlist.cells[name][0])
        for name in gates_first:
            master, pins = source.netlist.cells[name]
            cell_wires, body = stand_in(name + ("" if name.endswith(" ") or not name.startswith("\\") else " "),
                                        master, pins, source, target, index)
            index += 1
            wires.extend(cell_wires)
            bodies.append(body)
        text = target.netlist.text
        end = text.rindex("endmodule")
        texts[target_name] = text[:end] + "\n".join(wires + bodies) + "\n" + text[end:]

    for target_name, text in texts.items():
        with open(os.path.join(out_dir, f"{target_name}.v"), "w") as handle:
            handle.write(text)
    with open(os.path.join(out_dir, "state_changes.txt"), "w") as handle:
        for kind, names in (("added", added), ("removed", removed), ("replaced", replaced)):
            for name in names:
                handle.write(f"{kind} {name.lstrip(chr(92)).rstrip()}\n")

if __name__ == "__main__":
    main()
