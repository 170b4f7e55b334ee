#!/usr/bin/env python3
# Abstract pins against the layout

import argparse
import re
import sys

SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_LAYERS = {"met5"}

# DEF orientations as (x, y) -> (x', y')
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x),
    "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


def read_def(path):
    units = None
    die = None
    pins = {}
    section = []
    with open(path) as lines:
        for line in lines:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("PINS "):
                for line in lines:
                    if line.startswith("END PINS"):
                        break
                    section.append(line)
                break
    if units is None or die is None or not section:
        raise SystemExit(f"lef pins: FAIL no units, die area or PINS section in {path}")

    # Split the section into one statement a pin
    for statement in " ".join(section).split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key == "DIRECTION":
                    pin["direction"] = words[index + 2]
                elif key == "USE":
                    pin["use"] = words[index + 2]
                elif key == "PORT":
                    ports.append({"shapes": [], "origin": None, "turn": "N"})
                elif key == "LAYER":
                    if not ports:
                        ports.append({"shapes": [], "origin": None, "turn": "N"})
                    numbers = [int(n) for n in words[index + 3:index + 13] if re.fullmatch(r"-?\d+", n)]
                    ports[-1]["shapes"].append((words[index + 2], numbers[:4]))
                elif key in ("PLACED", "FIXED", "COVER"):
                    if not ports:
                        ports.append({"shapes": [], "origin": None, "turn": "N"})
                    ports[-1]["origin"] = (int(words[index + 3]), int(words[index + 4]))
                    ports[-1]["turn"] = words[index + 6]
                elif key == "POLYGON":
                    raise SystemExit(f"lef pins: FAIL polygon on pin {name}, not read")
                index += 2
                continue
            index += 1
        for port in ports:
            if port["origin"] is None:
                raise SystemExit(f"lef pins: FAIL pin {name} is not placed")
            turn = TURNS[port["turn"]]
            for layer, (x1, y1, x2, y2) in port["shapes"]:
                a = turn(x1, y1)
                b = turn(x2, y2)
                ox, oy = port["origin"]
                pin["shapes"].add((layer, min(a[0], b[0]) + ox, min(a[1], b[1]) + oy,
                                   max(a[0], b[0]) + ox, max(a[1], b[1]) + oy))
        pins[name] = pin
    return units, die, pins


def read_lef(path, macro, units):
    size = None
    pins = {}
    pin = None
    layer = None
    in_macro = False
    in_obs = False
    with open(path) as lines:
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == macro
                continue
            if not in_macro:
                continue
            if words[0] == "SIZE":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
                pins[words[1]] = pin
                layer = None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                in_macro = False
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif in_obs or pin is None:
                continue
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = [w for w in words[1:] if re.fullmatch(r"-?[\d.]+", w)]
                if words[1] == "MASK":
                    numbers = numbers[1:]
                x1, y1, x2, y2 = (round(float(n) * units) for n in numbers[:4])
                pin["shapes"].add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words[0] == "POLYGON":
                raise SystemExit(f"lef pins: FAIL polygon on pin of {macro}, not read")
    if size is None:
        raise SystemExit(f"lef pins: FAIL no macro {macro} in {path}")
    return size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lef_file")
    parser.add_argument("--macro", default="gunnera_sas")
    options = parser.parse_args()

    print(f"reading {options.def_file}")
    units, die, def_pins = read_def(options.def_file)
    print(f"reading {options.lef_file}")
    size, lef_pins = read_lef(options.lef_file, options.macro, units)
    faults = []

    # Compare the outline
    die_size = (die[2] - die[0], die[3] - die[1])
    if size != die_size or die[0] or die[1]:
        faults.append(f"size {size} against the die {die}")

    # Compare each pin's direction, use, layers and shapes
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins:
            faults.append(f"{name}: in the DEF only")
            continue
        if name not in def_pins:
            faults.append(f"{name}: in the LEF only")
            continue
        layout = def_pins[name]
        abstract = lef_pins[name]
        for key in ("direction", "use"):
            if layout[key] != abstract[key]:
                faults.append(f"{name}: {key} {abstract[key]} in the LEF, {layout[key]} in the DEF")
        if layout["shapes"] != abstract["shapes"]:
            extra = sorted(abstract["shapes"] - layout["shapes"])[:2]
            missing = sorted(layout["shapes"] - abstract["shapes"])[:2]
            faults.append(f"{name}: shapes differ, LEF only {extra}, DEF only {missing}")
        allowed = SUPPLY_LAYERS if abstract["use"] in ("POWER", "GROUND") else SIGNAL_LAYERS
        layers = {shape[0] for shape in abstract["shapes"]}
        if not layers:
            faults.append(f"{name}: no shape")
        elif not layers <= allowed:
            faults.append(f"{name}: on {', '.join(sorted(layers - allowed))}")

    # Report the layers in use
    count = {}
    for name, pin in lef_pins.items():
        for layer in {shape[0] for shape in pin["shapes"]}:
            kind = "supply" if pin["use"] in ("POWER", "GROUND") else "signal"
            count[(kind, layer)] = count.get((kind, layer), 0) + 1
    for (kind, layer), number in sorted(count.items()):
        print(f"{kind} pins on {layer}: {number}")

    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"lef pins: FAIL {len(faults)} faults in {len(def_pins)} pins")
        return 1
    shapes = sum(len(pin["shapes"]) for pin in def_pins.values())
    print(f"lef pins: pass, {len(def_pins)} pins and {shapes} shapes match the DEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
