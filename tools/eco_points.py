#!/usr/bin/env python3
"""Changed registers of a functional ECO, from the equivalence checker's report.

The report compares the released netlist with the patched one, register by
register. Each register or clock gate whose next state or enable differs is
printed as its instance name, in braces for Tcl. Any point that is open or undecided, and any report that is not a
finished comparison, fails.
"""
import json
import re
import sys


def fail(message):
    print(f"eco-points: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def main():
    ports = None
    against = None
    if len(sys.argv) == 5 and sys.argv[1] == "--ports":
        ports = sys.argv[2]
        against = sys.argv[4]
        del sys.argv[1:3]
        del sys.argv[2]
    if len(sys.argv) != 2:
        fail("usage: eco_points.py [--ports PREFIX] REPORT.json [COMPARISON.json]")
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {sys.argv[1]}: {error}")

    if report.get("exit_code") == 0:
        fail("the netlists are equivalent, so the patch changes no register")
    reasons = report.get("reasons") or []
    if len(reasons) != 1 or reasons[0].get("code") != "points-left":
        fail(f"the comparison did not end with a list of points: {report.get('why')}")
    detail = reasons[0].get("detail", "")
    if not re.search(r"\b0 are not decided\b", detail):
        fail(f"some points are undecided: {detail}")

    # List the output ports of the given prefix that differ
    # The proof with ports leaves out of its list some register points that
    # the comparison without them lists, data and clear or preset alike, while
    # its count holds them. The shortfall must be exactly those, so that no
    # port is left unlisted.
    if ports is not None:
        objects = reasons[0].get("objects", [])
        try:
            with open(against) as handle:
                compared = json.load(handle)["reasons"][0]["objects"]
        except (OSError, ValueError, KeyError, IndexError) as error:
            fail(f"cannot read the comparison {against}: {error}")
        kinds = (":data", ":clear or preset")
        registers = {entry for entry in objects if entry.endswith(kinds)}
        unlisted = {entry for entry in compared if entry.endswith(kinds)} - registers
        if len(objects) + len(unlisted) != reasons[0].get("objects_count"):
            fail(f"{len(objects)} points listed and {len(unlisted)} register points known of "
                 f"{reasons[0].get('objects_count')}")
        for entry in objects:
            match = re.fullmatch(r"differs (" + re.escape(ports) + r"\S*)", entry)
            if match:
                print(match.group(1))
        return

    points = []
    for entry in reasons[0].get("objects", []):
        match = re.fullmatch(r"differs (\S+):data", entry)
        if match:
            points.append(f"{{{match.group(1)}}}")
            continue
        # A register whose clear or preset differs is listed with the word control
        match = re.fullmatch(r"differs (\S+):clear or preset", entry)
        if match:
            points.append(f"{{{match.group(1)}}} control")
            continue
        # A macro input is named by the macro's instance and its pin
        match = re.fullmatch(r"differs (\S+\.u_macro)\.(\w+(\[[0-9]+\])?)", entry)
        if not match:
            fail(f"unexpected point: {entry}")
        points.append(f"{{{match.group(1)}}} {match.group(2)}")
    if len(points) != reasons[0].get("objects_count"):
        fail(f"{len(points)} points listed of {reasons[0].get('objects_count')}")
    print(f"# {len(points)} changed points")
    print("\n".join(points))


if __name__ == "__main__":
    main()
