#!/usr/bin/env python3
"""Find the patched netlist's gate outputs that a released net computes.

Synthesis restructures the whole netlist when a little RTL changes, so a
changed register's cone in the patched netlist is mostly logic that the
released layout already has under other names. Both netlists are simulated
together on random values of every register, macro output and input port
(paired by name), and each patched gate output that reads the same as a
released gate output on every pattern becomes a candidate. The candidates are
then proved by the register comparison: both netlists get an output port for
each candidate, and the proof lists the ports that differ.

usage:
  eco_match.py prepare LIBERTY RELEASED.v PATCHED.v LAYOUT.v OUT_DIR
      writes OUT_DIR/in/released.v, OUT_DIR/in/patched.v with the candidate
      ports, and OUT_DIR/candidates.txt
  eco_match.py finish OUT_DIR DIFFERING.txt EQUAL.txt
      writes the proved candidates, one a line: the patched net, the released
      net, the released net's driver and its function, each in braces
"""
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_pair import BUFFER, MASK, Netlist, Simulation, STATE, database_name, read_functions  # noqa: E402


def gate_outputs(netlist):
    for net, (name, _) in netlist.driver.items():
        master = netlist.cells[name][0]
        if master.startswith("sky130_fd_sc_hd__") and not STATE.match(master):
            yield net, name, master


def add_ports(text, ports):
    """Add an output port driven by each named net to the netlist's module."""
    header_end = text.index(");")
    names = ", ".join(port for port, _ in ports)
    declarations = "".join(f"  output {port};\n" for port, _ in ports)
    assigns = "".join(f"  assign {port} = {net};\n" for port, net in ports)
    body_start = header_end + 2
    end = text.rindex("endmodule")
    return text[:header_end] + ", " + names + text[header_end:body_start] + "\n" + declarations \
        + text[body_start:end] + assigns + text[end:]


def prepare(liberty, released_path, patched_path, layout_path, out_dir):
    random.seed(1)
    functions = read_functions(liberty)
    released = Netlist(released_path)
    patched = Netlist(patched_path)
    layout = Netlist(layout_path)
    values = {("port", "scan_en"): 0, ("port", "test_mode"): 0}
    released_sim = Simulation(released, functions, values)
    patched_sim = Simulation(patched, functions, values)
    layout_sim = Simulation(layout, functions, values)

    # Index the released gate outputs by their values
    # A net driven by a buffer is left out when its value has a gate of its own.
    by_value = {}
    for net, name, master in gate_outputs(released):
        value = released_sim.value(net)
        if value in (0, MASK):
            continue
        kept = by_value.get(value)
        if kept is None or (BUFFER.match(kept[2]) and not BUFFER.match(master)):
            by_value[value] = (net, name, master)

    # Pair each patched gate output with a released one of the same value
    # The layout reads the released net by its name, which repair can give to
    # a net of another value, for instance when it turns a pair of inverters
    # around. A pair is kept only where the layout's net of that name reads the
    # same as the released one, with the same driver.
    candidates = []
    renamed = 0
    for net, _, _ in gate_outputs(patched):
        found = by_value.get(patched_sim.value(net))
        if not found:
            continue
        released_net, driver, _ = found
        if (layout.driver.get(released_net, (None,))[0] != driver
                or layout_sim.value(released_net) != released_sim.value(released_net)):
            renamed += 1
            continue
        candidates.append((net, *found))
    print(f"eco-match: {len(candidates)} candidates among {len(patched.driver)} patched nets, "
          f"{renamed} more left out where the layout's net of that name reads otherwise")

    # Write both netlists with a port for each candidate
    os.makedirs(os.path.join(out_dir, "in"), exist_ok=True)
    released_ports = []
    patched_ports = []
    with open(os.path.join(out_dir, "candidates.txt"), "w") as handle:
        for index, (net, released_net, driver, master) in enumerate(candidates):
            port = f"eco_match_{index}"
            released_ports.append((port, released_net))
            patched_ports.append((port, net))
            fields = (port, database_name(net), database_name(released_net), database_name(driver),
                      re.sub(r"_[0-9]+$", "", master))
            handle.write(" ".join(f"{{{field}}}" for field in fields) + "\n")
    with open(os.path.join(out_dir, "in", "released.v"), "w") as handle:
        handle.write(add_ports(released.text, released_ports))
    with open(os.path.join(out_dir, "in", "patched.v"), "w") as handle:
        handle.write(add_ports(patched.text, patched_ports))


def finish(out_dir, differing_path, equal_path):
    with open(differing_path) as handle:
        differing = {line.strip() for line in handle if line.strip()}
    kept = []
    total = 0
    with open(os.path.join(out_dir, "candidates.txt")) as handle:
        for line in handle:
            total += 1
            port, rest = line.split(" ", 1)
            if port.strip("{}") not in differing:
                kept.append(rest)
    with open(equal_path, "w") as handle:
        handle.writelines(kept)
    print(f"eco-match: {len(kept)} of {total} candidates proved equal")


def main():
    if len(sys.argv) == 7 and sys.argv[1] == "prepare":
        prepare(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "finish":
        finish(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
