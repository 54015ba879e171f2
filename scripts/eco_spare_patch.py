#!/usr/bin/env python3
"""Metal-only patch of a routed netlist: input pins of existing cells moved onto spare cells' nets.

The registers that differ and their fan-in cones come from both netlists as for a full patch
(scripts/eco_patch.py). The patch may only reconnect pins, so candidates are tried from the
cheapest: one input pin of an old cone cell moved to a constant 0, the tie net of a spare cluster.
A constant 1 would need a spare inverter on that net, which the stages do not make, so such a
candidate is only reported. A candidate is kept when the simulated next
states of every differing register equal the new netlist's, and when no register or port outside
them is reached from the changed cell. Among those, the pin whose cluster lies nearest wins, by
distance along x plus along y from the cluster's middle, as the reach is defined.
"""

import argparse
import json
import re
from collections import defaultdict

from defread import read_def
from eco_patch import (VECTORS, Netlist, compile_function, escape, leaf_words, plain, read_liberty,
                       write_patched)


def read_spares(path):
    """The spares stage's report: name, cell, flavour, x and y (um), region."""
    spares = {}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0] == "name":
            continue
        name, cell, _, x, y, region = fields
        spares[name] = {"cell": cell, "x": float(x), "y": float(y), "region": region}
    return spares


def clusters_of(spares, regions, net_of):
    """Clusters with a tie, by name stem, with their tie net and the middle of their cells."""
    clusters = {}
    for name, spare in spares.items():
        if spare["region"] not in regions or not name.endswith("_tie"):
            continue
        stem = name[:-len("_tie")]
        low = net_of.get((name, "L"))
        if low is None:
            raise SystemExit(f"spare tie {name} drives no net")
        members = [entry for other, entry in spares.items() if other.startswith(stem + "_")]
        clusters[stem] = {"tie": name, "low": low, "region": spare["region"],
                          "x": sum(entry["x"] for entry in members) / len(members),
                          "y": sum(entry["y"] for entry in members) / len(members)}
    return clusters


def reached_endpoints(netlist, cell):
    """Register pins, block pins and ports that a change of this cell's output can reach."""
    endpoints = set()
    stack = [cell]
    seen = set()
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        instance = netlist.instances[name]
        directions = netlist.library[instance["master"]]["directions"]
        for pin, net in instance["pins"].items():
            if net is None or directions.get(pin) != "output":
                continue
            for kind, load, load_pin in netlist.loads[net]:
                if kind == "cell" and not netlist.is_leaf(load):
                    stack.append(load)
                else:
                    endpoints.add((kind, load, load_pin))
    return endpoints


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="the resynthesized netlist")
    parser.add_argument("--old", required=True, help="the netlist of the routed database")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed database's DEF, for places and nets")
    parser.add_argument("--spares", required=True, help="the spares stage's report")
    parser.add_argument("--regions", nargs="+", required=True, help="regions whose clusters the patch may use")
    parser.add_argument("--reach", type=float, required=True, help="farthest cluster middle from the changed cell, x plus y (um)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--points", required=True, help="the registers whose next state differs, one a line")
    parser.add_argument("--counterexamples", help="JSON list of register values under which an earlier patch differed")
    parser.add_argument("--patched", help="writes the old netlist with the patch here")
    parser.add_argument("--drop-outputs", nargs="*", default=[], help="outputs that become wires in the patched netlist")
    parser.add_argument("--tie-pins", nargs="*", default=[], help="INSTANCE/PIN tied low in the patched netlist")
    parser.add_argument("--golden", help="writes the new netlist with the same outputs dropped here")
    parser.add_argument("--data-pin", default="D")
    parser.add_argument("--prefix", help="unused: a metal-only patch makes no cells")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    for cell in library.values():
        cell["functions"] = {pin: compile_function(text) for pin, text in cell["functions"].items()
                             if cell["directions"].get(pin) == "output"}
    new = Netlist(args.new, args.top, library)
    old = Netlist(args.old, args.top, library)
    design = read_def(args.def_path)
    net_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    spares = read_spares(args.spares)
    clusters = clusters_of(spares, set(args.regions), net_of)
    if not clusters:
        raise SystemExit(f"{args.spares}: no cluster with a tie in {args.regions}")

    failing = [line.split()[0] for line in open(args.points) if line.strip() and not line.startswith("#")]
    if not failing:
        raise SystemExit(f"{args.points}: no register differs")
    counterexamples = json.load(open(args.counterexamples)) if args.counterexamples else []

    # Cones and the same leaf values in both netlists
    new_data = {register: new.instances[register]["pins"][args.data_pin] for register in failing}
    old_data = {register: old.instances[register]["pins"][args.data_pin] for register in failing}
    new_cells, new_leaves = new.cone(new_data.values())
    old_cells, old_leaves = old.cone(old_data.values())
    keys = sorted({new.leaf_key(net) for net in new_leaves} | {old.leaf_key(net) for net in old_leaves})
    words = leaf_words(keys, args.seed, counterexamples)
    mask = (1 << VECTORS) - 1
    new_values, _ = new.simulate(new_cells, {net: words[new.leaf_key(net)] for net in new_leaves}, mask)
    old_leaf_values = {net: words[old.leaf_key(net)] for net in old_leaves}
    target = {register: new_values[new_data[register]] for register in failing}

    old_values, _ = old.simulate(old_cells, old_leaf_values, mask)
    wrong = [register for register in failing if old_values[old_data[register]] != target[register]]
    print(f"registers that differ {len(failing)}, by simulation {len(wrong)}; counterexamples {len(counterexamples)}")
    print(f"new cone: cells {len(new_cells)}, leaves {len(new_leaves)}")
    print(f"old cone: cells {len(old_cells)}, leaves {len(old_leaves)}")
    failing_pins = {("cell", register, args.data_pin) for register in failing}

    # One input pin moved to a constant
    candidates = []
    for name in sorted(old_cells):
        instance = old.instances[name]
        directions = library[instance["master"]]["directions"]
        if not reached_endpoints(old, name) <= failing_pins:
            continue
        component = design.components.get(name)
        if component is None:
            raise SystemExit(f"{args.def_path}: no cell {name}")
        for pin, net in sorted(instance["pins"].items()):
            if net is None or directions.get(pin) != "input":
                continue
            for constant in (0, 1):
                saved = old_leaf_values.get(net)
                instance["pins"][pin] = "__constant__"
                values, _ = old.simulate(old_cells, {**old_leaf_values, "__constant__": mask if constant else 0}, mask)
                instance["pins"][pin] = net
                if all(values[old_data[register]] == target[register] for register in failing):
                    candidates.append((name, pin, net, constant, component))
    if not candidates:
        raise SystemExit("no single pin moved to a constant gives the new next states: a wider patch is needed")

    # The nearest cluster for each
    choices = []
    for name, pin, net, constant, component in candidates:
        for stem, cluster in clusters.items():
            distance = abs(cluster["x"] - component.x) + abs(cluster["y"] - component.y)
            choices.append((constant, distance, name, pin, net, stem))
    choices.sort(key=lambda choice: (choice[0], choice[1], choice[2], choice[3]))
    constant, distance, name, pin, net, stem = choices[0]
    if distance > args.reach:
        raise SystemExit(f"the nearest cluster {stem} lies {distance:.1f} um from {name}, beyond the reach of {args.reach} um")
    if constant:
        raise SystemExit(f"only a constant 1 serves ({name}/{pin}): it needs a spare inverter on the tie net, "
                         "which these stages do not make")
    cluster = clusters[stem]
    source = cluster["low"]
    used = [{"name": cluster["tie"], "cell": spares[cluster["tie"]]["cell"], "cluster": stem,
             "function": f"constant 0 for {name}/{pin}"}]

    patch = {"new": args.new, "old": args.old, "vectors": VECTORS, "seed": args.seed, "failing": failing,
             "kind": "metal", "added": [], "removed": [], "endpoints": [],
             "rewired": [{"instance": name, "pin": pin, "master": old.instances[name]["master"],
                          "old_net": net, "net": source, "constant": constant,
                          "cluster": stem, "distance_um": round(distance, 2)}],
             "spares_used": used,
             "candidates": [{"instance": c[0], "pin": c[1], "old_net": c[2], "constant": c[3]} for c in candidates]}
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
    with open(args.out.rsplit(".", 1)[0] + ".tcl", "w") as handle:
        for rewire in patch["rewired"]:
            handle.write(f"rewire {{{rewire['instance']}}} {{{rewire['pin']}}} {{{rewire['old_net']}}} {{{rewire['net']}}}\n")
        for spare in used:
            handle.write(f"spare {{{spare['name']}}} {{{spare['cluster']}}} {{{spare['function']}}}\n")

    if args.patched:
        write_rewired(args.old, patch["rewired"], args.drop_outputs, args.tie_pins, args.patched)
    if args.golden:
        write_patched(args.new, {"removed": [], "endpoints": [], "added": []}, args.drop_outputs, args.tie_pins, args.golden)

    print(f"candidates {len(candidates)}: " + ", ".join(f"{c[0]}/{c[1]}={c[3]}" for c in candidates[:8]))
    print(f"rewired {name}/{pin} ({old.instances[name]['master']}) from {net} to {source}, "
          f"cluster {stem} at {distance:.1f} um")
    print("cells added 0")
    print("cells removed 0")


def write_rewired(old_path, rewired, drop_outputs, tied_pins, out_path):
    """The old netlist with the pins moved, then the proof's outputs and tied pins as for a full patch."""
    text = open(old_path).read()
    for rewire in rewired:
        pattern = re.compile(r"(\s%s\s*\([^;]*?\.%s\()([^)]*)(\))" % (re.escape(escape(rewire["instance"]).strip()),
                                                                   re.escape(rewire["pin"])), re.S)
        match = pattern.search(text)
        if match is None or plain(match.group(2).strip()) != rewire["old_net"]:
            raise SystemExit(f"{old_path}: {rewire['instance']}/{rewire['pin']} is not on {rewire['old_net']}")
        text = text[:match.start(2)] + escape(rewire["net"]).strip() + text[match.end(2):]
    with open(out_path + ".rewired", "w") as handle:
        handle.write(text)
    write_patched(out_path + ".rewired", {"removed": [], "endpoints": [], "added": []}, drop_outputs, tied_pins, out_path)


if __name__ == "__main__":
    main()
