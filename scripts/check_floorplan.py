#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys

from defread import read_def, read_lef_pins, read_lef_sizes, read_wire_layers

# Targets of the specification (Floorplan and clocking, Test)
TILE_UTILIZATION_PCT = 58.0
TILE_UTILIZATION_TOLERANCE = 3.0
CHANNEL_MAX_UM = 10.0
OUTLINE_RATIO = 6.0
OUTLINE_TOLERANCE = 0.5
TILE_CHAINS = 16
MAX_LAYER = {"tile": "M6", "top": "M7"}
MAX_SUPPLY_LAYER = {"tile": "M6", "top": "M9"}
SUPPLY_USES = {"POWER", "GROUND"}
HOP_LAYER = "M4"
# Spare cells (the specification, spare cells)
SPARE_PREFIX = "spare_"
SPARE_REGIONS = {"tile": {"core"}, "top": {"west", "east", "corridor"}}
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")

EDGE_TOLERANCE_UM = 0.5

TILE_EDGES = {
    "west": [r"feed_valid_in", r"feed_data_in\[", r"rst_in", r"best_metric_in\[", r"second_metric_in\[",
             r"best_phase_in\[", r"best_symbol_in\[", r"scan_in\["],
    "east": [r"feed_valid_out", r"feed_data_out\[", r"rst_out", r"best_valid_out", r"best_metric_out\[",
             r"second_metric_out\[", r"best_phase_out\[", r"best_symbol_out\[", r"scan_out\["],
    "north": [r"clk$", r"scan_en$", r"phase_index\["],
}

TOP_EDGES = {
    "west": [r"clk$", r"rst_n$", r"in_valid$", r"in_data\[", r"scan_en$", r"scan_in\["],
    "east": [r"out_valid$", r"out_llr\[", r"ring_clk$", r"ring_rst_n$", r"ring_in_valid$", r"ring_in_data\[",
             r"ring_out_valid$", r"ring_out_data\[", r"scan_out\[", r"scan_ring_in$", r"scan_ring_out$"],
}

SUPPLY_PINS = re.compile(r"^(VDD|VSS)$")


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    if abs(pin.x - x0) <= EDGE_TOLERANCE_UM:
        return "west"
    if abs(pin.x - x1) <= EDGE_TOLERANCE_UM:
        return "east"
    if abs(pin.y - y1) <= EDGE_TOLERANCE_UM:
        return "north"
    if abs(pin.y - y0) <= EDGE_TOLERANCE_UM:
        return "south"
    return "inside"


def check_pin_edges(report, design, edges):
    signal_pins = {name: pin for name, pin in design.pins.items() if not SUPPLY_PINS.match(name)}
    misplaced = []
    unknown = []
    for name, pin in sorted(signal_pins.items()):
        if not pin.layer:
            misplaced.append(f"{name} unplaced")
            continue
        expected = [edge for edge, patterns in edges.items() if any(re.match(p, name) for p in patterns)]
        if not expected:
            unknown.append(name)
            continue
        actual = edge_of(pin, design.die)
        if actual not in expected:
            misplaced.append(f"{name} on {actual}, expected {expected[0]}")
    report.item(not misplaced and not unknown, "pin_edges",
                f"{len(signal_pins)} signal pins; misplaced {misplaced[:5]}{'...' if len(misplaced) > 5 else ''}"
                f"; not in the plan {unknown[:5]}")
    long_edge = [name for name, pin in signal_pins.items() if edge_of(pin, design.die) in ("north", "south")]
    return long_edge


def check_hop_pins(report, design):
    pairs = 0
    misaligned = []
    wrong_layer = []
    for name, pin in design.pins.items():
        match = re.match(r"(\w+?)_in(\[\d+\])?$", name)
        if not match:
            continue
        partner = design.pins.get(f"{match.group(1)}_out{match.group(2) or ''}")
        if partner is None:
            continue
        pairs += 1
        if abs(partner.y - pin.y) > 0.001:
            misaligned.append(name)
        for end in (pin, partner):
            if end.layer != HOP_LAYER:
                wrong_layer.append(end.name)
    report.item(pairs > 0 and not misaligned, "hop_pin_heights",
                f"{pairs} west/east pairs, {len(misaligned)} at different heights {misaligned[:5]}")
    report.item(pairs > 0 and not wrong_layer, "hop_pin_layer",
                f"hop pins on {HOP_LAYER}; others {wrong_layer[:5]}")


def check_utilization(report, design, sizes, row_site_height, judged=True, target=TILE_UTILIZATION_PCT):
    area = 0.0
    missing = set()
    for component in design.components.values():
        size = sizes.get(component.cell)
        if size is None:
            missing.add(component.cell)
            continue
        if size[2].startswith("CORE") and "WELLTAP" not in size[2] and "SPACER" not in size[2]:
            area += size[0] * size[1]
    rows = sum(count_x * step_x * row_site_height for _, _, _, count_x, count_y, step_x in design.rows)
    if missing or rows == 0:
        report.item(False, "utilization", f"cells without a LEF size {sorted(missing)[:5]}, row area {rows}")
        return
    utilization = 100.0 * area / rows
    # The target sizes the core for the placed netlist, before the clock tree and repair add cells.
    if not judged:
        print(f"note: utilization {utilization:.1f} % of the rows after the back end")
        return
    low = target - TILE_UTILIZATION_TOLERANCE
    high = target + TILE_UTILIZATION_TOLERANCE
    report.item(low <= utilization <= high, "utilization",
                f"{utilization:.1f} % of the rows (target {target} % +- {TILE_UTILIZATION_TOLERANCE})")


def check_core_keepout(report, design, sizes, row_site_height):
    """No cell in the margin between the die and the rows."""
    if not design.rows:
        report.item(False, "keepout_margin", "no rows")
        return
    x0 = min(row[1] for row in design.rows)
    y0 = min(row[2] for row in design.rows)
    x1 = max(row[1] + row[3] * row[5] for row in design.rows)
    y1 = max(row[2] for row in design.rows) + row_site_height
    outside = []
    for component in design.components.values():
        size = sizes.get(component.cell)
        if size is None or not component.status:
            continue
        if (component.x < x0 - 0.001 or component.y < y0 - 0.001 or
                component.x + size[0] > x1 + 0.001 or component.y + size[1] > y1 + 0.001):
            outside.append(component.name)
    report.item(not outside, "keepout_margin",
                f"cells outside the core ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}): {len(outside)} {outside[:4]}")


def check_channel_keepout(report, design, sizes, tiles):
    """The channels between tiles stay plain: no cell stands in one."""
    boxes = []
    width, height = sizes["bps_tile"][0], sizes["bps_tile"][1]
    for west, east in zip(tiles, tiles[1:]):
        left = design.components[west]
        right = design.components[east]
        boxes.append((left.x + width, left.y, right.x, left.y + height))
    inside = []
    for component in design.components.values():
        size = sizes.get(component.cell)
        if size is None or component.cell == "bps_tile" or not component.status:
            continue
        for x0, y0, x1, y1 in boxes:
            if component.x < x1 and component.x + size[0] > x0 and component.y < y1 and component.y + size[1] > y0:
                inside.append(component.name)
                break
    report.item(bool(boxes) and not inside, "keepout_channels",
                f"{len(boxes)} channels, cells in them: {len(inside)} {inside[:4]}")


def is_scan_flop(cell):
    return cell.startswith("SDF")


def trace_chains(design, sizes, start_pins, end_pins, through_macros):
    """Follow each chain from its input port to its output port, through buffers and macros."""
    loads = {}
    drivers = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                port = design.pins.get(pin)
                if port is not None and port.direction == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            cell = design.components[instance].cell if instance in design.components else ""
            if pin in ("QN", "Q", "Y") or (through_macros and instance in through_macros and "_out" in pin):
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def next_elements(net):
        """Chain elements reached from a net, through buffers and inverters on any branch."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    if pin in end_pins:
                        found.append(("end", pin, None))
                    continue
                cell = design.components[instance].cell if instance in design.components else ""
                if pin == "SI" and is_scan_flop(cell):
                    found.append(("flop", instance, net_of.get((instance, "QN"))))
                elif through_macros and instance in through_macros and pin.startswith("scan_in"):
                    found.append(("macro", instance, net_of.get((instance, pin.replace("scan_in", "scan_out")))))
                elif re.match(r"(BUF|INV|HB)", cell) and pin == "A":
                    pending.append(net_of.get((instance, "Y")))
        return found

    chains = []
    for start in start_pins:
        net = net_of.get(("PIN", start))
        members = []
        macros = []
        end = None
        visited = set()
        while net is not None and net not in visited:
            visited.add(net)
            found = next_elements(net)
            if len(found) != 1:
                break
            kind, name, net = found[0]
            if kind == "end":
                end = name
                break
            if kind == "flop":
                members.append(name)
            else:
                macros.append(name)
        chains.append((start, end, members, macros))
    return chains


def check_chains(report, design, sizes, level, tiles, exempt):
    starts = sorted(name for name in design.pins if re.match(r"scan_in\[\d+\]$", name))
    ends = {name for name in design.pins if re.match(r"scan_out\[\d+\]$", name)}
    if level == "top":
        starts += [name for name in design.pins if name == "scan_ring_in"]
        ends |= {name for name in design.pins if name == "scan_ring_out"}
    chains = trace_chains(design, sizes, starts, ends, set(tiles))
    scan_flops = {name for name, component in design.components.items()
                  if is_scan_flop(component.cell) and not name.startswith(SPARE_PREFIX)}
    spare_flops = {name for name, component in design.components.items()
                   if is_scan_flop(component.cell) and name.startswith(SPARE_PREFIX)}
    # The settings' scan exemptions may stay plain flops, and are counted apart
    all_plain = {name for name, component in design.components.items() if re.match(r"DFF", component.cell)}
    exempt_flops = {name for name in all_plain
                    if any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in exempt)}
    plain_flops = all_plain - exempt_flops
    in_chains = [member for _, _, members, _ in chains for member in members]
    broken = [start for start, end, _, _ in chains if end is None]
    twice = len(in_chains) - len(set(in_chains))
    left_out = scan_flops - set(in_chains)
    spares_in_chains = spare_flops & set(in_chains)
    report.item(len(starts) == TILE_CHAINS + (1 if level == "top" else 0) and not broken,
                "chains_complete",
                f"{len(starts)} chains, {len(broken)} do not reach a scan output {broken[:4]}")
    report.item(not left_out and twice == 0 and not plain_flops, "chains_cover_flops",
                f"{len(scan_flops)} scan flops, {len(left_out)} in no chain, {twice} in two, "
                f"{len(plain_flops)} flops without scan, {len(exempt_flops)} exempt by the settings")
    # Spare flops stay out of the chains, with D, SI and SE tied low, until an ECO wires them in.
    report.item(not spares_in_chains, "chains_leave_spares",
                f"{len(spare_flops)} spare flops outside the chains by design; in a chain {sorted(spares_in_chains)[:4]}")
    if level == "top" and tiles:
        short = [start for start, _, _, macros in chains if start.startswith("scan_in[") and len(macros) != len(tiles)]
        report.item(not short, "chains_through_tiles",
                    f"every main chain passes all {len(tiles)} tiles; short {short[:4]}")
    ends_on_first_stage = []
    for start, end, members, _ in chains:
        if members and "first_stage" in members[-1]:
            ends_on_first_stage.append(start)
    report.item(not ends_on_first_stage, "chains_end_not_on_synchronizer",
                f"chains whose last flop is a synchronizer's first stage {ends_on_first_stage}")
    if chains:
        lengths = [len(members) for _, _, members, _ in chains if members]
        if lengths:
            print(f"note: chain lengths {min(lengths)} to {max(lengths)} flops")


def read_spare_report(path):
    """The spares stage's report: name, cell, flavour, x and y (um), region."""
    spares = {}
    with open(path) as report_file:
        lines = report_file.read().splitlines()
    if not lines or not lines[0].startswith("name"):
        raise ValueError(f"{path}: no header line")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 6:
            raise ValueError(f"{path}: unreadable line '{line}'")
        name, cell, flavour, x, y, region = fields
        spares[name] = (cell, float(x), float(y), region)
    return spares


def read_spare_use(path):
    """Spares that an ECO took, from its use report: name and the pins that it now reaches."""
    taken = {}
    in_table = False
    for line in open(path):
        if line.startswith("spares taken"):
            in_table = True
            continue
        if in_table and not line.strip():
            break
        if in_table and not line.startswith("name"):
            name = line.split()[0]
            loads = line.split(";", 1)[1] if ";" in line else ""
            taken[name] = {load.strip() for load in loads.split(",") if load.strip()}
    if not in_table:
        raise ValueError(f"{path}: no table of spares taken")
    return taken


def check_spares(report, design, spares, level, reach_um, lef_pins, taken):
    in_design = {name: component for name, component in design.components.items()
                 if name.startswith(SPARE_PREFIX)}
    moved = []
    for name, (cell, x, y, _) in spares.items():
        component = in_design.get(name)
        if component is None or component.cell != cell or component.status != "FIXED" \
                or abs(component.x - x) > 0.001 or abs(component.y - y) > 0.001:
            moved.append(name)
    unlisted = sorted(set(in_design) - set(spares))
    report.item(bool(spares) and not moved and not unlisted, "spares_as_placed",
                f"{len(spares)} spares in the report, {len(in_design)} in the layout; changed, moved or "
                f"missing {moved[:4]}; not in the report {unlisted[:4]}")

    clusters = {}
    regions = {}
    for name, (_, x, y, region) in spares.items():
        stem = re.match(r"(%s[a-z]+_\d+)_" % SPARE_PREFIX, name)
        if not stem:
            raise ValueError(f"spare {name} has no cluster in its name")
        clusters.setdefault(stem.group(1), []).append((x, y))
        regions.setdefault(region, set()).add(stem.group(1))
    missing = sorted(SPARE_REGIONS[level] - set(regions))
    counts = {region: len(stems) for region, stems in regions.items()}
    report.item(not missing, "spares_in_every_region",
                f"clusters by region {dict(sorted(counts.items()))}; regions without spares {missing}")

    # Every register, and every strap tie of the floorplan, within reach of a cluster's middle,
    # along x plus along y
    centers = [(sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
               for places in clusters.values()]
    for kind, pattern in (("register", r"(SDF|DFF)"), ("strap tie", r"TIE")):
        worst = (0.0, "")
        counted = 0
        for name, component in design.components.items():
            if name.startswith(SPARE_PREFIX) or not re.match(pattern, component.cell):
                continue
            if kind == "strap tie" and not re.match(r"tie_\d+_phase_index", name):
                continue
            counted += 1
            distance = min((abs(component.x - x) + abs(component.y - y) for x, y in centers), default=float("inf"))
            if distance > worst[0]:
                worst = (distance, name)
        if kind == "strap tie" and level == "tile":
            continue
        report.item(bool(centers) and counted > 0 and worst[0] <= reach_um, f"spares_within_reach_{kind.replace(' ', '_')}",
                    f"farthest of {counted} {kind}s {worst[1]} at {worst[0]:.1f} um from a cluster (at most {reach_um:.1f})")

    # Every input pin on the cluster's tie net, the tie net loaded by exactly those pins, no other
    # output with a load, and the flop's clock on a net of its own
    net_of = {}
    for net, connections in design.nets.items():
        for connection in connections:
            net_of[connection] = net
    faults = []
    inputs = {}
    extra = {}
    for name, component in in_design.items():
        stem = re.match(r"(%s[a-z]+_\d+)_" % SPARE_PREFIX, name)
        if name in taken and name.endswith("_tie") and stem:
            extra[f"{stem.group(1)}_low"] = taken[name]
        elif name in taken:
            continue
        directions = lef_pins.get(component.cell)
        if stem is None or directions is None:
            faults.append(f"{name} (no cluster or no LEF pins)")
            continue
        low = f"{stem.group(1)}_low"
        for pin, direction in directions.items():
            net = net_of.get((name, pin))
            if pin == "CLK":
                if net is None or net == low:
                    faults.append(f"{name}/{pin} on {net}")
            elif direction == "INPUT":
                inputs[low] = inputs.get(low, 0) + 1
                if net != low:
                    faults.append(f"{name}/{pin} on {net}")
            elif name.endswith("_tie"):
                if net != low:
                    faults.append(f"{name}/{pin} on {net}")
            elif net is not None and len(design.nets.get(net, [])) > 1:
                faults.append(f"{name}/{pin} drives {net}")
    for low, count in inputs.items():
        loads = [connection for connection in design.nets.get(low, []) if not connection[0].endswith("_tie")]
        others = {f"{instance}/{pin}" for instance, pin in loads if not instance.startswith(SPARE_PREFIX)}
        if len(loads) != count + len(extra.get(low, ())) or others != extra.get(low, set()):
            faults.append(f"{low} has {len(loads)} loads for {count} spare inputs and the ECO's {sorted(extra.get(low, ()))}")
    report.item(not faults, "spares_tied",
                f"spare pins floating, off their cluster's tie net or driving a load {faults[:4]}; "
                f"taken by an ECO {sorted(taken)}")

    logic = [name for name, component in design.components.items() if not PHYSICAL_CELLS.match(component.cell)
             and component.cell != "bps_tile"]
    print(f"note: {len(spares)} spares, {100.0 * len(spares) / max(len(logic), 1):.2f} % of the level's "
          f"{len(logic)} cells (taps and fill aside)")


def check_top_outline(report, design, sizes, phases):
    x0, y0, x1, y1 = design.die
    ratio = (x1 - x0) / (y1 - y0)
    report.item(abs(ratio - OUTLINE_RATIO) <= OUTLINE_TOLERANCE, "outline_ratio",
                f"{x1 - x0:.1f} x {y1 - y0:.1f} um, {ratio:.2f}:1 (target {OUTLINE_RATIO}:1)")
    tiles = sorted((component for component in design.components.values() if component.cell == "bps_tile"),
                   key=lambda component: component.x)
    report.item(len(tiles) == phases, "tile_count", f"{len(tiles)} tiles, PHASES = {phases}")
    if not tiles:
        return []
    orientations = {component.orient for component in tiles}
    fixed = all(component.status == "FIXED" for component in tiles)
    report.item(orientations == {"N"} and fixed, "tile_orientation", f"orientations {orientations}, all FIXED {fixed}")
    rows = {round(component.y, 3) for component in tiles}
    report.item(len(rows) == 1, "tile_row", f"tile rows at y = {sorted(rows)}")
    width = sizes["bps_tile"][0]
    channels = [tiles[index + 1].x - (tiles[index].x + width) for index in range(len(tiles) - 1)]
    report.item(all(0 < channel <= CHANNEL_MAX_UM for channel in channels), "channel_width",
                f"channels {min(channels):.2f} to {max(channels):.2f} um (at most {CHANNEL_MAX_UM})")
    return [component.name for component in tiles]


def check_layers(report, settings_text, level):
    match = re.search(r"set\s+max_routing_layer\((%s)\)\s+(\S+)" % level, settings_text)
    expected = MAX_LAYER[level]
    report.item(bool(match) and match.group(2) == expected, "routing_layers",
                f"settings give {match.group(2) if match else 'nothing'} as the top signal layer, target {expected}")


def check_wire_layers(report, wires, level):
    """Signal and supply shapes of the DEF (pins, wires and vias) stay on their level's layers."""
    order = {layer: index for index, layer in enumerate(wires.routing_layers)}
    limits = {"signal": MAX_LAYER[level], "supply": MAX_SUPPLY_LAYER[level]}
    shapes = [(name, "supply" if use in SUPPLY_USES else "signal", layers)
              for name, (use, layers) in wires.nets.items()]
    shapes += [(f"pin {name}", "supply" if use in SUPPLY_USES or SUPPLY_PINS.match(name) else "signal", layers)
               for name, (use, layers, _) in wires.pins.items()]
    for kind, limit in limits.items():
        used = set()
        over = []
        for name, shape_kind, layers in shapes:
            if shape_kind != kind:
                continue
            used |= layers
            high = [layer for layer in layers if order[layer] > order[limit]]
            if high:
                over.append(f"{name} on {'/'.join(sorted(high))}")
        routed = sum(1 for name, shape_kind, layers in shapes if shape_kind == kind and layers)
        top_used = max(used, key=order.get) if used else "none"
        report.item(routed > 0 and not over, f"{kind}_layers",
                    f"{routed} {kind} nets and pins with shapes, highest {top_used}, limit {limit}; "
                    f"above it: {len(over)} {over[:4]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    # A speed grade that keeps another grade's core gives the share of it that its own netlist was
    # placed for (specification, Speed grades)
    parser.add_argument("--utilization-target", type=float, default=TILE_UTILIZATION_PCT)
    parser.add_argument("--phases", type=int, default=16)
    parser.add_argument("--row-height", type=float, default=0.27)
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    parser.add_argument("--spares", required=True, help="the spares stage's report")
    parser.add_argument("--spare-use", help="an ECO's report of the spares that it took")
    arguments = parser.parse_args()

    report = Report()
    try:
        design = read_def(arguments.def_path)
        sizes = read_lef_sizes(arguments.lef)
        wires = read_wire_layers(arguments.def_path, arguments.lef) if arguments.stage == "placed" else None
        settings_text = open(arguments.settings).read()
        spares = read_spare_report(arguments.spares)
        taken = read_spare_use(arguments.spare_use) if arguments.spare_use else {}
        reach = re.search(r"^set spare_reach_um ([\d.]+)", settings_text, re.M)
        if not reach:
            raise ValueError(f"{arguments.settings}: no spare_reach_um")
        exempt_setting = re.search(r"^set scan_exempt \{([^}]*)\}", settings_text, re.M)
        if not exempt_setting:
            raise ValueError(f"{arguments.settings}: no scan_exempt")
        exempt = exempt_setting.group(1).split()
    except (OSError, ValueError) as error:
        print(f"FAIL read: {error}")
        print("0 passed, 1 failed")
        return 1

    tiles = []
    if arguments.level == "tile":
        long_edge = check_pin_edges(report, design, TILE_EDGES)
        check_hop_pins(report, design)
        check_utilization(report, design, sizes, arguments.row_height, arguments.stage == "placed",
                          arguments.utilization_target)
        check_core_keepout(report, design, sizes, arguments.row_height)
    else:
        long_edge = check_pin_edges(report, design, TOP_EDGES)
        report.item(not long_edge, "long_edges_empty", f"pins on the north or south edge {long_edge[:5]}")
        tiles = check_top_outline(report, design, sizes, arguments.phases)
        check_channel_keepout(report, design, sizes, tiles)
    check_layers(report, settings_text, arguments.level)
    # Wires of the routed layout are held to the same layers by the sign-off's routing check.
    if wires is not None:
        check_wire_layers(report, wires, arguments.level)
    check_chains(report, design, sizes, arguments.level, tiles, exempt)
    check_spares(report, design, spares, arguments.level, float(reach.group(1)), read_lef_pins(arguments.lef), taken)

    print(f"{report.passed} passed, {report.failed} failed")
    return 0 if report.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
