#!/usr/bin/env python3
"""Hold cells of a level stage by stage, from the stages' DEFs and the repair's own trace."""
import argparse
import re
import sys

HOLD_CELL = re.compile(r"^-\s+(hold\d+)\s+(\S+)")


def hold_cells(def_file):
    cells = {}
    in_components = False
    with open(def_file) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = HOLD_CELL.match(line.strip())
                if match:
                    cells[match.group(1)] = match.group(2)
    if not in_components:
        sys.exit(f"hold_trace: no COMPONENTS section in {def_file}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", nargs=2, action="append", metavar=("NAME", "DEF"), required=True)
    parser.add_argument("--trace", nargs="*", default=[], help="the repair's trace files")
    args = parser.parse_args()

    print(f"{'stage':<16} {'hold cells':>10} {'added':>6} {'removed':>8}")
    previous = {}
    for name, def_file in args.stage:
        cells = hold_cells(def_file)
        added = len(set(cells) - set(previous))
        removed = len(set(previous) - set(cells))
        print(f"{name:<16} {len(cells):>10} {added:>6} {removed:>8}")
        previous = cells
    masters = {}
    for master in previous.values():
        masters[master] = masters.get(master, 0) + 1
    print("final masters: " + ", ".join(f"{m} {n}" for m, n in sorted(masters.items())))
    for trace in args.trace:
        print()
        print(f"repair trace ({trace.split('/')[-2]})")
        with open(trace) as text:
            lines = text.read().splitlines()
        if not lines:
            sys.exit(f"hold_trace: {trace} is empty")
        for line in lines:
            print("  " + line)


if __name__ == "__main__":
    main()
