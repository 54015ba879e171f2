#!/usr/bin/env python3
"""Everything that a metal-only ECO must hold, compared as DEF text: cells, supplies, pins and
every net but the touched ones. Prints the touched nets' path elements cut and added."""

import argparse
import re
import sys


def records(text, section):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (section, section), text, re.S | re.M)
    if match is None:
        raise SystemExit(f"no {section} section")
    found = {}
    for record in re.split(r" ;\s*\n", match.group(1)):
        record = record.strip()
        if record.startswith("-"):
            found[record.split()[1]] = record
    return found


def elements(record):
    return {path.strip() for path in re.split(r"\+ ROUTED|\bNEW\b", record)[1:]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--touched", required=True, help="the touched nets, one a line")
    args = parser.parse_args()
    start = open(args.start).read()
    eco = open(args.eco).read()
    touched = {line.strip() for line in open(args.touched) if line.strip()}

    faults = []
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        before = records(start, section)
        after = records(eco, section)
        for name in sorted(set(before) | set(after)):
            if section == "NETS" and name in touched:
                continue
            if before.get(name) != after.get(name):
                faults.append(f"{section} {name}")
        print(f"{section}: {len(before)} in the start, {len(after)} in the ECO")
    before = records(start, "NETS")
    after = records(eco, "NETS")
    for name in sorted(touched):
        if name not in after:
            faults.append(f"touched net {name} missing")
            continue
        cut = elements(before.get(name, "")) - elements(after[name])
        added = elements(after[name]) - elements(before.get(name, ""))
        print(f"touched {name}: {len(cut)} path elements cut, {len(added)} added")
    for fault in faults[:20]:
        print(f"changed: {fault}")
    print(f"held: {'yes' if not faults else 'no'}, {len(faults)} records changed outside the touched nets")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
