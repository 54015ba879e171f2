#!/usr/bin/env python3
"""Logic patch of a routed netlist from a resynthesized one, for the registers that differ.

The equivalence checker's report names the registers whose next state differs. Their fan-in
cones are taken from both netlists, back to registers, clock gates, hardened blocks and ports,
which both netlists share by name. Every net of both cones is simulated on the same random values
of those leaves, and a net of the new cone whose values equal those of a net of the old one is
taken from the old netlist. Only the new cells that drive the rest are added, and the old cells
that then drive nothing but the differing registers are removed. The result is a JSON file for
the patch of the routed database; the equivalence checker proves the patched netlist afterwards.
"""

import argparse
import gzip
import json
import random
import re
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
VECTORS = 1 << 15
COPIES = 16


# Liberty: pin directions and the functions of output pins
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {"directions": {}, "functions": {}})
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    cells[cell]["directions"][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    cells[cell]["functions"][pin] = match.group(1)
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over bit-parallel words."""
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"value['\1']", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, text, "eval")


# Flat gate-level Verilog
def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|\[\d+:\d+\]|\d+|[().,;{}=:\[\]]")
    for match in pattern.finditer(text):
        yield match.group(0)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    with open(path) as handle:
        words = list(tokens(handle.read()))
    ports = {}
    instances = {}
    aliases = {}
    position = 0
    in_top = False
    while position < len(words):
        word = words[position]
        if word == "module":
            in_top = words[position + 1] == top
            while words[position] != ";":
                position += 1
            position += 1
            continue
        if not in_top:
            position += 1
            continue
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            kind = word
            position += 1
            width = None
            if words[position].startswith("["):
                high, low = map(int, words[position][1:-1].split(":"))
                width = (high, low)
                position += 1
            while words[position] != ";":
                name = words[position]
                if name != "," and kind != "wire":
                    if width:
                        for bit in range(min(width), max(width) + 1):
                            ports[f"{plain(name)}[{bit}]"] = kind
                    else:
                        ports[plain(name)] = kind
                position += 1
            position += 1
            continue
        if word == "assign":
            target, equals, source, end = words[position + 1:position + 5]
            if equals != "=" or end != ";":
                raise SystemExit(f"{path}: cannot read the assignment to {target}")
            aliases[plain(target)] = plain(source)
            position += 5
            continue
        master = word
        name = plain(words[position + 1])
        if words[position + 2] != "(":
            raise SystemExit(f"{path}: cannot read the statement at {master} {name}")
        position += 3
        connections = {}
        while words[position] != ")":
            if words[position] == ".":
                pin = words[position + 1]
                position += 3
                net_words = []
                while words[position] != ")":
                    net_words.append(words[position])
                    position += 1
                if net_words and net_words[0] == "{":
                    # A bus of a hardened block's pin, most significant bit first
                    bits = [plain(word) for word in net_words[1:-1] if word != ","]
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    connections[pin] = plain("".join(net_words)) if net_words else None
            position += 1
        if words[position + 1] != ";":
            raise SystemExit(f"{path}: no end of the instance {name}")
        position += 2
        instances[name] = {"master": master, "pins": connections}
    return {"ports": ports, "instances": instances, "aliases": aliases}


class Netlist:
    def __init__(self, path, top, library):
        self.path = path
        self.library = library
        parsed = read_netlist(path, top)
        self.ports = parsed["ports"]
        self.instances = parsed["instances"]
        self.aliases = parsed["aliases"]
        self.driver = {}
        self.loads = defaultdict(list)
        for name, kind in self.ports.items():
            if kind == "input":
                self.driver[name] = ("port", name, None)
            elif kind == "output":
                self.loads[name].append(("port", name, None))
        for target, source in self.aliases.items():
            self.loads[source].append(("alias", target, None))
        for name, instance in self.instances.items():
            cell = library.get(instance["master"])
            for pin, net in instance["pins"].items():
                if net is None or re.fullmatch(r"\d+'[bhd].*", net):
                    continue
                if cell is None:
                    # A hardened block: outputs are leaves, inputs are loads
                    if net in self.driver and self.driver[net][0] == "cell":
                        self.loads[net].append(("block", name, pin))
                    else:
                        self.driver.setdefault(net, ("block", name, pin))
                        self.loads[net].append(("block", name, pin))
                elif cell["directions"].get(pin) == "output":
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net].append(("cell", name, pin))

    def is_leaf(self, name):
        master = self.instances[name]["master"]
        return master not in self.library or SEQUENTIAL.match(master)

    def leaf_key(self, net):
        kind, name, pin = self.driver[net]
        if kind == "port":
            return ("port", name)
        return ("pin", name, pin)

    def cone(self, nets):
        """Combinational cells behind these nets, and the leaf nets where the cone stops."""
        cells = set()
        leaves = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"\d+'[bhd].*", net):
                raise SystemExit(f"{self.path}: constant {net} in a cone, not handled")
            if net not in self.driver:
                raise SystemExit(f"{self.path}: net {net} has no driver")
            kind, name, _ = self.driver[net]
            if kind != "cell" or self.is_leaf(name):
                leaves.add(net)
                continue
            cells.add(name)
            instance = self.instances[name]
            directions = self.library[instance["master"]]["directions"]
            for pin, input_net in instance["pins"].items():
                if directions.get(pin) == "input" and input_net is not None:
                    stack.append(input_net)
        return cells, leaves

    def simulate(self, cells, leaf_values, mask):
        """Values of every net of the cone, with the level of its driver."""
        values = {}
        levels = {}
        for net, word in leaf_values.items():
            values[net] = word
            levels[net] = 0

        def evaluate(net):
            if net in values:
                return values[net]
            kind, name, pin = self.driver[net]
            if kind != "cell" or name not in cells:
                raise SystemExit(f"{self.path}: net {net} lies outside the cone")
            instance = self.instances[name]
            cell = self.library[instance["master"]]
            inputs = {}
            level = 0
            for input_pin, input_net in instance["pins"].items():
                if cell["directions"].get(input_pin) == "input":
                    inputs[input_pin] = evaluate(input_net)
                    level = max(level, levels[input_net])
            for output_pin, function in cell["functions"].items():
                output_net = instance["pins"].get(output_pin)
                if output_net is None:
                    continue
                values[output_net] = eval(function, {}, {"value": inputs}) & mask
                levels[output_net] = level + cell_delay(instance["master"])
            if net not in values:
                raise SystemExit(f"{self.path}: {instance['master']} {name} has no function for {pin}")
            return values[net]

        import sys
        sys.setrecursionlimit(100000)
        for name in cells:
            instance = self.instances[name]
            for output_pin in self.library[instance["master"]]["functions"]:
                net = instance["pins"].get(output_pin)
                if net is not None:
                    evaluate(net)
        return values, levels


def cell_delay(master):
    """A rough slow-corner delay of a cell (ps), the same for both netlists, to compare arrivals."""
    if re.match(r"(INV|NAND2|NOR2)", master):
        return 25
    if re.match(r"(FA|MAJ|XOR|XNOR|A[OI]*3\d\d|OA*I*3\d\d)", master):
        return 65
    return 45


def leaf_words(keys, seed, counterexamples):
    """Values of the leaves, one bit for each vector.

    The leaves are grouped into words by name (a register's bits, a port's bits). In half of the
    vectors every word takes a uniform value, and in the other half every word is a sign-extended
    value of one random width for the whole vector, so that small operands, which keep sums and
    products off their clamps, are as common as large ones.
    """
    generator = random.Random(seed)
    groups = defaultdict(dict)
    for key in keys:
        name = key[1] if key[0] == "port" else key[1].split("$")[0]
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        word, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
        groups[(key[0], word) if key[0] == "port" else (key[0], word, key[2])][key] = bit
    columns = {key: [] for key in keys}
    # Each counterexample fixes the register outputs that it names (the pin's value, QN for these
    # flops), in COPIES vectors, and the rest is drawn
    fixed = []
    for example in counterexamples:
        values = {}
        for key in keys:
            if key[0] == "pin" and key[1] in example:
                values[key] = example[key[1]]
        fixed.extend([values] * COPIES)
    for vector in range(VECTORS):
        given = fixed[vector] if vector < len(fixed) else {}
        narrow = generator.random() < 0.5
        width = generator.randint(1, 8)
        for group in groups.values():
            size = max(group.values()) + 1
            if narrow and size > 1:
                value = generator.getrandbits(min(width, size))
                if value >> (min(width, size) - 1):
                    value |= ((1 << size) - 1) ^ ((1 << min(width, size)) - 1)
            else:
                value = generator.getrandbits(size)
            for key, bit in group.items():
                if key in given:
                    columns[key].append("1" if given[key] else "0")
                else:
                    columns[key].append("1" if value >> bit & 1 else "0")
    return {key: int("".join(reversed(column)), 2) for key, column in columns.items()}


def write_patched(old_path, patch, drop_outputs, tied_pins, out_path):
    """The old netlist with the removed cells taken out, the added ones in and the data pins moved.

    For the equivalence proof, the outputs named are made wires and the instance pins named
    (INSTANCE/PIN) are tied low.
    """
    text = open(old_path).read()
    tied = defaultdict(list)
    for name in tied_pins:
        instance, pin = name.rsplit("/", 1)
        tied[instance].append(pin)
    removed = set(patch["removed"])
    moved = {endpoint["register"]: endpoint for endpoint in patch["endpoints"]}
    statement = re.compile(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);\n", re.S | re.M)

    def edit(match):
        name = plain(match.group(3))
        if match.group(2) in ("module", "input", "output", "wire", "assign", "inout"):
            return match.group(0)
        if name in removed:
            return ""
        if name in tied:
            body = match.group(4)
            for pin in tied[name]:
                connection = re.search(r"\.%s\((\{[^}]*\}|[^)]*)\)" % pin, body)
                if connection is None:
                    raise SystemExit(f"{old_path}: {name} has no pin {pin}")
                width = connection.group(1).count(",") + 1
                body = body.replace(connection.group(0), f".{pin}({width}'b0)")
            return f"{match.group(1)}{match.group(2)} {match.group(3)} ({body});\n"
        if name in moved:
            endpoint = moved[name]
            net = endpoint["net"].get("old") or endpoint["net"]["new"]
            body = re.sub(r"\.%s\([^)]*\)" % endpoint["pin"], ".%s(%s)" % (endpoint["pin"], escape(net)), match.group(4))
            return f"{match.group(1)}{match.group(2)} {match.group(3)} ({body});\n"
        return match.group(0)

    text = statement.sub(edit, text)
    new_nets = sorted({reference["new"] for cell in patch["added"] for reference in cell["pins"].values()
                       if "new" in reference})
    wires = "".join(f"\n wire {escape(net)};" for net in new_nets)
    lines = []
    for cell in patch["added"]:
        pins = ", ".join(f".{pin}({escape(reference.get('old') or reference['new'])})"
                         for pin, reference in sorted(cell["pins"].items()))
        lines.append(f" {cell['master']} {escape(cell['name'])} ({pins});")
    text = text.replace("endmodule", "\n".join(lines) + "\nendmodule", 1)
    header, body = text.split(";", 1)
    for name in drop_outputs:
        body = re.sub(r"\boutput(\s+(?:\[\d+:\d+\]\s+)?)%s\s*;" % re.escape(name), r"wire\g<1>%s;" % name, body)
        header = re.sub(r"([(,]\s*)%s(\s*[,)])" % re.escape(name), r"\1\2", header)
    header = re.sub(r",(\s*,)+", ",", header)
    header = re.sub(r"\(\s*,", "(", header)
    header = re.sub(r",\s*\)", ")", header)
    text = header + ";" + wires + body
    with open(out_path, "w") as handle:
        handle.write(text)


def write_tcl(patch, path):
    """The patch as Tcl lists, for the layout tool: one line a removed cell, added cell or moved pin."""
    def word(text):
        return "{" + text + "}"

    def reference(ref):
        return f"new {word(ref['new'])}" if "new" in ref else f"old {word(ref['old'])}"

    with open(path, "w") as handle:
        for name in patch["removed"]:
            handle.write(f"removed {word(name)}\n")
        for cell in patch["added"]:
            pins = " ".join(f"{word(pin)} {{{reference(ref)}}}" for pin, ref in sorted(cell["pins"].items()))
            handle.write(f"added {word(cell['name'])} {word(cell['master'])} {{{pins}}}\n")
        for endpoint in patch["endpoints"]:
            handle.write(f"endpoint {word(endpoint['register'])} {word(endpoint['pin'])} "
                         f"{word(endpoint['old_net'])} {{{reference(endpoint['net'])}}}\n")


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="the resynthesized netlist")
    parser.add_argument("--old", required=True, help="the netlist of the routed database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--points", required=True, help="the registers whose next state differs, one a line")
    parser.add_argument("--counterexamples", help="JSON list of register values under which an earlier patch differed")
    parser.add_argument("--patched", help="writes the old netlist with the patch here")
    parser.add_argument("--drop-outputs", nargs="*", default=[], help="outputs that become wires in the patched netlist")
    parser.add_argument("--tie-pins", nargs="*", default=[], help="INSTANCE/PIN tied low in the patched netlist")
    parser.add_argument("--golden", help="writes the new netlist with the same outputs dropped here")
    parser.add_argument("--data-pin", default="D")
    parser.add_argument("--prefix", required=True, help="start of the names of new cells and nets")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--arrival-slack", type=int, help="ps by which a taken old net may arrive later; default: any")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R", help="cell for a net that is an old one inverted")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    for cell in library.values():
        cell["functions"] = {pin: compile_function(text) for pin, text in cell["functions"].items()
                             if cell["directions"].get(pin) == "output"}
    new = Netlist(args.new, args.top, library)
    old = Netlist(args.old, args.top, library)

    # Registers that differ, and the leaf values that told earlier patches apart from the new netlist
    failing = [line.split()[0] for line in open(args.points) if line.strip() and not line.startswith("#")]
    if not failing:
        raise SystemExit(f"{args.points}: no register differs")
    counterexamples = json.load(open(args.counterexamples)) if args.counterexamples else []
    for register in failing:
        for netlist in (new, old):
            if register not in netlist.instances:
                raise SystemExit(f"{netlist.path}: no register {register}")

    # Cones in both netlists
    new_data = {register: new.instances[register]["pins"][args.data_pin] for register in failing}
    old_data = {register: old.instances[register]["pins"][args.data_pin] for register in failing}
    new_cells, new_leaves = new.cone(new_data.values())
    old_cells, old_leaves = old.cone(old_data.values())

    # Leaves by name: the same register pin, port or block pin in both
    old_leaf_by_key = {old.leaf_key(net): net for net in old_leaves}
    mask = (1 << VECTORS) - 1
    leaf_map = {}
    for net in sorted(new_leaves):
        key = new.leaf_key(net)
        if key not in old_leaf_by_key:
            # A leaf that the old cone does not reach may still exist in the old netlist
            kind = key[0]
            if kind == "port":
                old_net = key[1] if key[1] in old.driver else None
            else:
                instance = old.instances.get(key[1])
                old_net = instance["pins"].get(key[2]) if instance else None
            if old_net is None:
                raise SystemExit(f"leaf {key} of the new cone is not in {args.old}")
            old_leaf_by_key[key] = old_net
        leaf_map[net] = old_leaf_by_key[key]
    keys = sorted({new.leaf_key(net) for net in new_leaves} | {old.leaf_key(net) for net in old_leaves})
    words = leaf_words(keys, args.seed, counterexamples)
    new_leaf_values = {net: words[new.leaf_key(net)] for net in new_leaves}
    old_leaf_values = {net: words[old.leaf_key(net)] for net in old_leaves}

    new_values, new_levels = new.simulate(new_cells, new_leaf_values, mask)
    old_values, old_levels = old.simulate(old_cells, old_leaf_values, mask)

    # The old net for each value, from the one nearest the leaves. With --arrival-slack, a new net
    # takes an old one only if that arrives no later, by a rough delay of each cell on the way, than
    # the new net itself plus the slack, so that the patch keeps the new netlist's arrivals.
    old_by_value = {}
    for net in sorted(old_values, key=lambda net: (old_levels[net], net)):
        old_by_value.setdefault(old_values[net], net)

    def old_match(net, value):
        old_net = old_by_value.get(value)
        if old_net is None:
            return None
        if args.arrival_slack is not None and old_levels[old_net] > new_levels[net] + args.arrival_slack:
            return None
        return old_net

    # New cells that the differing registers need, back to nets that the old netlist has
    matched = {}
    inverted = {}
    needed = set()
    stack = list(new_data.values())
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in leaf_map:
            matched[net] = leaf_map[net]
            continue
        if old_match(net, new_values[net]):
            matched[net] = old_match(net, new_values[net])
            continue
        if old_match(net, new_values[net] ^ mask):
            inverted[net] = old_match(net, new_values[net] ^ mask)
            continue
        _, name, _ = new.driver[net]
        needed.add(name)
        instance = new.instances[name]
        for pin, input_net in instance["pins"].items():
            if library[instance["master"]]["directions"].get(pin) == "input":
                stack.append(input_net)

    def new_name(name):
        return args.prefix + "net_" + name.strip("_").replace(".", "_")

    def new_cell_name(name):
        return args.prefix + "cell_" + name.strip("_").replace(".", "_")

    def net_reference(net):
        if net in matched:
            return {"old": matched[net]}
        return {"new": new_name(net)}

    added = []
    for net, old_net in sorted(inverted.items()):
        added.append({"name": new_cell_name(net) + "_inverter", "from": None, "master": args.inverter,
                      "pins": {"A": {"old": old_net}, "Y": {"new": new_name(net)}}})
    for name in sorted(needed):
        instance = new.instances[name]
        directions = library[instance["master"]]["directions"]
        pins = {}
        for pin, net in instance["pins"].items():
            if net is None:
                continue
            if directions.get(pin) == "output":
                if net in seen and net not in matched and net not in inverted:
                    pins[pin] = {"new": new_name(net)}
            else:
                pins[pin] = net_reference(net)
        added.append({"name": new_cell_name(name), "from": name, "master": instance["master"], "pins": pins})

    # Old cells that drive nothing once the differing registers take the new data
    failing_pins = {(register, args.data_pin) for register in failing}
    used_old_nets = {reference["old"] for cell in added for reference in cell["pins"].values() if "old" in reference}
    used_old_nets |= {matched[new_data[register]] for register in failing if new_data[register] in matched}
    removed = set(old_cells)
    changed = True
    while changed:
        changed = False
        for name in sorted(removed):
            instance = old.instances[name]
            directions = library[instance["master"]]["directions"]
            alive = False
            for pin, net in instance["pins"].items():
                if net is None or directions.get(pin) != "output":
                    continue
                if net in used_old_nets:
                    alive = True
                for kind, load, load_pin in old.loads[net]:
                    if kind == "cell" and load in removed:
                        continue
                    if kind == "cell" and (load, load_pin) in failing_pins:
                        continue
                    alive = True
            if alive:
                removed.discard(name)
                changed = True

    endpoints = [{"register": register, "pin": args.data_pin, "old_net": old_data[register],
                  "net": net_reference(new_data[register])} for register in failing]
    masters = defaultdict(int)
    for cell in added:
        masters[cell["master"]] += 1
    with open(args.out, "w") as handle:
        json.dump({"new": args.new, "old": args.old, "vectors": VECTORS, "seed": args.seed,
                   "failing": failing, "endpoints": endpoints, "added": added,
                   "removed": sorted(removed),
                   "removed_masters": {name: old.instances[name]["master"] for name in sorted(removed)}},
                  handle, indent=1, sort_keys=True)

    write_tcl(json.load(open(args.out)), args.out.rsplit(".", 1)[0] + ".tcl")
    if args.patched:
        write_patched(args.old, json.load(open(args.out)), args.drop_outputs, args.tie_pins, args.patched)
    if args.golden:
        write_patched(args.new, {"removed": [], "endpoints": [], "added": []}, args.drop_outputs, args.tie_pins, args.golden)

    print(f"registers that differ {len(failing)}, counterexamples {len(counterexamples)}")
    print(f"new cone: cells {len(new_cells)}, leaves {len(new_leaves)}")
    print(f"old cone: cells {len(old_cells)}, leaves {len(old_leaves)}")
    print(f"new nets matched to old nets {sum(1 for net in matched if net not in leaf_map)}, "
          f"to old nets inverted {len(inverted)}")
    print(f"cells added {len(added)}")
    for master, count in sorted(masters.items()):
        print(f"  {master} {count}")
    print(f"cells removed {len(removed)}")
    for name in sorted(removed):
        print(f"  {old.instances[name]['master']} {name}")


if __name__ == "__main__":
    main()
