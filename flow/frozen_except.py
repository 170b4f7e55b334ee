#!/usr/bin/env python3
"""Write the cells that a functional ECO removed into its frozen table.

The removed cells are those of the start DEF that the ECO's final DEF no
longer holds. Fill cells and antenna diodes are left out, because the frozen
check does not count them as placement changes (trial 7 of the first ECO:
a removed diode in the list matched no change). They replace the except list of the [frozen]
table in the sign-off configuration, sorted. A table without an except list
to replace, or an ECO that removed nothing, fails.
"""
import re
import sys


def components(path):
    """Return the set of instance names in a DEF's COMPONENTS section."""
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                if not re.match(r"sky130_fd_sc_hd__(fill|diode)_", fields[2]):
                    names.add(fields[1].replace("\\", ""))
    if not names:
        sys.exit(f"frozen-except: FAIL {path} has no components")
    return names


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: frozen_except.py CONFIG.toml START.def FINAL.def")
    config, start, final = sys.argv[1:]
    names = sorted(components(start) - components(final))
    if not names:
        sys.exit("frozen-except: FAIL the ECO removed no cell")
    with open(config) as handle:
        text = handle.read()
    items = "".join(f'  "{name}",\n' for name in names)
    block = f"except = [\n{items}]\n"
    text, count = re.subn(r"(?ms)^except = \[\n.*?^\]\n", lambda _: block, text)
    if count != 1:
        sys.exit(f"frozen-except: FAIL {config} has {count} except lists, not one")
    with open(config, "w") as handle:
        handle.write(text)
    print(f"frozen-except: {len(names)} removed cells written to {config}")


if __name__ == "__main__":
    main()
