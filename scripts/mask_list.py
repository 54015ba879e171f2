# Mask list of an ECO: every GDS layer of the top compared between the base and the ECO layouts

import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

started = time.time()
# Arguments arrive as globals, so they are copied before names like base are reused
arguments = dict(globals())
missing = [key for key in ("base", "eco", "allowed", "tech", "report") if key not in arguments]
if missing:
    print(f"error: no value for {' '.join(missing)} (give each with -rd NAME=VALUE)")
    sys.exit(1)
base_path = arguments["base"]
eco_path = arguments["eco"]
tech_path = os.path.abspath(arguments["tech"])
report_path = arguments["report"]
threads = int(arguments.get("threads", "8"))

errors = []
lines = []


def finish():
    lines.append(f"run time: {time.time() - started:.0f} s")
    if errors:
        lines.extend(f"error: {text}" for text in errors)
        lines.append("result: FAIL")
    else:
        lines.append("result: pass")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    try:
        with open(report_path, "w") as report:
            report.write(text)
    except OSError as error:
        print(f"error: can't write the report: {error}")
        sys.exit(1)
    sys.exit(1 if errors else 0)


# Layer names
# The flow's DEF reader names its layers by the technology's LEF/DEF layer map (M1, M1.PIN, V1),
# and those names win. Every other layer is named from the kit's layer properties in the same form,
# so "Active drawing" reads Active and "M1 blockage" reads M1.BLOCKAGE.
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
names = {}
try:
    technology = pya.Technology()
    technology.load(tech_path)
    options = technology.load_layout_options
    config = options.lefdef_config
    for line in config.layer_map.to_string().splitlines():
        name, _, target = line.partition(":")
        numbers = re.fullmatch(r"\s*(\d+)/(\d+)\s*", target)
        if numbers:
            names.setdefault((int(numbers[1]), int(numbers[2])), name.strip())

    properties_path = technology.layer_properties_file
    if not os.path.isabs(properties_path):
        properties_path = os.path.join(os.path.dirname(tech_path), properties_path)
    for element in ElementTree.parse(properties_path).iter("properties"):
        numbers = re.search(r"(\d+)/(\d+)", element.findtext("source") or "")
        # Names in the kit's file repeat the numbers ("19 / 0   M1 drawing")
        words = re.sub(r"^\s*\d+\s*/\s*\d+", "", element.findtext("name") or "").split()
        if not numbers or not words:
            continue
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            purpose = words.pop().lower()
            name = "_".join(words) + ("" if purpose == "drawing" else "." + purpose.upper())
        else:
            name = "_".join(words)
        names.setdefault((int(numbers[1]), int(numbers[2])), name)
except (RuntimeError, OSError, ElementTree.ParseError) as error:
    errors.append(f"can't read the layer names of {tech_path}: {error}")
    finish()

# Allowed layers, by name or as LAYER/DATATYPE
allowed = set()
by_name = {name.lower(): key for key, name in names.items()}
for word in arguments["allowed"].split():
    numbers = re.fullmatch(r"(\d+)/(\d+)", word)
    if numbers:
        allowed.add((int(numbers[1]), int(numbers[2])))
    elif word.lower() in by_name:
        allowed.add(by_name[word.lower()])
    else:
        errors.append(f"allowed layer {word} is not a layer of the kit")
if errors:
    finish()


# Layouts
def read_layout(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        errors.append(f"can't read {path}: {error}")
        return None
    tops = layout.top_cells()
    if len(tops) != 1:
        errors.append(f"{path} has {len(tops)} top cells ({' '.join(cell.name for cell in tops[:5])})")
        return None
    return layout


base = read_layout(base_path)
eco = read_layout(eco_path)
if base is None or eco is None:
    finish()
if base.top_cell().name != eco.top_cell().name:
    errors.append(f"top cells differ: {base.top_cell().name} in the base, {eco.top_cell().name} in the ECO")
if abs(base.dbu - eco.dbu) > 1e-9:
    errors.append(f"database units differ: {base.dbu} um in the base, {eco.dbu} um in the ECO")
if errors:
    finish()
lines.append(f"base {os.path.abspath(base_path)}")
lines.append(f"eco  {os.path.abspath(eco_path)}")
lines.append(f"top cell {base.top_cell().name}, allowed to change: {arguments['allowed'] or '(none)'}")
lines.append("")

# Cells in one file only
base_cells = {cell.name for cell in base.each_cell()}
eco_cells = {cell.name for cell in eco.each_cell()}
for cells, own, other in ((base_cells - eco_cells, "base", "ECO"), (eco_cells - base_cells, "ECO", "base")):
    if cells:
        listed = " ".join(sorted(cells)[:20])
        errors.append(f"{len(cells)} cells are in the {own} and not in the {other}: {listed}")


# Layers with shapes in either file
def layer_contents(layout):
    contents = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        kinds = set()
        for cell in layout.each_cell():
            shapes = cell.shapes(index)
            if not shapes.is_empty():
                if any(True for _ in shapes.each(pya.Shapes.SRegions)):
                    kinds.add("polygons")
                if any(True for _ in shapes.each(pya.Shapes.STexts)):
                    kinds.add("texts")
        if kinds:
            contents[(info.layer, info.datatype)] = kinds
    return contents


def label(key):
    name = names.get(key)
    return f"{name} ({key[0]}/{key[1]})" if name else f"{key[0]}/{key[1]}"


base_contents = layer_contents(base)
eco_contents = layer_contents(eco)
for key in sorted(set(base_contents) ^ set(eco_contents)):
    own = "base" if key in base_contents else "ECO"
    errors.append(f"layer {label(key)} has shapes in the {own} only")

# XOR of each layer
# Both layouts go into one deep shape store, so the XOR runs through the hierarchy of tiles and kit
# cells. Net and instance names are GDS properties, which are dropped before the XOR so that merging
# is by geometry alone. Texts are compared as small boxes that carry the text string as a property.
TEXT_PROPERTY = 1
store = pya.DeepShapeStore()
store.threads = threads


def layer_shapes(layout, key):
    index = layout.layer(pya.LayerInfo(*key))
    top = layout.top_cell()
    iterator = top.begin_shapes_rec(index)
    iterator.remove_properties()
    region = pya.Region(iterator, store)
    iterator = top.begin_shapes_rec(index)
    iterator.remove_properties()
    texts = pya.Texts(iterator, store)
    return region, texts


rows = []
changed = []
for key in sorted(set(base_contents) | set(eco_contents)):
    name = names.get(key, "-")
    kinds = base_contents.get(key, set()) | eco_contents.get(key, set())
    try:
        base_region, base_texts = layer_shapes(base, key)
        eco_region, eco_texts = layer_shapes(eco, key)
        area = 0.0
        polygons = 0
        if "polygons" in kinds:
            difference = (base_region ^ eco_region).merged()
            area = difference.area() * base.dbu * base.dbu
            polygons = difference.count()
        texts = 0
        if "texts" in kinds:
            base_marks = base_texts.polygons(1, TEXT_PROPERTY)
            eco_marks = eco_texts.polygons(1, TEXT_PROPERTY)
            same = pya.Region.SamePropertiesConstraint
            texts = base_marks.not_(eco_marks, same).count() + eco_marks.not_(base_marks, same).count()
    except RuntimeError as error:
        errors.append(f"layer {label(key)} can't be compared: {error}")
        rows.append((name, key, "error", "-", "-", "-", key in allowed))
        continue
    differs = polygons > 0 or texts > 0 or area > 0 or (key in base_contents) != (key in eco_contents)
    rows.append((name, key, "yes" if differs else "no", f"{area:.6f}", str(polygons), str(texts), key in allowed))
    if differs:
        changed.append(label(key))
        if key not in allowed:
            errors.append(f"layer {label(key)} differs and is not allowed to change")

# Table
header = ("layer", "gds", "differs", "area um2", "polygons", "texts", "allowed")
table = [header] + [(name, f"{key[0]}/{key[1]}", differs, area, polygons, texts, "yes" if permitted else "no")
                    for name, key, differs, area, polygons, texts, permitted in rows]
widths = [max(len(row[column]) for row in table) for column in range(len(header))]
for row in table:
    lines.append("  ".join(value.ljust(width) if column < 3 else value.rjust(width)
                           for column, (value, width) in enumerate(zip(row, widths))).rstrip())
lines.append("")
lines.append(f"changed: {' '.join(changed) if changed else 'none'}")


# Placements in the top cell
# Placed cells carry their DEF name as a property and must stay exactly where they are. The
# routing's via cells have no name and may change with the wires, so they are only counted.
def placements(layout):
    named = {}
    unnamed = collections.Counter()
    for instance in layout.top_cell().each_inst():
        place = str(instance.dcplx_trans)
        if instance.is_regular_array():
            place += f" array {instance.na}x{instance.nb} {instance.a} {instance.b}"
        name = instance.property(1)
        if name is None:
            unnamed[(instance.cell.name, place)] += 1
        else:
            named.setdefault(str(name), []).append((instance.cell.name, place))
    return named, unnamed


base_named, base_unnamed = placements(base)
eco_named, eco_unnamed = placements(eco)
moved = sorted(name for name in set(base_named) & set(eco_named)
               if sorted(base_named[name]) != sorted(eco_named[name]))
base_only = sorted(set(base_named) - set(eco_named))
eco_only = sorted(set(eco_named) - set(base_named))
vias = sum((base_unnamed - eco_unnamed).values()) + sum((eco_unnamed - base_unnamed).values())
lines.append(f"top placements: {len(base_named)} named in the base, {len(eco_named)} in the ECO, "
             f"{len(moved)} moved or changed, {len(base_only)} in the base only, {len(eco_only)} in the ECO only; "
             f"{vias} unnamed (via) placements differ")
for name in moved[:10]:
    lines.append(f"  moved {name}: {base_named[name]} -> {eco_named[name]}")
if moved or base_only or eco_only:
    listed = " ".join((moved + base_only + eco_only)[:10])
    errors.append(f"placed cells of the top differ: {len(moved) + len(base_only) + len(eco_only)} ({listed})")

finish()
