#!/usr/bin/env python3
"""Wires of the nets that a metal-only patch takes a pin from, cut back to the pins they keep.

Each such net's routing is read from the start DEF as its path elements (wire segments, vias and
patches). The elements at the lost pin go, and then, round by round, every element with an end
that nothing else on its layer touches and that lies on no pin the net keeps. What is left is
written as Tcl for the layout tool's wire encoder, so the rest of the net keeps its exact
shapes and only the cut branch changes on the masks.
"""

import argparse
import re
import sys

from defread import read_def, read_lef_sizes


def read_routes(path, names):
    """Path elements of some nets: (layer, points, via, rect) in database units."""
    text = open(path).read()
    body = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M).group(1)
    routes = {}
    for record in re.split(r" ;\s*\n", body):
        match = re.match(r"\s*- (\S+)", record)
        if not match or match.group(1) not in names:
            continue
        elements = []
        for path_text in re.split(r"\+ ROUTED|\bNEW\b", record)[1:]:
            words = path_text.replace("(", " ( ").replace(")", " ) ").split()
            layer = words[0]
            points = []
            via = None
            rect = None
            position = 1
            while position < len(words):
                word = words[position]
                if word == "(":
                    end = words.index(")", position)
                    values = words[position + 1:end]
                    if len(values) != 2:
                        raise SystemExit(f"{match.group(1)}: cannot read the point {' '.join(values)}")
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if values[0] == "*" else int(values[0]),
                                   last[1] if values[1] == "*" else int(values[1])))
                    position = end + 1
                elif word == "RECT":
                    end = words.index(")", position)
                    rect = tuple(int(value) for value in words[position + 2:end])
                    position = end + 1
                elif re.fullmatch(r"VIA\w*", word) and via is None:
                    via = word
                    position += 1
                elif word.startswith("+"):
                    break
                else:
                    raise SystemExit(f"{match.group(1)}: cannot read '{word}' in {path_text.strip()}")
            if not points:
                raise SystemExit(f"{match.group(1)}: a path without points")
            elements.append((layer, tuple(points), via, rect))
        routes[match.group(1)] = elements
    return routes


def via_layers(via):
    match = re.fullmatch(r"VIA(\d)(\d)", via)
    if not match:
        raise SystemExit(f"via {via} is not of the form VIAnm")
    return f"M{match.group(1)}", f"M{match.group(2)}"


def ends(element):
    """The nodes (layer, point) where an element meets others."""
    layer, points, via, rect = element
    if via:
        bottom, top = via_layers(via)
        return [(bottom, points[-1]), (top, points[-1])]
    if rect or len(points) == 1:
        return [(layer, points[0])]
    return [(layer, points[0]), (layer, points[-1])]


def covers(element, node):
    layer, points, via, rect = element
    node_layer, (x, y) = node
    if via:
        return node in ends(element)
    if node_layer != layer:
        return False
    if len(points) == 1:
        if rect:
            return points[0][0] + rect[0] <= x <= points[0][0] + rect[2] and points[0][1] + rect[1] <= y <= points[0][1] + rect[3]
        return points[0] == (x, y)
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2):
            return True
    return False


def trim(elements, kept_boxes, lost_boxes):
    """Cut the elements at the lost cells' pins, then every loose end. A box is a kept cell's
    outline with whether its pins lie on any layer (a block) or on M1 alone (a standard cell)."""
    def on_pin(node, boxes):
        layer, (x, y) = node
        return any(x1 <= x <= x2 and y1 <= y <= y2 and (any_layer or layer == "M1")
                   for (x1, y1, x2, y2), any_layer in boxes)

    # Elements that reach down to M1 inside the lost cell go first
    remaining = [element for element in elements
                 if not any(node[0] == "M1" and on_pin(node, lost_boxes) for node in ends(element))]
    while True:
        loose = []
        for index, element in enumerate(remaining):
            for node in ends(element):
                touched = any(covers(other, node) for other_index, other in enumerate(remaining) if other_index != index)
                if not touched and not (on_pin(node, kept_boxes) and not on_pin(node, lost_boxes)):
                    loose.append(index)
                    break
        if not loose:
            return remaining
        remaining = [element for index, element in enumerate(remaining) if index not in loose]


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the start DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="the proved patch")
    parser.add_argument("--out", required=True, help="writes the Tcl of the cut wires here")
    args = parser.parse_args()

    design = read_def(args.def_path)
    sizes = read_lef_sizes(args.lef)
    units = design.units

    def box(name):
        component = design.components[name]
        width, height, kind = sizes[component.cell]
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return ((round(component.x * units), round(component.y * units),
                 round((component.x + width) * units), round((component.y + height) * units)),
                kind.startswith("BLOCK"))

    lost = {}
    for line in open(args.patch):
        if line.startswith("rewire "):
            instance, pin, old_net, _ = re.findall(r"\{([^}]*)\}", line)
            lost.setdefault(old_net, []).append((instance, pin))
    routes = read_routes(args.def_path, set(lost))
    with open(args.out, "w") as handle:
        handle.write("# Wires cut back by scripts/eco_trim.py from the start DEF; generated, not edited\n")
        for net, pins in sorted(lost.items()):
            if net not in routes:
                raise SystemExit(f"{args.def_path}: net {net} has no routing")
            connections = design.nets[net]
            lost_instances = {instance for instance, _ in pins}
            kept = [instance for instance, pin in connections if (instance, pin) not in pins and instance != "PIN"]
            if lost_instances & set(kept):
                raise SystemExit(f"{net} keeps another pin of {sorted(lost_instances & set(kept))}: not handled")
            before = routes[net]
            after = trim(before, [box(instance) for instance in kept], [box(instance) for instance in lost_instances])
            print(f"{net}: {len(before)} path elements, {len(after)} kept, {len(before) - len(after)} cut")
            if len(after) == len(before):
                raise SystemExit(f"{net}: nothing was cut at {pins}")
            handle.write(f"set net [$block findNet {tcl_word(net)}]\n")
            handle.write("odb::dbWire_destroy [$net getWire]\n")
            handle.write("$encoder begin [odb::dbWire_create $net]\n")
            for layer, points, via, rect in after:
                handle.write(f"$encoder newPath [$tech findLayer {layer}] ROUTED\n")
                for x, y in points:
                    handle.write(f"$encoder addPoint {x} {y}\n")
                if via:
                    handle.write(f"$encoder addTechVia [$tech findVia {via}]\n")
                if rect:
                    handle.write(f"$encoder addRect {' '.join(str(value) for value in rect)}\n")
            handle.write("$encoder end\n")


if __name__ == "__main__":
    sys.exit(main())
