#!/usr/bin/env python3
"""Share of SLVT and RVT cells in the netlist of one level."""

import argparse
import re
import sys

# Targets of the specification (Test, clock gating and Vt)
SLVT_MAX_PCT = 28.0
RVT_MIN_PCT = 30.0

# Taps, fillers and decaps have no transistor that leaks through a channel and no Vt of their own
# (the kit names them _R), so they are left out, as the sign-off leaves them out of its cell count.
# Clock tree buffers and clock gates are ordinary cells of the level and are counted.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}


def read_instances(path):
    """Master of every instance in a flat structural netlist, and the statements that are not understood."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";", text)
    modules = []
    instances = []
    unread = []
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in DECLARATIONS:
            continue
        if words[0] == "module":
            modules.append(words[1].split("(")[0])
            continue
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match:
            instances.append((match.group(1), match.group(2)))
        else:
            unread.append(" ".join(words)[:80])
    return modules, instances, unread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="a hardened block whose instances belong to its own level")
    arguments = parser.parse_args()

    failures = []
    try:
        modules, instances, unread = read_instances(arguments.netlist)
    except OSError as error:
        print(f"FAIL {arguments.level} read: {error}")
        return 1

    if len(modules) != 1:
        failures.append(f"{len(modules)} modules in the netlist, expected one flat module")
    if unread:
        failures.append(f"{len(unread)} statements not read, first: {unread[0]}")

    counts = {"RVT": 0, "LVT": 0, "SLVT": 0}
    physical = 0
    blocks = 0
    unknown = {}
    for cell, _ in instances:
        if cell in arguments.block:
            blocks += 1
            continue
        if PHYSICAL_ONLY.match(cell):
            physical += 1
            continue
        match = KIT_CELL.match(cell)
        if match:
            counts[FLAVOURS[match.group(1)]] += 1
        else:
            unknown[cell] = unknown.get(cell, 0) + 1
    if unknown:
        failures.append(f"cells of no known flavour: {sorted(unknown.items())[:5]}")

    total = sum(counts.values())
    print(f"{arguments.level}: {arguments.netlist}")
    print(f"  counted cells {total}, left out: {physical} taps, fillers and decaps, {blocks} hardened blocks")
    for flavour in ("RVT", "LVT", "SLVT"):
        share = 100.0 * counts[flavour] / total if total else 0.0
        print(f"  {flavour:<5} {counts[flavour]:>7} {share:6.1f} %")
    if total == 0:
        failures.append("no standard cell counted")
    else:
        slvt = 100.0 * counts["SLVT"] / total
        rvt = 100.0 * counts["RVT"] / total
        if slvt > SLVT_MAX_PCT:
            failures.append(f"SLVT {slvt:.1f} % of {total} cells, at most {SLVT_MAX_PCT:.0f} %")
        if rvt < RVT_MIN_PCT:
            failures.append(f"RVT {rvt:.1f} % of {total} cells, at least {RVT_MIN_PCT:.0f} %")

    for failure in failures:
        print(f"FAIL {arguments.level} {failure}")
    print(f"{arguments.level} {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
