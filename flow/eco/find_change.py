#!/usr/bin/env python3
import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

WIDTH = 64
MASK = (1 << WIDTH) - 1
ROUNDS = 64


# LIBERTY
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = cell_match.group(1)
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            outputs = {}
            inputs = []
            sequential = re.search(r"\n\s*(ff|latch)\s*\(", body) is not None
            for pin_match in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin = pin_match.group(1)
                tail = body[pin_match.end():pin_match.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", tail.split("\n    pin")[0])
                if direction and direction.group(1) == "output":
                    outputs[pin] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    inputs.append(pin)
            functions[name] = {"outputs": outputs, "inputs": inputs, "sequential": sequential}
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", expression))
    return compile(expression, text, "eval")


# NETLIST
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ports = {"input": [], "output": []}
    widths = {}
    cells = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|wire|inout)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            names = [clean(n) for n in declaration.group(5).split(",")]
            for name in names:
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    bits = [f"{name}[{i}]" for i in range(high, low - 1, -1)]
                    widths[name] = bits
                else:
                    bits = [name]
                if kind in ports:
                    ports[kind].extend(bits)
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            sys.exit(f"find_change: cannot read the statement: {statement[:120]}")
        master, name, connections = instance.group(1), clean(instance.group(2)), instance.group(3)
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(", connections):
            start = pin_match.end()
            depth = 1
            index = start
            while depth:
                if connections[index] == "(":
                    depth += 1
                elif connections[index] == ")":
                    depth -= 1
                index += 1
            expression = connections[start:index - 1].strip()
            bits = expand(expression, widths)
            pin = pin_match.group(1)
            if len(bits) == 1 and not expression.startswith("{"):
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        cells.append((master, name, pins))
    return ports, cells


def expand(expression, widths):
    if expression == "":
        return [None]
    if expression.startswith("{"):
        bits = []
        for part in split_concatenation(expression[1:-1]):
            bits.extend(expand(part, widths))
        return bits
    constant = re.match(r"^(\d+)'b([01]+)$", expression)
    if constant:
        return [f"const{bit}" for bit in constant.group(2)]
    name = clean(expression)
    if name in widths and not expression.rstrip().endswith("]"):
        return list(widths[name])
    return [name]


def split_concatenation(text):
    parts = []
    current = ""
    escaped = False
    for character in text:
        if character == "\\":
            escaped = True
        elif escaped and character.isspace():
            escaped = False
        if character == "," and not escaped:
            parts.append(current.strip())
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current.strip())
    return parts


def register_base(name):
    return name.split("$", 1)[0]


class Design:
    def __init__(self, path, functions):
        self.ports, cells = read_netlist(path)
        self.functions = functions
        self.driver = {}
        self.registers = {}
        self.macros = {}
        self.logic = {}
        self.leaf = {}
        for port in self.ports["input"]:
            self.leaf[port] = ("port", port)
        for master, name, pins in cells:
            info = functions.get(master)
            if info and info["sequential"]:
                self.registers[register_base(name)] = (master, name, pins)
                for pin, net in pins.items():
                    if pin in info["outputs"] and net:
                        self.leaf[net] = ("register", register_base(name), pin)
            elif info:
                self.logic[name] = (master, pins)
                for pin in info["outputs"]:
                    if pins.get(pin):
                        self.driver[pins[pin]] = (name, pin)
            else:
                self.macros[name] = (master, pins)
        # A macro pin is an output when nothing else drives its net.
        for name, (master, pins) in self.macros.items():
            for pin, net in pins.items():
                if net and net not in self.driver and net not in self.leaf and not net.startswith("const"):
                    self.leaf[net] = ("macro", name, pin)
        self.order = self.sort_logic()
        self.compiled = {}

    def endpoints(self):
        points = {}
        for base, (master, name, pins) in self.registers.items():
            points[("register", base, "D")] = pins.get("D")
        for port in self.ports["output"]:
            points[("port", port)] = port
        for name, (master, pins) in self.macros.items():
            for pin, net in pins.items():
                if net and self.leaf.get(net) != ("macro", name, pin):
                    points[("macro", name, pin)] = net
        return points

    def sort_logic(self):
        pending = {}
        readers = defaultdict(list)
        for name, (master, pins) in self.logic.items():
            count = 0
            for pin in self.functions[master]["inputs"]:
                net = pins.get(pin)
                if net in self.driver:
                    count += 1
                    readers[net].append(name)
            pending[name] = count
        ready = [name for name, count in pending.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            master, pins = self.logic[name]
            for pin in self.functions[master]["outputs"]:
                for reader in readers.get(pins.get(pin), []):
                    pending[reader] -= 1
                    if pending[reader] == 0:
                        ready.append(reader)
        if len(order) != len(self.logic):
            sys.exit("find_change: the logic has a loop")
        return order

    def simulate(self, leaf_value):
        values = {"const0": 0, "const1": MASK}
        for net, key in self.leaf.items():
            values[net] = leaf_value(key)
        for name in self.order:
            master, pins = self.logic[name]
            info = self.functions[master]
            scope = {"MASK": MASK}
            for pin in info["inputs"]:
                scope[pin] = values.get(pins.get(pin), 0)
            for pin, function in info["outputs"].items():
                if function is None or not pins.get(pin):
                    continue
                code = self.compiled.get(function)
                if code is None:
                    code = self.compiled[function] = compile_function(function)
                values[pins[pin]] = eval(code, {}, scope) & MASK
        return values

    def cone(self, net, cells):
        stack = [net]
        while stack:
            net = stack.pop()
            if net not in self.driver:
                continue
            name, _ = self.driver[net]
            if name in cells:
                continue
            cells.add(name)
            master, pins = self.logic[name]
            for pin in self.functions[master]["inputs"]:
                stack.append(pins.get(pin))
        return cells


def leaf_values(round_index):
    def value(key):
        seed = hash_key(key, round_index)
        generator = random.Random(seed)
        word = generator.getrandbits(WIDTH)
        # every fourth round leans to ones or zeros, to reach wide decodes
        if round_index % 4 == 1:
            word &= generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH)
        elif round_index % 4 == 2:
            word |= generator.getrandbits(WIDTH) | generator.getrandbits(WIDTH)
        return word
    return value


def hash_key(key, round_index):
    text = "|".join(str(part) for part in key) + f"|{round_index}"
    value = 1469598103934665603
    for character in text.encode():
        value = ((value ^ character) * 1099511628211) & MASK
    return value



# ROLES
def role_value(values, registers, wanted):
    word = MASK
    for index, base in enumerate(registers):
        bit = (wanted >> (len(registers) - 1 - index)) & 1
        key = ("register", base, "QN")
        if key not in values:
            sys.exit(f"find_change: no register {base}")
        stored = ~values[key] & MASK
        word &= stored if bit else ~stored & MASK
    return word


def leaf_table(design, value):
    return {key: value(key) for key in design.leaf.values()}


def find_nets(design, role, rounds):
    positive = None
    negative = None
    for round_index in range(rounds):
        value = leaf_values(round_index)
        values = design.simulate(value)
        wanted = role_value(leaf_table(design, value), role["registers"], role["value"])
        if wanted in (0, MASK):
            continue
        same = {net for net, word in values.items() if word == wanted}
        opposite = {net for net, word in values.items() if word == ~wanted & MASK}
        positive = same if positive is None else positive & same
        negative = opposite if negative is None else negative & opposite
    return sorted(positive or []), sorted(negative or [])


# LOADS
def loads_of(design):
    loads = defaultdict(list)
    for name, (master, pins) in design.logic.items():
        for pin in design.functions[master]["inputs"]:
            if pins.get(pin):
                loads[pins[pin]].append(("logic", name, pin))
    for base, (master, name, pins) in design.registers.items():
        for pin, net in pins.items():
            if pin not in design.functions[master]["outputs"] and net:
                loads[net].append(("register", base, pin))
    return loads


def reached(design, loads, net, memo):
    if net in memo:
        return memo[net]
    memo[net] = set()
    found = set()
    for kind, name, pin in loads.get(net, []):
        if kind == "register":
            found.add(name)
            continue
        master, pins = design.logic[name]
        for output in design.functions[master]["outputs"]:
            if pins.get(output):
                found |= reached(design, loads, pins[output], memo)
    memo[net] = found
    return found


def starts(name, prefixes):
    return any(name.startswith(prefix) for prefix in prefixes)


def plan_moves(design, change, select_nets):
    loads = loads_of(design)
    memo = {}
    moves = []
    for net, polarity in select_nets:
        for kind, name, pin in loads.get(net, []):
            if kind == "register":
                registers = {name}
            else:
                master, pins = design.logic[name]
                outputs = [pins[p] for p in design.functions[master]["outputs"] if pins.get(p)]
                if any(output in dict(select_nets) for output in outputs):
                    continue
                registers = set()
                for output in outputs:
                    registers |= reached(design, loads, output, memo)
            targets = {r for r in registers if starts(r, change["targets"])}
            kept = {r for r in registers if starts(r, change["unchanged"])}
            if targets and kept:
                sys.exit(f"find_change: {name}/{pin} on {net} reaches both {sorted(targets)[:2]} and {sorted(kept)[:2]}")
            if targets:
                moves.append((kind, name, pin, polarity, net))
    return moves


# CHECK
# The old netlist with the change made on it must equal the patched
# netlist at every point.
def apply_change(design, moves, mapping):
    gate, first, second = mapping
    if gate == "nor":
        design.logic["eco_select_gate"] = ("NOR2x1_ASAP7_75t_L", {"A": first, "B": second, "Y": "eco_select"})
        design.logic["eco_select_inverter"] = ("INVx1_ASAP7_75t_L", {"A": "eco_select", "Y": "eco_select_n"})
    else:
        design.logic["eco_select_gate"] = ("NAND2x1_ASAP7_75t_L", {"A": first, "B": second, "Y": "eco_select_n"})
        design.logic["eco_select_inverter"] = ("INVx1_ASAP7_75t_L", {"A": "eco_select_n", "Y": "eco_select"})
    design.driver["eco_select"] = ("eco", "Y")
    design.driver["eco_select_n"] = ("eco", "Y")
    for kind, name, pin, polarity, net in moves:
        pins = design.registers[name][2] if kind == "register" else design.logic[name][1]
        pins[pin] = "eco_select" if polarity == "pos" else "eco_select_n"
    design.order = design.sort_logic()


def mismatches(old, new, rounds, skip_ports):
    old_points = old.endpoints()
    new_points = new.endpoints()
    differ = set()
    for round_index in range(rounds):
        value = leaf_values(round_index)
        old_values = old.simulate(value)
        new_values = new.simulate(value)
        for key, net in new_points.items():
            if key not in old_points or (key[0] == "port" and starts(key[1], skip_ports)):
                continue
            if old_values.get(old_points[key], 0) != new_values.get(net, 0):
                differ.add(key)
    return sorted(differ)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("libs", nargs="+")
    options = parser.parse_args()

    with open(options.change) as handle:
        change = json.load(handle)
    functions = read_functions(options.libs)
    old = Design(options.old, functions)
    new = Design(options.new, functions)
    skip_ports = ["scan_"]

    # CHANGED POINTS
    changed = mismatches(old, new, ROUNDS, skip_ports)
    strays = [key for key in changed if not (key[0] == "register" and starts(key[1], change["targets"]))]
    if not changed or strays:
        sys.exit(f"find_change: {len(changed)} points differ, {len(strays)} outside the targets: {strays[:4]}")

    # SIGNALS
    select_positive, select_negative = find_nets(old, change["select"], ROUNDS)
    block_positive, block_negative = find_nets(old, change["block"], ROUNDS)
    if not (select_positive or select_negative) or not (block_positive or block_negative):
        sys.exit("find_change: the select or block signal is not in the netlist")
    select_nets = [(net, "pos") for net in select_positive] + [(net, "neg") for net in select_negative]
    moves = plan_moves(old, change, select_nets)
    if not moves:
        sys.exit("find_change: no load of the select signal reaches a target")

    # MAPPINGS
    # NOR2 of the inverted select and the block signal, or NAND2 of the
    # select and the inverted block signal, each with an inverter for the
    # other polarity.
    mappings = []
    if select_negative and block_positive:
        mappings.append(("nor", select_negative[0], block_positive[0]))
    if select_positive and block_negative:
        mappings.append(("nand", select_positive[0], block_negative[0]))
    results = []
    for mapping in mappings:
        trial = Design(options.old, functions)
        apply_change(trial, moves, mapping)
        left = mismatches(trial, new, ROUNDS, skip_ports)
        results.append((mapping, left))
        if left:
            sys.exit(f"find_change: the {mapping[0]} mapping leaves {len(left)} points different: {left[:4]}")

    # PATCH
    names = {base: entry[1] for base, entry in old.registers.items()}
    with open(options.patch, "w") as handle:
        handle.write(f"# written by flow/eco/find_change.py from {options.old} and {options.new}\n")
        for role, positive, negative in (("select", select_positive, select_negative),
                                         ("block", block_positive, block_negative)):
            entries = [f"{{{{{net}}} pos}}" for net in positive] + [f"{{{{{net}}} neg}}" for net in negative]
            handle.write(f"set eco_{role} {{\n  " + "\n  ".join(entries) + "\n}\n")
        handle.write("set eco_moves {\n")
        for kind, name, pin, polarity, net in moves:
            inst = names[name] if kind == "register" else name
            handle.write(f"  {{{{{inst}}} {pin} {polarity} {{{net}}}}}\n")
        handle.write("}\n")

    # SUMMARY
    with open(options.summary, "w") as handle:
        handle.write(f"old netlist       {options.old}\n")
        handle.write(f"new netlist       {options.new}\n")
        handle.write(f"points changed    {len(changed)}\n")
        for key in changed:
            handle.write(f"  {' '.join(key[1:])}\n")
        handle.write(f"select nets       {' '.join(select_positive)} / inverted {' '.join(select_negative)}\n")
        handle.write(f"block nets        {' '.join(block_positive)} / inverted {' '.join(block_negative)}\n")
        handle.write(f"pins moved        {len(moves)}\n")
        for kind, name, pin, polarity, net in moves:
            handle.write(f"  {name}/{pin} from {net} to the new select{'' if polarity == 'pos' else ', inverted'}\n")
        for mapping, left in results:
            handle.write(f"mapping {mapping[0]:<8} {mapping[1]}, {mapping[2]}: {len(left)} points differ after the change\n")
        handle.write(f"random rounds     {ROUNDS} x {WIDTH} patterns\n")


if __name__ == "__main__":
    main()
