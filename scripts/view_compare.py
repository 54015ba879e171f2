#!/usr/bin/env python3
"""Compares the tile's timing view at one corner with OpenSTA's timing of the tile itself."""

import argparse
import bisect
import math
import sys

from check_views import parse_liberty, read_text

KINDS = (
    ("period", "minimum period"),
    ("setup", "input setup"),
    ("hold", "input hold"),
    ("late", "output, late"),
    ("early", "output, early"),
)

# Arcs that are compared, and those that are read but not compared
COMPARED = {"minimum_period", "setup_rising", "hold_rising", "rising_edge"}
NOT_COMPARED = {"min_pulse_width", "min_clock_tree_path", "max_clock_tree_path"}


class Table:
    def __init__(self, group, templates):
        if group.name() == "scalar":
            template = {}
        elif group.name() in templates:
            template = templates[group.name()]
        else:
            raise ValueError(f"table {group.kind} names no template of the library: {group.name()}")
        self.variables = []
        self.axes = []
        for number in (1, 2, 3):
            variable = template.get(f"variable_{number}")
            if variable is None:
                break
            index = group.attributes.get(f"index_{number}", template.get(f"index_{number}"))
            if index is None:
                raise ValueError(f"table {group.kind}({group.name()}) has no index_{number}")
            self.variables.append(variable)
            self.axes.append([float(value) for value in index.replace(",", " ").split()])
        if "values" not in group.attributes:
            raise ValueError(f"table {group.kind}({group.name()}) has no values")
        rows = [[float(value) for value in row.split(",")] for row in group.attributes["values"].split()]
        if not self.axes:
            if rows != [rows[0][:1]]:
                raise ValueError(f"scalar table {group.kind} holds {sum(len(row) for row in rows)} values")
        elif len(self.axes) == 1:
            if len(rows) != 1 or len(rows[0]) != len(self.axes[0]):
                raise ValueError(f"table {group.kind}({group.name()}) does not fit its index")
        elif len(self.axes) == 2:
            if len(rows) != len(self.axes[0]) or any(len(row) != len(self.axes[1]) for row in rows):
                raise ValueError(f"table {group.kind}({group.name()}) does not fit its indexes")
        else:
            raise ValueError(f"table {group.kind}({group.name()}) has three indexes")
        for axis in self.axes:
            if len(axis) < 2 or any(low >= high for low, high in zip(axis, axis[1:])):
                raise ValueError(f"table {group.kind}({group.name()}) has an index that does not rise")
        self.rows = rows

    def at(self, point):
        """The value at {variable: value}, linear between the index points and past the ends."""
        if not self.axes:
            return self.rows[0][0]
        weights = []
        for variable, axis in zip(self.variables, self.axes):
            if variable not in point:
                raise ValueError(f"no value for {variable}")
            low = min(max(bisect.bisect_right(axis, point[variable]) - 1, 0), len(axis) - 2)
            share = (point[variable] - axis[low]) / (axis[low + 1] - axis[low])
            weights.append(((low, 1.0 - share), (low + 1, share)))
        if len(weights) == 1:
            return sum(share * self.rows[0][index] for index, share in weights[0])
        return sum(first_share * second_share * self.rows[first][second]
                   for first, first_share in weights[0] for second, second_share in weights[1])


def view_pins(cell):
    """{name: (pin group, direction)}, a bus's pins taking the bus's direction where they give none."""
    pins = {pin.name(): (pin, pin.attributes.get("direction")) for pin in cell.find("pin")}
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pins[pin.name()] = (pin, pin.attributes.get("direction", bus.attributes.get("direction")))
    return pins


def read_view(path):
    """{pin: {direction, capacitance, arcs {timing_type: [timing group]}}} of the one cell."""
    library = parse_liberty(read_text(path))
    units = (library.attributes.get("time_unit"), library.attributes.get("capacitive_load_unit"))
    if units != ("1ps", "1 fF"):
        raise ValueError(f"units {units}, ps and fF expected")
    templates = {group.name(): group.attributes for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in the library")
    pins = {}
    for name, (group, direction) in view_pins(cells[0]).items():
        arcs = {}
        for timing in group.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind not in COMPARED | NOT_COMPARED:
                raise ValueError(f"pin {name} has a {kind} arc, which the comparison does not read")
            if kind in COMPARED and timing.attributes.get("related_pin") != "clk":
                raise ValueError(f"pin {name} has a {kind} arc related to {timing.attributes.get('related_pin')}")
            tables = {table.kind: Table(table, templates) for table in timing.groups}
            arcs.setdefault(kind, []).append((timing.attributes, tables))
        pins[name] = {
            "direction": direction,
            "capacitance": float(group.attributes.get("capacitance", "nan")),
            "arcs": arcs,
        }
    return library.name(), pins


def read_timer(path):
    """OpenSTA's clock line, inputs and outputs as {name: {key: value}}, or None where unconstrained."""
    clock, inputs, outputs, source = None, {}, {}, ""
    ended = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if ended:
                raise ValueError(f"line {number}: text after the end")
            if words == ["end"]:
                ended = True
            elif words[0] == "source":
                source = " ".join(words[1:])
            elif words[0] in ("clock", "input", "output") and len(words) >= 3:
                if words[2:] == ["unconstrained"]:
                    values = None
                elif len(words) % 2 == 0:
                    values = {key: float(value) for key, value in zip(words[2::2], words[3::2])}
                else:
                    raise ValueError(f"line {number}: unpaired words")
                if words[0] == "clock":
                    clock = (words[1], values)
                else:
                    table = inputs if words[0] == "input" else outputs
                    if words[1] in table:
                        raise ValueError(f"line {number}: {words[1]} given twice")
                    table[words[1]] = values
            else:
                raise ValueError(f"line {number}: unread: {line.strip()[:60]}")
    if not ended:
        raise ValueError("no end line, so the session stopped early")
    if clock is None or not clock[1]:
        raise ValueError("no clock line")
    if not inputs or not outputs:
        raise ValueError(f"{len(inputs)} inputs and {len(outputs)} outputs")
    return source, clock, inputs, outputs


class Comparison:
    def __init__(self):
        self.items = {kind: [] for kind, _ in KINDS}
        self.faults = []

    def add(self, kind, port, edge, view, timer):
        if not math.isfinite(view - timer):
            self.fault(f"{port} {edge}: {kind} reads {view} in the view and {timer} in OpenSTA")
            return
        self.items[kind].append((view - timer, port, edge, view, timer))

    def fault(self, text):
        self.faults.append(text)


def one_arc(comparison, pin, name, kind, early=None):
    """The pin's one arc of a kind; for rising_edge, the early (sdf_cond) or the late one."""
    arcs = pin["arcs"].get(kind, [])
    label = kind
    if early is not None:
        arcs = [arc for arc in arcs if ("sdf_cond" in arc[0]) == early]
        label = f"{'early' if early else 'late'} {kind}"
    if len(arcs) != 1:
        comparison.fault(f"{name}: {len(arcs)} {label} arcs in the view")
        return None
    return arcs[0][1]


def compare_input(comparison, name, pin, timer, clock):
    for kind, timing_type, side in (("setup", "setup_rising", "max"), ("hold", "hold_rising", "min")):
        tables = one_arc(comparison, pin, name, timing_type)
        if tables is None:
            continue
        for edge in ("rise", "fall"):
            key = f"{kind}_{edge}"
            table = tables.get(f"{edge}_constraint")
            if key not in timer:
                comparison.fault(f"{name} {edge}: OpenSTA has no {kind} path from the input")
                continue
            if table is None:
                comparison.fault(f"{name} {edge}: the view has no {kind} table")
                continue
            point = {
                "related_pin_transition": clock[f"slew_{side}_rise"],
                "constrained_pin_transition": timer[f"slew_{side}_{edge}"],
            }
            comparison.add(kind, name, edge, table.at(point), timer[key])


def compare_output(comparison, name, pin, timer, clock):
    # The top's timer adds the view's own pin capacitance to the load on the pin.
    load = timer["load"] + pin["capacitance"]
    for kind, early, side in (("late", False, "max"), ("early", True, "min")):
        tables = one_arc(comparison, pin, name, "rising_edge", early)
        if tables is None:
            continue
        for edge in ("rise", "fall"):
            key = f"{kind}_{edge}"
            table = tables.get(f"cell_{edge}")
            if key not in timer:
                comparison.fault(f"{name} {edge}: OpenSTA has no {kind} path to the output")
                continue
            if table is None:
                comparison.fault(f"{name} {edge}: the view has no cell_{edge} table")
                continue
            point = {"input_net_transition": clock[f"slew_{side}_rise"], "total_output_net_capacitance": load}
            comparison.add(kind, name, edge, table.at(point), timer[key])


def compare(comparison, pins, clock, inputs, outputs):
    clock_name, clock_values = clock
    unconstrained = []
    if clock_name not in pins or pins[clock_name]["direction"] != "input":
        comparison.fault(f"clock {clock_name}: not an input of the view")
    else:
        tables = one_arc(comparison, pins[clock_name], clock_name, "minimum_period")
        if tables is not None:
            for edge in ("rise", "fall"):
                table = tables.get(f"{edge}_constraint")
                if table is None:
                    comparison.fault(f"{clock_name}: no minimum_period {edge}_constraint")
                else:
                    comparison.add("period", clock_name, edge, table.at({}), clock_values["min_period"])

    for direction, ports, compare_port in (("input", inputs, compare_input), ("output", outputs, compare_output)):
        view_side = {name for name, pin in pins.items() if pin["direction"] == direction and name != clock_name}
        for name in sorted(view_side - set(ports)):
            comparison.fault(f"{name}: {direction} of the view, not in OpenSTA's netlist")
        for name in sorted(set(ports) - view_side):
            comparison.fault(f"{name}: {direction} in OpenSTA's netlist, not in the view")
        for name in sorted(view_side & set(ports)):
            pin, timer = pins[name], ports[name]
            timed = any(kind in COMPARED for kind in pin["arcs"])
            if timer is None and not timed:
                unconstrained.append(name)
            elif timer is None:
                comparison.fault(f"{name}: timed in the view, no path in OpenSTA")
            elif not timed:
                comparison.fault(f"{name}: no arc in the view, timed in OpenSTA")
            else:
                compare_port(comparison, name, pin, timer, clock_values)
    return unconstrained


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="the tile's Liberty view at the corner")
    parser.add_argument("--timer", required=True, help="OpenSTA's figures (flow/tile_view_compare.tcl)")
    parser.add_argument("--tolerance", required=True, type=float, help="largest difference allowed (ps)")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = [f"{arguments.view} against OpenSTA's timing of the tile (ps)"]
    comparison = Comparison()
    unconstrained = []
    if not arguments.tolerance > 0:
        comparison.fault(f"tolerance {arguments.tolerance}: not a positive figure")
    try:
        library, pins = read_view(arguments.view)
        lines.append(f"view: library {library}, {len(pins)} pins")
    except (OSError, ValueError, KeyError) as error:
        comparison.fault(f"view: {arguments.view} does not read: {error}")
        pins = None
    try:
        source, clock, inputs, outputs = read_timer(arguments.timer)
        lines.append(f"OpenSTA: {source}")
        lines.append(f"OpenSTA: {len(inputs)} inputs besides {clock[0]}, {len(outputs)} outputs, "
                     f"clock slew {clock[1]['slew_min_rise']:.2f} to {clock[1]['slew_max_rise']:.2f}")
    except (OSError, ValueError, KeyError) as error:
        comparison.fault(f"OpenSTA: {arguments.timer} does not read: {error}")
        clock = None
    if pins is not None and clock is not None:
        try:
            unconstrained = compare(comparison, pins, clock, inputs, outputs)
        except (ValueError, KeyError) as error:
            comparison.fault(f"comparison stopped: {error}")
    lines.append(f"tolerance {arguments.tolerance:.2f} ps, view less OpenSTA")
    lines.append("")

    lines.append(f"{'kind':<16} {'items':>6} {'worst':>8}  {'port':<26} {'edge':<5} {'view':>9} {'OpenSTA':>9}")
    beyond = []
    for kind, title in KINDS:
        items = comparison.items[kind]
        if not items:
            comparison.fault(f"{title}: nothing compared")
            lines.append(f"{title:<16} {0:>6}")
            continue
        difference, port, edge, view, timer = max(items, key=lambda item: abs(item[0]))
        lines.append(f"{title:<16} {len(items):>6} {difference:>+8.2f}  {port:<26} {edge:<5} {view:>9.2f} {timer:>9.2f}")
        beyond += [(title, item) for item in items if abs(item[0]) > arguments.tolerance]
    if unconstrained:
        lines.append(f"without a path on either side: {' '.join(unconstrained)}")

    lines.append("")
    lines.append(f"beyond {arguments.tolerance:.2f} ps: {len(beyond)}")
    for title, (difference, port, edge, view, timer) in sorted(beyond, key=lambda entry: -abs(entry[1][0])):
        lines.append(f"  {title:<16} {port:<26} {edge:<5} view {view:9.2f}  OpenSTA {timer:9.2f}  {difference:+8.2f}")
    for fault in comparison.faults:
        lines.append(f"fault: {fault}")
    passed = not beyond and not comparison.faults
    lines.append(f"result {'PASS' if passed else 'FAIL'}")

    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as report:
        report.write(text)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
