"""Minimal DEF and LEF readers for the project's floorplan and scan checks."""

import re
from dataclasses import dataclass, field


@dataclass
class Pin:
    name: str
    direction: str
    layer: str = ""
    x: float = 0.0
    y: float = 0.0


@dataclass
class Component:
    name: str
    cell: str
    status: str = ""
    x: float = 0.0
    y: float = 0.0
    orient: str = ""


@dataclass
class Design:
    units: int = 1000
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    rows: list = field(default_factory=list)
    pins: dict = field(default_factory=dict)
    components: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)


def _sections(text, name):
    pattern = re.compile(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (name, name), re.S | re.M)
    match = pattern.search(text)
    return match.group(1) if match else None


def _statements(body):
    # Every record starts with '-' and ends with ';'
    return [record.strip() for record in re.split(r";\s*\n", body) if record.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = Design()

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    design.units = int(units.group(1))
    scale = 1.0 / design.units

    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise ValueError(f"{path}: no rectangular DIEAREA")
    design.die = tuple(int(value) * scale for value in die.groups())

    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = row.groups()
        design.rows.append((site, int(x) * scale, int(y) * scale, int(count_x), int(count_y), int(step_x) * scale))

    components = _sections(text, "COMPONENTS")
    if components is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    for record in _statements(components):
        fields = record.split()
        component = Component(fields[1], fields[2])
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record)
        if placed:
            component.status = placed.group(1)
            component.x = int(placed.group(2)) * scale
            component.y = int(placed.group(3)) * scale
            component.orient = placed.group(4)
        design.components[component.name] = component

    pins = _sections(text, "PINS")
    if pins is None:
        raise ValueError(f"{path}: no PINS section")
    for record in _statements(pins):
        name = record.split()[1]
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", record)
        pin = Pin(name, direction.group(1) if direction else "")
        layer = re.search(r"\+\s*LAYER\s+(\S+)", record)
        placed = re.search(r"\+\s*(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        if layer:
            pin.layer = layer.group(1)
        if placed:
            pin.x = int(placed.group(2)) * scale
            pin.y = int(placed.group(3)) * scale
        else:
            pin.layer = ""
        design.pins[name] = pin

    nets = _sections(text, "NETS")
    if nets is None:
        raise ValueError(f"{path}: no NETS section")
    for record in _statements(nets):
        name = record.split()[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0])
        design.nets[name] = [(instance, pin) for instance, pin in connections if not re.match(r"-?\d+$", instance)]

    return design


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            cls = re.search(r"CLASS\s+(\w+)(\s+\w+)?", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)),
                                         (cls.group(1) + (cls.group(2) or "")).strip() if cls else "")
    return sizes


def read_lef_pins(paths):
    """Signal pins of each cell by direction, from the LEF files."""
    pins = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            directions = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.S | re.M):
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                directions[pin.group(1)] = direction.group(1) if direction else ""
            pins[macro.group(1)] = directions
    return pins


@dataclass
class WireLayers:
    routing_layers: list = field(default_factory=list)
    nets: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)


def read_layer_stack(paths):
    """Routing layers from bottom to top, and the metal layers of each via, from the LEF files."""
    routing = []
    vias = {}
    for path in paths:
        text = open(path).read()
        for layer in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", layer.group(2), re.M) and layer.group(1) not in routing:
                routing.append(layer.group(1))
        for via in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", text, re.S | re.M):
            vias[via.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", via.group(2), re.M))
    return routing, vias


def read_wire_layers(path, lef_paths):
    """Routing layers that each net's wires, vias and pins touch, by net, with the net's use."""
    routing, vias = read_layer_stack(lef_paths)
    if not routing:
        raise ValueError("no routing layer in the LEF files")
    text = open(path).read()
    wires = WireLayers(routing_layers=routing)

    via_section = _sections(text, "VIAS")
    for record in _statements(via_section or ""):
        name = record.split()[1]
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", record)
        vias[name] = set(layers.groups()) if layers else set(re.findall(r"\+\s*RECT\s+(\S+)", record))

    pins = _sections(text, "PINS")
    if pins is None:
        raise ValueError(f"{path}: no PINS section")
    for record in _statements(pins):
        name = record.split()[1]
        net = re.search(r"\+\s*NET\s+(\S+)", record)
        use = re.search(r"\+\s*USE\s+(\S+)", record)
        wires.pins[name] = (use.group(1) if use else "SIGNAL", set(re.findall(r"\+\s*LAYER\s+(\S+)", record)),
                            net.group(1) if net else name)

    known = set(routing)
    for section in ("SPECIALNETS", "NETS"):
        body = _sections(text, section)
        if body is None:
            if section == "NETS":
                raise ValueError(f"{path}: no NETS section")
            continue
        for record in _statements(body):
            name = record.split()[1]
            use = re.search(r"\+\s*USE\s+(\S+)", record)
            routed = record[record.find("+"):] if "+" in record else ""
            layers = set()
            for token in routed.split():
                if token in known:
                    layers.add(token)
                elif token in vias:
                    layers |= vias[token] & known
            previous_use, previous = wires.nets.get(name, ("SIGNAL", set()))
            wires.nets[name] = (use.group(1) if use else previous_use, previous | layers)
    return wires
