#!/usr/bin/env python3
"""Finds the registers and ports whose logic differs between two synthesized
netlists of one design, and writes the new netlist's fan-in cones of them as a
patch for the layout database."""
import argparse
import gzip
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
            sys.exit(f"patch_cones: cannot read the statement: {statement[:120]}")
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
            sys.exit("patch_cones: the logic has a loop")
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


def reference(design, net, eco_nets, names):
    if net is None:
        return "open"
    if net in ("const0", "const1"):
        sys.exit("patch_cones: a constant reaches a changed point; synthesis should give a tie cell")
    if net in eco_nets:
        return f"net {eco_nets[net]}"
    kind = design.leaf.get(net)
    if kind is None:
        sys.exit(f"patch_cones: no driver for {net}")
    if kind[0] == "register":
        return f"register {{{names[kind[1]]}}} {kind[2]}"
    if kind[0] == "port":
        return f"port {{{kind[1]}}}"
    return f"pin {{{kind[1]}}} {{{kind[2]}}}"


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("libs", nargs="+")
    options = parser.parse_args()

    functions = read_functions(options.libs)
    old = Design(options.old, functions)
    new = Design(options.new, functions)

    old_points = old.endpoints()
    new_points = new.endpoints()
    removed = sorted(set(old.registers) - set(new.registers))
    if removed:
        sys.exit(f"patch_cones: registers removed by the change are not handled: {removed[:5]}")
    added = sorted(set(new.registers) - set(old.registers))

    # CHANGED POINTS
    # A point changes when its logic reads a new register, or when random
    # values on the shared leaves give it another value in the new netlist.
    new_leaves = {("register", base, "QN") for base in added}
    changed = set()
    reads_new = {}
    for key, net in new_points.items():
        if key not in old_points:
            changed.add(key)
            continue
        cells = new.cone(net, set())
        leaves = set()
        for name in cells:
            master, pins = new.logic[name]
            for pin in functions[master]["inputs"]:
                if pins.get(pin) in new.leaf:
                    leaves.add(new.leaf[pins[pin]])
        if new.leaf.get(net):
            leaves.add(new.leaf[net])
        if leaves & new_leaves:
            changed.add(key)
            reads_new[key] = True
    for round_index in range(ROUNDS):
        value = leaf_values(round_index)
        old_values = old.simulate(value)
        new_values = new.simulate(value)
        for key, net in new_points.items():
            if key in changed:
                continue
            if old_values.get(old_points[key], 0) != new_values.get(net, 0):
                changed.add(key)

    # CONES
    patch_cells = set()
    for key in changed:
        new.cone(new_points[key], patch_cells)
    old_cells = set()
    for key in changed:
        if key in old_points:
            old.cone(old_points[key], old_cells)
    kept = set()
    for key, net in old_points.items():
        if key not in changed:
            old.cone(net, kept)
    dead = old_cells - kept

    eco_nets = {}
    for name in sorted(patch_cells):
        master, pins = new.logic[name]
        for pin in functions[master]["outputs"]:
            if pins.get(pin):
                eco_nets[pins[pin]] = "eco_net" + re.sub(r"[^A-Za-z0-9]+", "_", pins[pin]).rstrip("_")
    for base in added:
        master, name, pins = new.registers[base]
        eco_nets[pins["QN"]] = "eco_net" + re.sub(r"[^A-Za-z0-9]+", "_", pins["QN"]).rstrip("_")

    # PATCH
    # Registers keep the names that the database gives them.
    names = {base: entry[1] for base, entry in new.registers.items()}
    names.update({base: entry[1] for base, entry in old.registers.items()})
    with open(options.patch, "w") as handle:
        handle.write(f"# written by flow/eco/patch_cones.py from {options.new} against {options.old}\n")
        handle.write("set eco_registers {\n")
        for base in added:
            master, name, pins = new.registers[base]
            handle.write(f"  {{{tcl_word(name)} {master} {tcl_word(eco_nets[pins['QN']])}}}\n")
        handle.write("}\n")
        handle.write("set eco_cells {\n")
        for name in sorted(patch_cells):
            master, pins = new.logic[name]
            connections = []
            for pin in functions[master]["inputs"]:
                connections.append(f"{pin} {{{reference(new, pins.get(pin), eco_nets, names)}}}")
            for pin in functions[master]["outputs"]:
                if pins.get(pin):
                    connections.append(f"{pin} {{net {eco_nets[pins[pin]]}}}")
            cell = "eco" + re.sub(r"[^A-Za-z0-9]+", "_", name).rstrip("_")
            handle.write(f"  {{{cell} {master} {{{' '.join(connections)}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_points {\n")
        for key in sorted(changed):
            net = new_points[key]
            if key[0] == "register":
                target = names[key[1]]
                handle.write(f"  {{register {tcl_word(target)} D {{{reference(new, net, eco_nets, names)}}}}}\n")
            elif key[0] == "port":
                handle.write(f"  {{port {tcl_word(key[1])} {{}} {{{reference(new, net, eco_nets, names)}}}}}\n")
            else:
                handle.write(f"  {{pin {tcl_word(key[1])} {tcl_word(key[2])} {{{reference(new, net, eco_nets, names)}}}}}\n")
        handle.write("}\n")

    # SUMMARY
    with open(options.summary, "w") as handle:
        handle.write(f"old netlist        {options.old}\n")
        handle.write(f"new netlist        {options.new}\n")
        handle.write(f"registers added    {len(added)}\n")
        handle.write(f"points changed     {len(changed)} ({len([k for k in changed if k in old_points])} existing)\n")
        handle.write(f"cone cells, new    {len(patch_cells)}\n")
        handle.write(f"cone cells, old    {len(old_cells)} ({len(dead)} read by no unchanged point)\n")
        handle.write(f"random rounds      {ROUNDS} x {WIDTH} patterns\n")
        counts = defaultdict(int)
        for name in patch_cells:
            counts[new.logic[name][0]] += 1
        for master in sorted(counts):
            handle.write(f"  new {master:28s} {counts[master]}\n")
        for key in sorted(changed):
            handle.write("changed " + " ".join(str(part) for part in key) + "\n")
    print(open(options.summary).read().split("  new")[0].rstrip())


if __name__ == "__main__":
    main()
