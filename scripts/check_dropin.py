#!/usr/bin/env python3
"""Checks that one speed grade's abstract drops into the slot of the other grade's."""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

# Half the kit's 1 nm grid, so a move of one grid step always shows.
TOLERANCE = Decimal("0.0005")
SUPPLY_USES = {"POWER", "GROUND"}
OUTLINE = ("CLASS", "ORIGIN", "SIZE", "FOREIGN")
GROUPS = ("names", "directions", "layers", "positions")
EXAMPLES = 20

# Blocks outside the macro that are skipped
KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"}

TOKEN = re.compile(r'"[^"]*"|#.*|;|[^\s;"]+')


class ParseError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        self.path = path
        self.line = 0
        self.position = 0
        with open(path) as text:
            self.words = [(match.group(), number)
                          for number, line in enumerate(text, 1)
                          for match in TOKEN.finditer(line)
                          if not match.group().startswith("#")]

    def more(self):
        return self.position < len(self.words)

    def next(self, inside):
        if not self.more():
            raise ParseError(f"{self.path}: file ends inside {inside}")
        word, self.line = self.words[self.position]
        self.position += 1
        return word

    def statement(self, inside):
        words = []
        while (word := self.next(inside)) != ";":
            words.append(word)
        return words

    def fail(self, text):
        raise ParseError(f"{self.path} line {self.line}: {text}")


def numbers(tokens, words):
    try:
        values = tuple(Decimal(word) for word in words)
    except InvalidOperation:
        values = ()
    if not values or not all(value.is_finite() for value in values):
        tokens.fail(f"numbers expected: {' '.join(words)}")
    return values


def skip_block(tokens, end, inside):
    previous = None
    while True:
        word = tokens.next(inside)
        if previous == "END" and (word == end or word.upper() == end):
            return
        previous = word.upper()


# Reading

def read_port(tokens, pin_name, shapes):
    layer = None
    while (word := tokens.next(f"PIN {pin_name}")).upper() != "END":
        key = word.upper()
        words = tokens.statement(f"PIN {pin_name}")
        if key == "LAYER" and len(words) == 1:
            layer = words[0]
        elif key in ("RECT", "POLYGON") and layer is not None:
            values = numbers(tokens, words)
            if key == "RECT" and len(values) != 4 or key == "POLYGON" and (len(values) < 6 or len(values) % 2):
                tokens.fail(f"PIN {pin_name}: {key} with {len(values)} numbers")
            shapes.append((layer, key, values))
        else:
            tokens.fail(f"PIN {pin_name}: unread statement: {' '.join([word] + words)}")


def read_pin(tokens, name):
    pin = {"DIRECTION": None, "USE": None, "shapes": []}
    while True:
        word = tokens.next(f"PIN {name}")
        key = word.upper()
        if key == "END":
            if tokens.next(f"PIN {name}") != name:
                tokens.fail(f"PIN {name} closed by another name")
            break
        if key in ("DIRECTION", "USE"):
            if pin[key] is not None:
                tokens.fail(f"PIN {name}: {key} given twice")
            pin[key] = " ".join(tokens.statement(f"PIN {name}")).upper()
        elif key == "PORT":
            read_port(tokens, name, pin["shapes"])
        else:
            tokens.fail(f"PIN {name}: unread statement: {word}")
    if not pin["shapes"]:
        tokens.fail(f"PIN {name} has no shapes")
    return pin


def read_outline(tokens, key, words):
    if key == "CLASS":
        return tuple(word.upper() for word in words)
    if key == "ORIGIN" and len(words) == 2:
        return numbers(tokens, words)
    if key == "SIZE" and len(words) == 3 and words[1].upper() == "BY":
        width, height = numbers(tokens, words[::2])
        return width, "BY", height
    if key == "FOREIGN" and len(words) in (1, 3, 4):
        return (words[0],) + (numbers(tokens, words[1:3]) if len(words) > 1 else ()) + tuple(words[3:])
    tokens.fail(f"{key} unread: {' '.join(words)}")


def read_macro_body(tokens, name):
    outline = dict.fromkeys(OUTLINE)
    pins = {}
    while True:
        word = tokens.next(f"MACRO {name}")
        key = word.upper()
        if key == "END":
            if tokens.next(f"MACRO {name}") != name:
                tokens.fail(f"MACRO {name} closed by another name")
            break
        if key == "PIN":
            pin_name = tokens.next(f"MACRO {name}")
            if pin_name in pins:
                tokens.fail(f"PIN {pin_name} given twice")
            pins[pin_name] = read_pin(tokens, pin_name)
        elif key == "OBS":
            while tokens.next("OBS").upper() != "END":
                tokens.statement("OBS")
        elif key in outline:
            if outline[key] is not None:
                tokens.fail(f"{key} given twice")
            outline[key] = read_outline(tokens, key, tokens.statement(key))
        else:
            tokens.fail(f"MACRO {name}: unread statement: {word}")
    if outline["SIZE"] is None:
        tokens.fail(f"MACRO {name} has no SIZE")
    if not pins:
        tokens.fail(f"MACRO {name} has no pins")
    return outline, pins


def read_lef(path, name):
    tokens = Tokens(path)
    macros = []
    closed = False
    while tokens.more():
        word = tokens.next("the library")
        key = word.upper()
        if closed:
            tokens.fail(f"text after END LIBRARY: {word}")
        if key == "MACRO":
            macro_name = tokens.next("MACRO")
            if macro_name == name:
                macros.append(read_macro_body(tokens, name))
            else:
                skip_block(tokens, macro_name, f"MACRO {macro_name}")
        elif key == "END":
            if tokens.next("END").upper() != "LIBRARY":
                tokens.fail("END of nothing open")
            closed = True
        elif key in KEYWORD_BLOCKS:
            skip_block(tokens, key, key)
        elif key in NAMED_BLOCKS:
            block_name = tokens.next(key)
            skip_block(tokens, block_name, f"{key} {block_name}")
        else:
            tokens.statement(key)
    if not closed:
        raise ParseError(f"{path}: no END LIBRARY, the file looks cut short")
    if len(macros) != 1:
        raise ParseError(f"{path}: {len(macros)} macros named {name}")
    return macros[0]


# Comparing

def same(first, second):
    if isinstance(first, Decimal) and isinstance(second, Decimal):
        return abs(first - second) <= TOLERANCE
    if isinstance(first, tuple) and isinstance(second, tuple):
        return len(first) == len(second) and all(map(same, first, second))
    return first == second


def unmatched(reference, grade):
    """Shapes on each side that find no partner on the other."""
    left = Counter(reference)
    right = Counter(grade)
    common = left & right
    left = list((left - common).elements())
    right = list((right - common).elements())
    for shape in list(left):
        partner = next((other for other in right if same(shape, other)), None)
        if partner is not None:
            left.remove(shape)
            right.remove(partner)
    return left, right


def text(value):
    if value is None:
        return "none"
    if isinstance(value, tuple):
        return " ".join(text(part) for part in value)
    return str(value)


def shape_text(shapes):
    if not shapes:
        return "nothing"
    more = f" and {len(shapes) - 1} more" if len(shapes) > 1 else ""
    return text(shapes[0]) + more


def compare(reference, grade):
    (reference_outline, reference_pins), (grade_outline, grade_pins) = reference, grade
    outline = [f"outline: {key} {text(reference_outline[key])} in reference, {text(grade_outline[key])} in grade"
               for key in OUTLINE if not same(reference_outline[key], grade_outline[key])]

    def kind(name):
        pin = reference_pins.get(name) or grade_pins[name]
        return "supply" if pin["USE"] in SUPPLY_USES else "signal"

    counts = Counter()
    found = {(pin_kind, group): [] for pin_kind in ("signal", "supply") for group in GROUPS}
    for name in sorted(set(reference_pins) | set(grade_pins)):
        pin_kind = kind(name)
        if name not in grade_pins:
            found[pin_kind, "names"].append(f"{name} missing in grade")
            counts[pin_kind, "reference"] += 1
            counts[pin_kind, "missing"] += 1
            continue
        if name not in reference_pins:
            found[pin_kind, "names"].append(f"{name} extra in grade")
            counts[pin_kind, "grade"] += 1
            counts[pin_kind, "extra"] += 1
            continue
        counts[pin_kind, "reference"] += 1
        counts[pin_kind, "grade"] += 1
        counts[pin_kind, "common"] += 1
        first, second = reference_pins[name], grade_pins[name]

        if (first["DIRECTION"], first["USE"]) != (second["DIRECTION"], second["USE"]):
            found[pin_kind, "directions"].append(
                f"{name}: {text(first['DIRECTION'])} {text(first['USE'])} in reference, "
                f"{text(second['DIRECTION'])} {text(second['USE'])} in grade")

        first_layers = sorted({shape[0] for shape in first["shapes"]})
        second_layers = sorted({shape[0] for shape in second["shapes"]})
        if first_layers != second_layers:
            found[pin_kind, "layers"].append(
                f"{name}: {' '.join(first_layers)} in reference, {' '.join(second_layers)} in grade")
            continue

        left, right = unmatched(first["shapes"], second["shapes"])
        if left or right:
            found[pin_kind, "positions"].append(
                f"{name}: {shape_text(left)} in reference, {shape_text(right)} in grade")

    lines = [f"{'outline':24}{len(outline)} of {len(OUTLINE)} items differ"]
    examples = list(outline)
    for pin_kind in ("signal", "supply"):
        for group in GROUPS:
            label = f"{pin_kind} pin {group}"
            items = found[pin_kind, group]
            if group == "names":
                summary = (f"{counts[pin_kind, 'reference']} in reference, {counts[pin_kind, 'grade']} in grade, "
                           f"{counts[pin_kind, 'missing']} missing, {counts[pin_kind, 'extra']} extra")
            else:
                summary = f"{len(items)} of {counts[pin_kind, 'common']} pins differ"
            lines.append(f"{label:24}{summary}")
            examples += [f"{label}: {item}" for item in items]
    return lines, examples


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="macro name, such as bps_tile or sagitta_bps")
    parser.add_argument("--reference", required=True, help="LEF of the grade whose slot is kept")
    parser.add_argument("--grade", required=True, help="LEF of the grade that must drop in")
    parser.add_argument("--output", help="report file, besides standard output")
    arguments = parser.parse_args()

    report = [
        f"drop-in check of {arguments.level}",
        f"reference: {arguments.reference}",
        f"grade: {arguments.grade}",
        f"compared: {', '.join(OUTLINE)}, pin names, DIRECTION, USE, pin shapes by layer (tolerance {TOLERANCE} um)",
        "not compared: OBS (the routing inside the block may differ between grades), "
        "and how a pin's shapes are split into PORTs",
    ]
    try:
        reference = read_lef(arguments.reference, arguments.level)
        grade = read_lef(arguments.grade, arguments.level)
    except (OSError, UnicodeDecodeError, ParseError) as error:
        report += [f"error: {error}", "result FAIL"]
        status = 2
    else:
        lines, examples = compare(reference, grade)
        report += lines
        report += ["  " + example for example in examples[:EXAMPLES]]
        if len(examples) > EXAMPLES:
            report.append(f"  ({len(examples) - EXAMPLES} more not shown)")
        status = 1 if examples else 0
        report.append("result FAIL" if examples else "result PASS")

    output = "\n".join(report) + "\n"
    sys.stdout.write(output)
    if arguments.output:
        with open(arguments.output, "w") as file:
            file.write(output)
    return status


if __name__ == "__main__":
    sys.exit(main())
