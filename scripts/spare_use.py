#!/usr/bin/env python3
"""Spares that a metal-only ECO took, and those left in each region, read from the final DEF.

A spare is taken when one of its pins moved since the start, or when a net that it drives reaches
a new pin (a tie's net counts for the tie alone). The patch's own list must agree with the layout. The
marks file has the taken spares, the cells whose pins moved and the new wires of the changed
nets, for the pictures.
"""

import argparse
import re
import sys

from defread import read_def, read_lef_sizes
from eco_trim import read_routes


def patch_lines(path):
    rewired = []
    spares = {}
    for line in open(path):
        words = re.findall(r"\{([^}]*)\}", line)
        if line.startswith("rewire "):
            rewired.append(dict(zip(("instance", "pin", "old_net", "net"), words)))
        elif line.startswith("spare "):
            spares[words[0]] = {"cluster": words[1], "function": words[2]}
        elif line.strip():
            raise SystemExit(f"{path}: unknown line {line.strip()}")
    return rewired, spares


def new_wires(start_path, eco_path, names):
    """Boxes (um) of the path elements that the ECO's DEF has on these nets and the start's lacks."""
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", open(eco_path).read()).group(1))
    before = read_routes(start_path, names)
    after = read_routes(eco_path, names)
    boxes = []
    for net in sorted(names):
        for layer, points, via, rect in sorted(set(after.get(net, [])) - set(before.get(net, []))):
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            boxes.append((min(xs) / units - 0.03, min(ys) / units - 0.03, max(xs) / units + 0.03, max(ys) / units + 0.03))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spares", required=True, help="the spares stage's report")
    parser.add_argument("--start", required=True, help="the start layout's DEF")
    parser.add_argument("--def", dest="def_path", required=True, help="the ECO layout's DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="the proved patch")
    parser.add_argument("--marks", required=True, help="writes the marks for the pictures here")
    args = parser.parse_args()

    spares = {}
    for line in open(args.spares):
        fields = line.split()
        if fields and fields[0] != "name":
            spares[fields[0]] = {"cell": fields[1], "flavour": fields[2], "region": fields[5],
                                 "cluster": fields[0].rsplit("_", 1)[0] if not fields[0].endswith("_fast")
                                 else fields[0].rsplit("_", 2)[0]}
    design = read_def(args.def_path)
    start = read_def(args.start)
    sizes = read_lef_sizes(args.lef)
    rewired, listed = patch_lines(args.patch)

    # Cells as they were
    faults = []
    for name, component in start.components.items():
        now = design.components.get(name)
        if now is None or (now.cell, now.x, now.y, now.orient) != (component.cell, component.x, component.y, component.orient):
            faults.append(f"cell {name} changed")
    if len(design.components) != len(start.components):
        faults.append(f"{len(design.components)} cells against {len(start.components)} at the start")

    # Taken spares, from the layout
    net_of = {}
    nets_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            nets_of.setdefault(instance, set()).add(net)
    ties = {spare["cluster"]: net_of.get((name, "L")) for name, spare in spares.items() if name.endswith("_tie")}
    start_net_of = {}
    for net, connections in start.nets.items():
        for instance, pin in connections:
            start_net_of[(instance, pin)] = net
    taken = {}
    for name, spare in spares.items():
        for net in sorted(nets_of.get(name, ())):
            if net == ties.get(spare["cluster"]) and not name.endswith("_tie"):
                continue
            added = sorted(set(design.nets[net]) - set(start.nets.get(net, [])))
            if added:
                taken.setdefault(name, []).extend(f"{instance}/{pin}" for instance, pin in added)
        moved = [pin for (instance, pin), net in start_net_of.items() if instance == name and net_of.get((instance, pin)) != net]
        if moved:
            taken.setdefault(name, []).extend(f"{name}/{pin} moved" for pin in moved)
    for name in sorted(set(taken) ^ set(listed)):
        faults.append(f"spare {name} is {'taken in the layout' if name in taken else 'listed by the patch'} only")
    for rewire in rewired:
        if net_of.get((rewire["instance"], rewire["pin"])) != rewire["net"]:
            faults.append(f"{rewire['instance']}/{rewire['pin']} is not on {rewire['net']}")

    print("spares taken by the ECO")
    print(f"{'name':28} {'cell':22} {'cluster':16} {'region':8} function and new loads")
    for name in sorted(taken):
        spare = spares[name]
        function = listed.get(name, {}).get("function", "-")
        print(f"{name:28} {spare['cell']:22} {spare['cluster']:16} {spare['region']:8} {function}; {', '.join(taken[name])}")
    print()
    print("spares left by region")
    print(f"{'region':10} {'clusters':>8} {'cells':>6} {'taken':>6} {'left':>6}")
    for region in sorted({spare["region"] for spare in spares.values()}):
        members = [name for name, spare in spares.items() if spare["region"] == region]
        clusters = {spares[name]["cluster"] for name in members}
        used = [name for name in members if name in taken]
        print(f"{region:10} {len(clusters):8d} {len(members):6d} {len(used):6d} {len(members) - len(used):6d}")
    print()
    print("a taken tie still drives its own cluster, so that cluster's gates stay free")

    # Marks: taken spares, cells whose pins moved, and the changed nets' wires
    with open(args.marks, "w") as handle:
        for kind, names in (("spare", sorted(taken)), ("rewired", sorted({rewire["instance"] for rewire in rewired}))):
            for name in names:
                component = design.components[name]
                width, height, _ = sizes[component.cell]
                if component.orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                handle.write(f"{kind} {component.x:.3f} {component.y:.3f} {component.x + width:.3f} {component.y + height:.3f}\n")
        changed = {rewire["net"] for rewire in rewired} | {rewire["old_net"] for rewire in rewired}
        for box in new_wires(args.start, args.def_path, changed):
            handle.write("wire " + " ".join(f"{value:.3f}" for value in box) + "\n")

    if faults:
        for fault in faults[:20]:
            print(f"fault: {fault}")
        sys.exit(1)


if __name__ == "__main__":
    main()
