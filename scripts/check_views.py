#!/usr/bin/env python3
"""Checks that the hand-off views of one level exist, read and agree with each other."""

import argparse
import os
import re
import sys

# The kit's corners (Liberty operating conditions)
CORNERS = {
    "ss": {"voltage": 0.63, "temperature": 100.0},
    "tt": {"voltage": 0.70, "temperature": 25.0},
    "ff": {"voltage": 0.77, "temperature": 0.0},
}

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER)")
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}

# Warnings of the layout session that are understood. Any other warning fails the check.
KNOWN_WARNINGS = {
    # The kit's fast libraries have XOR and XNOR arcs that the slow ones lack.
    "STA-1122",
    # A mode timed at several corners.
    "STA-1556",
    # The tiles' timing models can't see pins that switch together or are tied.
    "STA-3792",
    "STA-3793",
}


class Findings:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def ok(self, text):
        self.lines.append(f"  ok    {text}")

    def fail(self, text):
        self.failures += 1
        self.lines.append(f"  FAIL  {text}")

    def note(self, text):
        self.lines.append(f"        {text}")


def read_text(path):
    with open(path, errors="strict") as source:
        return source.read()


# Liberty

LIBERTY_TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    tokens = []
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            rest = text[position:].strip()
            if rest:
                raise ValueError(f"unreadable text at character {position}: {rest[:40]!r}")
            return tokens
        quoted, mark, word = match.groups()
        tokens.append(quoted[1:-1] if quoted else mark or word)
        position = match.end()


def parse_liberty(text):
    """The library group, with its attributes and nested groups."""
    tokens = liberty_tokens(text)
    at = 0

    def expect(mark):
        nonlocal at
        if at >= len(tokens) or tokens[at] != mark:
            found = tokens[at] if at < len(tokens) else "the end"
            raise ValueError(f"expected {mark!r} at token {at}, found {found!r}")
        at += 1

    def statements(group):
        nonlocal at
        while at < len(tokens) and tokens[at] != "}":
            name = tokens[at]
            at += 1
            if at < len(tokens) and tokens[at] == ":":
                at += 1
                value = []
                while at < len(tokens) and tokens[at] != ";":
                    value.append(tokens[at])
                    at += 1
                expect(";")
                group.attributes[name] = " ".join(value)
            else:
                expect("(")
                arguments = []
                while at < len(tokens) and tokens[at] != ")":
                    if tokens[at] != ",":
                        arguments.append(tokens[at])
                    at += 1
                expect(")")
                if at < len(tokens) and tokens[at] == "{":
                    at += 1
                    child = Group(name, arguments)
                    statements(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if at < len(tokens) and tokens[at] == ";":
                        at += 1
                    group.attributes.setdefault(name, " ".join(arguments))

    root = Group("file", [])
    statements(root)
    if at != len(tokens):
        raise ValueError(f"unbalanced braces at token {at}")
    libraries = root.find("library")
    if len(libraries) != 1 or root.attributes:
        raise ValueError(f"{len(libraries)} library groups and {len(root.attributes)} loose attributes")
    return libraries[0]


def liberty_pins(cell, library):
    """{bit name: direction} of a cell's signal pins, buses expanded by their types."""
    types = {group.name(): group for group in library.find("type")}
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.name()] = pin.attributes.get("direction", "")
    for bus in cell.find("bus"):
        kind = types.get(bus.attributes.get("bus_type", ""))
        if kind is None:
            raise ValueError(f"bus {bus.name()} has no type")
        first, last = int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"])
        step = 1 if last >= first else -1
        for index in range(first, last + step, step):
            pins[f"{bus.name()}[{index}]"] = bus.attributes.get("direction", "")
        for pin in bus.find("pin"):
            if pin.name() not in pins:
                raise ValueError(f"bus {bus.name()} holds {pin.name()}, outside its type")
    return pins


def check_liberty(findings, path, level, corner, ports):
    try:
        library = parse_liberty(read_text(path))
    except (OSError, ValueError, KeyError) as error:
        findings.fail(f"liberty {corner}: {path} does not read: {error}")
        return
    problems = []
    if library.name() != f"{level}_{corner}":
        problems.append(f"library {library.name()}, expected {level}_{corner}")
    expected = CORNERS[corner]
    conditions = library.find("operating_conditions")
    default = library.attributes.get("default_operating_conditions")
    if len(conditions) != 1 or conditions[0].name() != default:
        problems.append(f"{len(conditions)} operating conditions, default {default}")
    else:
        for quantity in ("voltage", "temperature"):
            value = float(conditions[0].attributes.get(quantity, "nan"))
            nominal = float(library.attributes.get(f"nom_{quantity}", "nan"))
            if abs(value - expected[quantity]) > 1e-6 or abs(nominal - expected[quantity]) > 1e-6:
                problems.append(f"{quantity} {value} (nominal {nominal}), expected {expected[quantity]}")
    cells = [cell for cell in library.find("cell") if cell.name() == level]
    if len(cells) != 1:
        problems.append(f"{len(cells)} cells named {level}")
    else:
        try:
            pins = liberty_pins(cells[0], library)
        except (ValueError, KeyError) as error:
            pins = {}
            problems.append(str(error))
        supplies = sorted(pin.name() for pin in cells[0].find("pg_pin"))
        if supplies != sorted(SUPPLIES):
            problems.append(f"supply pins {supplies}")
        if ports is not None:
            compare_pins(problems, "Liberty", pins, ports)
    if problems:
        findings.fail(f"liberty {corner}: " + "; ".join(problems))
    else:
        findings.ok(f"liberty {corner}: {default}, {expected['voltage']:.2f} V, {expected['temperature']:.0f} C, "
                    f"cell {level} with {len(ports or {})} pins as in the netlist")


def compare_pins(problems, kind, pins, ports):
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    turned = sorted(name for name in set(pins) & set(ports) if pins[name] != ports[name])
    if missing:
        problems.append(f"{kind} lacks {len(missing)} ports, first {missing[0]}")
    if extra:
        problems.append(f"{kind} has {len(extra)} pins the netlist lacks, first {extra[0]}")
    if turned:
        problems.append(f"{kind} gives {len(turned)} pins another direction, first {turned[0]}")


# Verilog

def read_netlist(path, level):
    """Ports {bit: direction} of the level's module, its instances [(master, name)] and unread statements."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";", text)
    modules = []
    ports = {}
    instances = []
    unread = []
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            modules.append(words[1].split("(")[0])
            continue
        if words[0] in ("input", "output", "inout"):
            match = re.fullmatch(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|[A-Za-z_][\w$]*)\s*", statement)
            if not match:
                unread.append(" ".join(words)[:80])
                continue
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                high, low = int(high), int(low)
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = direction
            continue
        if words[0] in DECLARATIONS:
            continue
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match:
            instances.append((match.group(1), match.group(2), statement))
        else:
            unread.append(" ".join(words)[:80])
    if modules != [level]:
        unread.append(f"modules {modules}, expected only {level}")
    return ports, instances, unread


def check_netlists(findings, views, level, blocks):
    """Ports, block counts and cell count of the logical netlist, checked against the physical one."""
    logical = os.path.join(views, f"{level}.v")
    physical = os.path.join(views, f"{level}.pg.v")
    try:
        ports, instances, unread = read_netlist(logical, level)
    except (OSError, UnicodeDecodeError) as error:
        findings.fail(f"verilog: {logical} does not read: {error}")
        return None, None, None
    problems = []
    if unread:
        problems.append(f"{len(unread)} statements not read, first: {unread[0]}")
    supplies = sorted(set(ports) & set(SUPPLIES))
    if supplies:
        problems.append(f"supply ports {supplies} in the logical netlist")
    physical_only = sum(1 for master, _, _ in instances if PHYSICAL_ONLY.match(master))
    if physical_only:
        problems.append(f"{physical_only} taps and fillers in the logical netlist")
    block_count = {block: sum(1 for master, _, _ in instances if master == block) for block in blocks}
    if problems:
        findings.fail("verilog logical: " + "; ".join(problems))
    else:
        counts = ", ".join(f"{count} {block}" for block, count in block_count.items())
        findings.ok(f"verilog logical: {len(ports)} ports, {len(instances)} instances{', ' + counts if counts else ''}")

    problems = []
    try:
        pg_ports, pg_instances, unread = read_netlist(physical, level)
    except (OSError, UnicodeDecodeError) as error:
        findings.fail(f"verilog physical: {physical} does not read: {error}")
        return ports, block_count, len(instances)
    if unread:
        problems.append(f"{len(unread)} statements not read, first: {unread[0]}")
    if {name: pg_ports.get(name) for name in SUPPLIES} != {name: "inout" for name in SUPPLIES}:
        problems.append("no inout VDD and VSS ports")
    if {name: direction for name, direction in pg_ports.items() if name not in SUPPLIES} != ports:
        problems.append("signal ports differ from the logical netlist")
    unpowered = [name for _, name, text in pg_instances if ".VDD(" not in text or ".VSS(" not in text]
    if unpowered:
        problems.append(f"{len(unpowered)} instances without VDD and VSS, first {unpowered[0]}")
    logic = sorted((master, name) for master, name, _ in pg_instances if not PHYSICAL_ONLY.match(master))
    if logic != sorted((master, name) for master, name, _ in instances):
        problems.append("its logic cells differ from the logical netlist")
    physical_only = len(pg_instances) - len(logic)
    if physical_only == 0:
        problems.append("no taps or fillers")
    if problems:
        findings.fail("verilog physical: " + "; ".join(problems))
    else:
        findings.ok(f"verilog physical: VDD and VSS on all {len(pg_instances)} instances, "
                    f"{physical_only} of them taps and fillers")
    return ports, block_count, len(instances)


# LEF

def read_lef(path):
    """Macro name, size and {pin: (direction, use, [(layer, x0, y0, x1, y1)])}, and obstruction layers."""
    macro = None
    size = None
    pins = {}
    obstructions = set()
    section = None
    pin = None
    layer = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                raise ValueError("more than one macro")
            macro = words[1]
        elif keyword == "SIZE" and macro:
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN" and macro:
            section, pin = "pin", words[1]
            pins[pin] = ["", "", []]
        elif keyword == "DIRECTION" and section == "pin":
            pins[pin][0] = words[1]
        elif keyword == "USE" and section == "pin":
            pins[pin][1] = words[1]
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER":
            layer = words[1]
            if section == "obs":
                obstructions.add(layer)
        elif keyword == "RECT" and section == "pin":
            pins[pin][2].append((layer, *map(float, words[1:5])))
        elif keyword == "END" and len(words) > 1 and (words[1] == pin or words[1] == macro):
            section = None
    if macro is None or size is None:
        raise ValueError("no macro with a size")
    return macro, size, pins, obstructions


def check_lef(findings, path, level, ports, short_edges):
    try:
        macro, size, pins, obstructions = read_lef(path)
    except (OSError, ValueError, IndexError) as error:
        findings.fail(f"lef: {path} does not read: {error}")
        return None
    problems = []
    if macro != level:
        problems.append(f"macro {macro}, expected {level}")
    for name, use in SUPPLIES.items():
        if name not in pins or pins[name][1] != use or not pins[name][2]:
            problems.append(f"no {name} pin of use {use} with shapes")
    signals = {name: pin[0].lower() for name, pin in pins.items() if name not in SUPPLIES}
    if ports is not None:
        compare_pins(problems, "LEF", signals, ports)
    width, height = size
    if short_edges:
        inland = [name for name in signals
                  if not all(min(rect[1], width - rect[3]) < 1e-3 for rect in pins[name][2])]
        if inland:
            problems.append(f"{len(inland)} pins off the west and east edges, first {inland[0]}")
    supply_layers = sorted({rect[0] for name in SUPPLIES for rect in pins.get(name, ["", "", []])[2]})
    open_supply = [layer for layer in supply_layers if layer not in obstructions]
    if problems:
        findings.fail("lef: " + "; ".join(problems))
    else:
        edges = ", signal pins on the west and east edges" if short_edges else ""
        findings.ok(f"lef: {width:g} x {height:g} um, {len(signals)} signal pins{edges}, "
                    f"supply pins on {'/'.join(supply_layers)} ({'/'.join(open_supply) or 'none'} left open)")
    return size


# GDS

def check_gds(findings, path, level, size, block_count):
    try:
        import klayout.db as kdb
    except ImportError as error:
        findings.fail(f"gds: no KLayout module in this Python: {error}")
        return
    try:
        layout = kdb.Layout()
        layout.read(path)
    except Exception as error:  # KLayout raises its own RuntimeError for a bad stream
        findings.fail(f"gds: {path} does not read: {error}")
        return
    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        problems.append(f"top cells {tops}, expected {level} alone")
    else:
        top = layout.top_cell()
        box = top.dbbox()
        if size is not None and (box.left > 1e-3 or box.bottom > 1e-3
                                 or box.right < size[0] - 1e-3 or box.top < size[1] - 1e-3):
            problems.append(f"layout {box} does not cover the {size[0]:g} x {size[1]:g} um outline")
        for block, count in (block_count or {}).items():
            placed = sum(instance.size() for instance in top.each_inst() if instance.cell.name == block)
            if placed != count:
                problems.append(f"{placed} instances of {block} in the layout, {count} in the netlist")
    if problems:
        findings.fail("gds: " + "; ".join(problems))
    else:
        blocks = ", ".join(f"{count} {block}" for block, count in (block_count or {}).items())
        findings.ok(f"gds: top cell {level}, {layout.cells()} cells{', ' + blocks + ' placed' if blocks else ''}")


# SPEF and SDC text

def check_spef(findings, path, level, corners):
    try:
        with open(path) as source:
            head = [next(source, "") for _ in range(12)]
            nets = sum(1 for line in source if line.startswith("*D_NET"))
    except (OSError, UnicodeDecodeError) as error:
        findings.fail(f"spef: {path} does not read: {error}")
        return
    notes = " ".join(line for line in head if line.startswith("//"))
    problems = []
    if f'*DESIGN "{level}"' not in "".join(head):
        problems.append(f"no *DESIGN {level} in the header")
    if not all(corner.upper() in notes for corner in corners):
        problems.append("the header does not say which corners the file serves")
    if nets == 0:
        problems.append("no nets")
    if problems:
        findings.fail("spef: " + "; ".join(problems))
    else:
        findings.ok(f"spef: {nets} nets, one extraction for {', '.join(corner.upper() for corner in corners)}")


def check_sdc_text(findings, path, mode):
    try:
        text = read_text(path)
    except (OSError, UnicodeDecodeError) as error:
        findings.fail(f"sdc {mode}: {path} does not read: {error}")
        return
    problems = []
    # Names in braces may hold a dollar sign (u_x.q$_DFF_P_/CLK), so they are set aside first.
    bare = re.sub(r"\{[^{}]*\}", "{}", text)
    for pattern, what in ((r"^\s*source\b", "sources another file"),
                          (r"at_mean_arrival|mean_clock_arrival", "calls the port-budget helper"),
                          (r"\$", "uses a variable"),
                          (r"set_driving_cell\s+-library", "ties a driving cell to one corner's library")):
        if re.search(pattern, bare, re.M):
            problems.append(what)
    clocks = re.findall(r"^create_clock .*-name (\S+)", text, re.M)
    propagated = set(re.findall(r"^set_propagated_clock \[get_clocks \{(\S+)\}\]", text, re.M))
    if not clocks or set(clocks) != propagated:
        problems.append(f"clocks {clocks}, propagated {sorted(propagated)}")
    if problems:
        findings.fail(f"sdc {mode}: " + "; ".join(problems))
    else:
        findings.ok(f"sdc {mode}: clocks {', '.join(clocks)} propagated, no helper procedures")


# Listing

def check_listing(findings, views, level, expected):
    path = os.path.join(views, "views.txt")
    try:
        lines = read_text(path).splitlines()
    except (OSError, UnicodeDecodeError) as error:
        findings.fail(f"listing: {path} does not read: {error}")
        return
    listed = []
    problems = []
    for line in lines:
        if line.startswith("#") or line.split()[:1] == ["file"]:
            continue
        words = line.split(None, 5)
        if len(words) < 5 or words[2] != level:
            problems.append(f"unread line: {line[:60]}")
            continue
        listed.append(words[0])
    present = sorted(name for name in os.listdir(views) if name != "views.txt")
    if sorted(listed) != sorted(expected):
        problems.append(f"lists {sorted(set(listed) ^ set(expected))} against the expected views")
    if set(expected) - set(present):
        problems.append(f"the folder lacks {sorted(set(expected) - set(present))}")
    if set(present) - set(expected):
        problems.append(f"the folder holds {sorted(set(present) - set(expected))} besides the views")
    if problems:
        findings.fail("listing: " + "; ".join(problems))
    else:
        findings.ok(f"listing: {len(listed)} views, each with level, stage and corner")


# Layout session

def check_session(findings, report_path, log_path, level, corners, modes, blocks, cell_count):
    try:
        lines = read_text(report_path).splitlines()
    except (OSError, UnicodeDecodeError) as error:
        findings.fail(f"session: no report {report_path}: {error}")
        return
    lefs = set()
    libraries = set()
    scenes = {}
    clocks = {}
    link = None
    annotation = None
    ended = False
    for line in lines:
        words = line.split()
        if ended:
            findings.fail(f"session: text after the end: {line[:80]}")
        elif words[:1] == ["fail"] and len(words) > 1:
            findings.fail(f"session {words[1]}: {' '.join(words[2:])[:300]}")
        elif re.fullmatch(r"lef \S+ macro (\S+) width_um \S+ height_um \S+ pins \d+", line):
            lefs.add(words[3])
        elif re.fullmatch(r"liberty (\w+) \S+", line):
            libraries.add((words[1], os.path.basename(words[2])))
        elif re.fullmatch(r"link \S+ cells \d+ ports \d+", line):
            link = (int(words[3]), int(words[5]))
        elif re.fullmatch(r"parasitics \S+ unannotated \d+ loaded \d+ partial \d+( first \S+)?", line):
            annotation = (int(words[3]), int(words[5]), int(words[7]), " ".join(words[8:]))
        elif re.fullmatch(r"mode (\w+) \S+ clocks \S+", line):
            clocks[words[1]] = words[4]
        elif re.fullmatch(r"scene (\w+) (\w+) setup_ps (\S+) hold_ps (\S+)", line):
            scenes.setdefault(words[1], []).append((words[2], words[4], words[6]))
        elif line == "end":
            ended = True
        else:
            findings.fail(f"session: unparsed line: {line[:80]}")
    if not ended:
        findings.fail("session: the report stops before its end")

    names = [os.path.basename(block) for block in blocks] + [level]
    missing = [name for name in names if name not in lefs]
    if missing:
        findings.fail(f"session lef: {', '.join(missing)} not read")
    else:
        findings.ok(f"session lef: kit cells, {', '.join(names)} read")
    wanted = {(corner, f"{name}_{corner}.lib") for corner in corners for name in names}
    if wanted - libraries:
        findings.fail(f"session liberty: {', '.join(sorted(file for _, file in wanted - libraries))} not read")
    else:
        findings.ok(f"session liberty: kit cells and {len(wanted)} models at {', '.join(corners)}")
    if link is None:
        findings.fail("session link: the netlist did not link")
    elif cell_count is not None and link[0] != cell_count:
        findings.fail(f"session link: {link[0]} cells linked, {cell_count} in the netlist")
    else:
        findings.ok(f"session link: {link[0]} cells, {link[1]} ports")
    if annotation is None:
        findings.fail("session spef: no parasitics read")
    elif annotation[1] or annotation[2]:
        findings.fail(f"session spef: {annotation[1]} loaded drivers without and {annotation[2]} partly without "
                      f"parasitics {annotation[3]}")
    else:
        findings.ok(f"session spef: every loaded driver annotated ({annotation[0]} without a load have none)")
    for mode in modes:
        found = scenes.get(mode, [])
        untimed = [scene for scene, setup, hold in found if "none" in (setup, hold)]
        if mode not in clocks or len(found) != len(corners) or untimed:
            findings.fail(f"session sdc {mode}: clocks {clocks.get(mode)}, {len(found)} corners timed, "
                          f"untimed {untimed}")
        else:
            slacks = ", ".join(f"{scene} {setup}/{hold}" for scene, setup, hold in found)
            findings.ok(f"session sdc {mode}: clocks {clocks[mode]}; setup/hold ps {slacks}")

    try:
        log = read_text(log_path).splitlines()
    except (OSError, UnicodeDecodeError) as error:
        findings.fail(f"session log: {log_path} does not read: {error}")
        return
    errors = [line for line in log if re.search(r"\[ERROR|^Error|error:", line)]
    warnings = {}
    for line in log:
        match = re.match(r"\[WARNING (\S+)\]", line)
        if match:
            warnings.setdefault(match.group(1), []).append(line)
        elif "WARNING" in line:
            warnings.setdefault("other", []).append(line)
    unknown = {code: lines for code, lines in warnings.items() if code not in KNOWN_WARNINGS}
    for line in errors[:5]:
        findings.fail(f"session log: {line[:200]}")
    for code, lines in unknown.items():
        findings.fail(f"session log: {len(lines)} warnings {code}, first: {lines[0][:200]}")
    if not errors and not unknown:
        known = ", ".join(f"{code} x{len(lines)}" for code, lines in sorted(warnings.items()))
        findings.ok(f"session log: no errors, known warnings only ({known or 'none'})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, help="folder of the level's views")
    parser.add_argument("--session", required=True, help="report of the layout session")
    parser.add_argument("--session-log", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="*", default=[], help="view folders of the blocks that the level holds")
    parser.add_argument("--short-edges", action="store_true", help="signal pins only on the west and east edges")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    level = arguments.level
    views = arguments.views
    corners = [corner.lower() for corner in arguments.corners]
    findings = Findings()
    expected = ([f"{level}.gds", f"{level}.lef"] + [f"{level}_{corner}.lib" for corner in corners]
                + [f"{level}.v", f"{level}.pg.v", f"{level}.spef"] + [f"{level}.{mode}.sdc" for mode in arguments.modes])
    unknown_corners = [corner for corner in corners if corner not in CORNERS]
    if unknown_corners:
        findings.fail(f"corners {unknown_corners} have no expected operating conditions")

    for name in expected + ["views.txt"]:
        path = os.path.join(views, name)
        if os.path.isfile(path) and os.path.getsize(path) > 0:
            findings.note(f"{name:<24} {os.path.getsize(path) / 1e6:8.2f} MB")
        else:
            findings.fail(f"{name}: missing or empty in {views}")

    blocks = [os.path.basename(os.path.normpath(block)) for block in arguments.blocks]
    ports, block_count, cell_count = check_netlists(findings, views, level, blocks)
    size = check_lef(findings, os.path.join(views, f"{level}.lef"), level, ports, arguments.short_edges)
    for corner in corners:
        if corner in CORNERS:
            check_liberty(findings, os.path.join(views, f"{level}_{corner}.lib"), level, corner, ports)
    check_gds(findings, os.path.join(views, f"{level}.gds"), level, size, block_count)
    check_spef(findings, os.path.join(views, f"{level}.spef"), level, corners)
    for mode in arguments.modes:
        check_sdc_text(findings, os.path.join(views, f"{level}.{mode}.sdc"), mode)
    check_listing(findings, views, level, expected)
    check_session(findings, arguments.session, arguments.session_log, level, corners, arguments.modes,
                  arguments.blocks, cell_count)

    verdict = "FAIL" if findings.failures else "PASS"
    text = "\n".join([f"{level}: {views}"] + findings.lines + [f"{level} {verdict}"]) + "\n"
    print(text, end="")
    with open(arguments.output, "w") as output:
        output.write(text)
    return 1 if findings.failures else 0


if __name__ == "__main__":
    sys.exit(main())
