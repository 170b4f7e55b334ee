#!/usr/bin/env python3
"""Write the cells that a functional ECO removed into its frozen table.

Replaces the except list of the [frozen] table in a sign-off configuration
with the names in the ECO stage's list of removed cells, sorted, and fails if
the table has no except list to replace.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: frozen_except.py CONFIG.toml REMOVED_CELLS.txt")
    config, removed = sys.argv[1], sys.argv[2]
    with open(removed) as handle:
        names = sorted({line.strip() for line in handle if line.strip()})
    if not names:
        sys.exit(f"frozen-except: FAIL {removed} lists no cell")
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
