#!/usr/bin/env python3
"""Correlation of the top's clock trunk between the flow's extraction and the sign-off's."""

import argparse
import re
import sys


def read_spef(path, prefixes):
    """Total resistance (ohm) and capacitance (fF) of each net whose name starts with a prefix."""
    with open(path) as source:
        text = source.read()
    units = dict(re.findall(r"^\*([RC])_UNIT\s+1\s+(\w+)", text, re.M))
    if units.get("R") != "OHM" or units.get("C") != "PF":
        sys.exit(f"{path}: units {units}, expected OHM and PF")
    names = {}
    name_map = re.search(r"^\*NAME_MAP(.*?)^\*(?:PORTS|D_NET)", text, re.S | re.M)
    if name_map:
        names = dict(re.findall(r"^(\*\d+)\s+(\S+)", name_map.group(1), re.M))
    nets = {}
    for match in re.finditer(r"^\*D_NET\s+(\S+)\s+(\S+)(.*?)^\*END", text, re.S | re.M):
        name = names.get(match.group(1), match.group(1))
        if not any(name == prefix or name.startswith(prefix + "_") for prefix in prefixes):
            continue
        resistance = 0.0
        section = re.search(r"^\*RES(.*)", match.group(3), re.S | re.M)
        if section:
            for line in section.group(1).strip().splitlines():
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"{path}: unparsed resistor of {name}: {line}")
                resistance += float(fields[3])
        nets[name] = (resistance, float(match.group(2)) * 1000.0)
    return nets


def read_arrivals(path):
    """Late arrival (ps) at each tile pin of a trunk report, by tile index."""
    arrivals = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"tile_pin g_tile\\?\[(\d+)\\?\]\.u_tile\s+x_um\s+\S+\s+arrival_ps\s+(\S+)", line)
            if match:
                arrivals[int(match.group(1))] = float(match.group(2))
    if not arrivals:
        sys.exit(f"{path}: no tile pin arrivals")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-spef", required=True)
    parser.add_argument("--signoff-spef", required=True)
    parser.add_argument("--flow-trunk", nargs=2, required=True, metavar=("SS", "FF"))
    parser.add_argument("--signoff-trunk", nargs=2, required=True, metavar=("SS", "FF"))
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--tolerance-pct", type=float, default=10.0)
    parser.add_argument("--arrival-tolerance-pct", type=float, default=5.0)
    arguments = parser.parse_args()

    prefixes = ["clk", "clk_port", "clk_feed", "clk_edge", "clk_hub", "clk_group"]
    flow = read_spef(arguments.flow_spef, prefixes)
    signoff = read_spef(arguments.signoff_spef, prefixes)
    if not flow:
        sys.exit("no trunk net in the flow's extraction")

    faults = 0
    print(f"{'net':24s} {'flow ohm':>9s} {'sign-off':>9s} {'diff %':>7s} {'flow fF':>8s} {'sign-off':>8s} {'diff %':>7s}")
    for name in sorted(flow):
        if name not in signoff:
            print(f"{name:24s} missing from the sign-off's extraction")
            faults += 1
            continue
        (flow_r, flow_c), (signoff_r, signoff_c) = flow[name], signoff[name]
        diff_r = 100.0 * (signoff_r - flow_r) / flow_r if flow_r else 0.0
        diff_c = 100.0 * (signoff_c - flow_c) / flow_c if flow_c else 0.0
        # A net under 2 fF is a few um of pin access, whose percentages mean little
        judged = flow_c >= 2.0
        over = judged and (abs(diff_r) > arguments.tolerance_pct or abs(diff_c) > arguments.tolerance_pct)
        faults += over
        print(f"{name:24s} {flow_r:9.1f} {signoff_r:9.1f} {diff_r:7.1f} {flow_c:8.2f} {signoff_c:8.2f} {diff_c:7.1f}"
              + ("  over" if over else ""))

    print()
    print(f"{'tile pin':24s} {'SS flow':>8s} {'sign-off':>8s} {'FF flow':>8s} {'sign-off':>8s}")
    corners = [(read_arrivals(flow_path), read_arrivals(signoff_path))
               for flow_path, signoff_path in zip(arguments.flow_trunk, arguments.signoff_trunk)]
    tiles = sorted(corners[0][0])
    arrival_faults = 0
    size = len(tiles) // arguments.groups
    for group in range(arguments.groups):
        for tile in (tiles[group * size], tiles[(group + 1) * size - 1]):
            row = []
            for flow_arrivals, signoff_arrivals in corners:
                if tile not in signoff_arrivals:
                    sys.exit(f"tile {tile} missing from the sign-off's trunk report")
                row += [flow_arrivals[tile], signoff_arrivals[tile]]
            over = any(abs(signoff - flow) > arguments.arrival_tolerance_pct / 100.0 * flow
                       for flow, signoff in zip(row[0::2], row[1::2]))
            arrival_faults += over
            print(f"group {group} tile {tile:2d}{'':12s} " + " ".join(f"{value:8.1f}" for value in row)
                  + ("  over" if over else ""))

    print(f"trunk_nets_over_{arguments.tolerance_pct:g}_pct {faults}")
    print(f"tile_pins_over_{arguments.arrival_tolerance_pct:g}_pct {arrival_faults}")
    return 1 if faults or arrival_faults else 0


if __name__ == "__main__":
    sys.exit(main())
