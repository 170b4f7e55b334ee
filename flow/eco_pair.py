#!/usr/bin/env python3
"""Pair the state cells of the released and the patched netlist.

A register-by-register comparison needs a partner for every register and
clock gate. A cell that only the patched netlist has is added, one that only
the released netlist has is removed, and one whose function or clock, reset or
set source differs is replaced (removed and added under its own name). Each
netlist gets a stand-in for every cell that only the other one has, with the
same master, name, clock and reset and its data or enable input tied low, so
that the comparison pairs every cell and lists the added ones as changed.

usage: eco_pair.py RELEASED.v PATCHED.v OUT_DIR
writes OUT_DIR/released.v, OUT_DIR/patched.v and OUT_DIR/state_changes.txt,
whose lines read "added NAME", "removed NAME" or "replaced NAME".
"""
import os
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
STATE = re.compile(r"^sky130_fd_sc_hd__(s?df[a-z]*|s?dl[a-z]*|sedf[a-z]*|edf[a-z]*)_[0-9]+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv)_[0-9]+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$")
NUMBERED = re.compile(r"^_[0-9]+_$")
INSTANCE = re.compile(r"^  (sky130_\S+) (\\\S+ |\S+)\s*\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+ )|[^()\s]*)\s*\)")
DATA_PINS = {"D", "GATE"}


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
        self.signatures = {}
        self.by_signature = None

    def state_cells(self):
        return {name for name, (master, _) in self.cells.items() if STATE.match(master)}

    def is_port_net(self, net):
        return net.split("[")[0] in self.ports


# Structural keys of both netlists share one numbering, so that a key holds
# only numbers and hashes in constant time.
INTERNED = {}
INVERTED = {}


def signature(netlist, net):
    """Name what a net carries, by structure, so that copies share a name.

    A port, a constant or a state cell's output is named by itself, and any
    other net by its driver's function and the signatures of its inputs.
    Buffers and pairs of inverters are looked through, since synthesis sizes
    and buffers a tree differently from one netlist to the next.
    """
    cache = netlist.signatures
    if net in cache:
        return cache[net]
    stack = [net]
    while stack:
        current = stack[-1]
        if current in cache:
            stack.pop()
            continue
        if current.startswith(("1'b", "1'h")) or netlist.is_port_net(current):
            cache[current] = ("net", current)
            stack.pop()
            continue
        if current not in netlist.driver:
            cache[current] = ("undriven", current)
            stack.pop()
            continue
        name, pin = netlist.driver[current]
        master, pins = netlist.cells[name]
        if STATE.match(master) or not master.startswith("sky130_fd_sc_hd__"):
            cache[current] = ("state", name, pin)
            stack.pop()
            continue
        if BUFFER.match(master):
            if pins["A"] not in cache:
                stack.append(pins["A"])
                continue
            cache[current] = cache[pins["A"]]
            stack.pop()
            continue
        inputs = [(input_pin, input_net) for input_pin, input_net in sorted(pins.items())
                  if input_pin not in OUTPUT_PINS]
        missing = [input_net for _, input_net in inputs if input_net not in cache]
        if missing:
            stack.extend(missing)
            continue
        function = re.sub(r"_[0-9]+$", "", master)
        if INVERTER.match(master) and cache[pins["A"]] in INVERTED:
            cache[current] = INVERTED[cache[pins["A"]]]
            stack.pop()
            continue
        key = ("cell", function, pin, tuple((input_pin, cache[input_net]) for input_pin, input_net in inputs))
        cache[current] = INTERNED.setdefault(key, len(INTERNED))
        if INVERTER.match(master):
            INVERTED[cache[current]] = cache[pins["A"]]
        stack.pop()
    return cache[net]


def map_net(net, source, target):
    """Find a net of the target netlist that carries the same as the source's net."""
    if target.by_signature is None:
        target.by_signature = {}
        for target_net in list(target.driver) + list(target.loads):
            target.by_signature.setdefault(signature(target, target_net), target_net)
    return target.by_signature.get(signature(source, net))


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
        else:
            mapped = map_net(net, source, target)
            if mapped is None:
                fail(f"pin {pin} of {name} reads {net}, which has no partner")
            if mapped.startswith("\\"):
                mapped += " "
            connections.append(f"    .{pin}({mapped})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    return wires, "\n".join(lines)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_pair.py RELEASED.v PATCHED.v OUT_DIR")
    released = Netlist(sys.argv[1])
    patched = Netlist(sys.argv[2])
    out_dir = sys.argv[3]
    os.makedirs(out_dir, exist_ok=True)

    old = released.state_cells()
    new = patched.state_cells()
    added = sorted(new - old)
    removed = sorted(old - new)

    # A kept name whose master or control sources changed is replaced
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
            if signature(patched, net) != signature(released, old_pins[pin]):
                replaced.append(name)
                break
    print(f"eco-pair: {len(added)} added, {len(removed)} removed, {len(replaced)} replaced state cells")

    # Index both netlists' nets before any rename
    for netlist, other in ((released, patched), (patched, released)):
        map_net(next(iter(other.driver)), other, netlist)

    # Rename replaced cells in the released copy, so both halves are unpaired
    released_text = released.text
    renames = {name: f"\\{name.lstrip(chr(92)).rstrip()}__released" for name in replaced}
    if renames:
        pattern = re.compile(r"^(  sky130\S+ )(\\\S+ |\S+)(\s*\()", re.M)

        def rename(match):
            name = match.group(2).strip()
            if name in renames:
                return match.group(1) + renames[name] + " " + match.group(3)
            return match.group(0)
        released_text = pattern.sub(rename, released_text)
        for name, renamed in renames.items():
            released.cells[renamed] = released.cells.pop(name)

    # Give each netlist the stand-ins of the other's unpaired cells
    index = 0
    texts = {}
    for target_name, target, target_text, source, names in (
        ("released", released, released_text, patched, added + replaced),
        ("patched", patched, patched.text, released, removed + [f"\\{n.lstrip(chr(92)).rstrip()}__released" for n in replaced]),
    ):
        wires = []
        bodies = []
        for name in names:
            master, pins = source.cells[name]
            cell_wires, body = stand_in(name + ("" if name.endswith(" ") or not name.startswith("\\") else " "),
                                        master, pins, source, target, index)
            index += 1
            wires.extend(cell_wires)
            bodies.append(body)
        end = target_text.rindex("endmodule")
        texts[target_name] = target_text[:end] + "\n".join(wires + bodies) + "\n" + target_text[end:]

    for target_name, text in texts.items():
        with open(os.path.join(out_dir, f"{target_name}.v"), "w") as handle:
            handle.write(text)
    with open(os.path.join(out_dir, "state_changes.txt"), "w") as handle:
        for kind, names in (("added", added), ("removed", removed), ("replaced", replaced)):
            for name in names:
                handle.write(f"{kind} {name.lstrip(chr(92)).rstrip()}\n")


if __name__ == "__main__":
    main()
