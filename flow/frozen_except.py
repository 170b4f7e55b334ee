#!/usr/bin/env python3
"""Write the cells that a functional ECO removed, and the registers and clock gates it added, into its frozen table.

The removed cells are those of the start DEF that the ECO's final DEF no
longer holds, and the added registers those that only the final DEF holds,
since the clock tree check counts each as a change. Fill cells and antenna
diodes are left out, because the frozen check does not count them as
placement changes (trial 7 of the first ECO: a removed diode in the list
matched no change). They replace the except list of the [frozen] table in the
sign-off configuration, sorted. A table without an except list to replace,
or an ECO that removed nothing, fails.
"""
import re
import sys


def components(path, flops_only=False):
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
                if flops_only and not re.match(r"sky130_fd_sc_hd__(s?df|sdlclkp)", fields[2]):
                    continue
                if not re.match(r"sky130_fd_sc_hd__(fill|diode)_", fields[2]):
                    names.add(fields[1].replace("\\", ""))
    if not names:
        sys.exit(f"frozen-except: FAIL {path} has no components")
    return names


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: frozen_except.py CONFIG.toml START.def FINAL.def")
    config, start, final = sys.argv[1:]
    removed = components(start) - components(final)
    added = components(final, flops_only=True) - components(start, flops_only=True)
    names = sorted(removed | added)
    if not removed:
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
    print(f"frozen-except: {len(removed)} removed cells and {len(added)} added registers written to {config}")


if __name__ == "__main__":
    main()
