#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

FLOPS = {"$dff": "CLK", "$dlatch": "EN"}
POLARITY = {"$dff": "CLK_POLARITY", "$dlatch": "EN_POLARITY"}


class ProofError(Exception):
    pass


# TABLE

def load_table(path):
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    defaults = table.get("defaults", {})
    entries = []
    for entry in table["proof"]:
        merged = dict(defaults)
        merged.update(entry)
        entries.append(merged)
    return entries, table


def resolve_bases(entries, bases):
    by_name = {entry["name"]: entry for entry in bases}
    resolved = []
    for entry in entries:
        if "base" in entry:
            merged = dict(by_name[entry["base"]])
            for key in ("expect", "reason", "note"):
                merged.pop(key, None)
            merged.update(entry)
            entry = merged
        resolved.append(entry)
    return resolved


# ELABORATION

def statement_line(path, text):
    source = (ROOT / path).read_text()
    count = source.count(text)
    if count != 1:
        raise ProofError(f"{path}: the statement {text!r} is found {count} times, not once")
    start = source.index(text)
    start += len(text) - len(text.lstrip())
    return source[:start].count("\n") + 1


def cell_path(name):
    """Instance path of a flattened cell, without Yosys's pass prefix."""
    return re.sub(r"^\$(flatten|memory)", "", name).replace("\\", "")


def yosys(work, name, steps):
    script = work / f"{name}.ys"
    script.write_text("\n".join(steps) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / f"{name}.log"), "-s", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise ProofError(f"{name} failed, see {work}/{name}.log")


def elaborate(entry, work):
    files = [str(ROOT / name) for name in entry["files"]]
    models = [str(HERE / name) for name in entry.get("models", [])]
    chparam = " ".join(f"-chparam {key} {value}" for key, value in entry.get("parameters", {}).items())
    yosys(work, "elaborate", [
        f"read_verilog -sv {' '.join(models + files)}",
        f"hierarchy -check -top {entry['module']} {chparam}",
        "proc", "flatten", "opt_clean", "memory_collect", "opt_clean",
        f"write_json {work}/gold.json"])
    design = json.loads((work / "gold.json").read_text())
    module = design["modules"][entry["module"]]

    # Memories that a mutation reaches become registers, so that both copies
    # can start from the same contents.
    prefixes = entry.get("map_memories", [])
    marked = 0
    for name, cell in module["cells"].items():
        if cell["type"] == "$mem_v2" and any(cell_path(name).startswith(p) for p in prefixes):
            cell["attributes"]["proof_map"] = "1"
            marked += 1
    if prefixes and marked != len(prefixes):
        raise ProofError(f"{marked} memories found under {prefixes}")
    if marked:
        (work / "gold.json").write_text(json.dumps(design))
        yosys(work, "memories", [f"read_json {work}/gold.json", "memory_map a:proof_map", "opt_clean",
                                 f"write_json {work}/gold.json"])
        design = json.loads((work / "gold.json").read_text())
        module = design["modules"][entry["module"]]
    module["cells"] = {name: cell for name, cell in module["cells"].items() if cell["type"] != "$scopeinfo"}
    return module


# NETLIST GRAPH

class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"][port]
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.driver[bit] = name
                    else:
                        self.loads.setdefault(bit, []).append((name, port, index))
        self.next_bit = 1 + max([b for c in self.cells.values() for bits in c["connections"].values()
                                 for b in bits if isinstance(b, int)]
                                + [b for p in module["ports"].values() for b in p["bits"] if isinstance(b, int)])

    def new_bits(self, count):
        bits = list(range(self.next_bit, self.next_bit + count))
        self.next_bit += count
        return bits

    def wire(self, name):
        nets = self.module["netnames"]
        if name not in nets:
            raise ProofError(f"no wire named {name} in {self.module_name()}")
        return nets[name]["bits"]

    def module_name(self):
        return self.module.get("attributes", {}).get("top", "module")

    def fanin_cells(self, bits):
        """Cells that drive the bits through logic alone, stopping at flip-flops."""
        seen = set()
        work = [b for b in bits if isinstance(b, int)]
        while work:
            bit = work.pop()
            name = self.driver.get(bit)
            if name is None or name in seen:
                continue
            seen.add(name)
            cell = self.cells[name]
            if cell["type"] in FLOPS:
                continue
            for port, pins in cell["connections"].items():
                if cell["port_directions"][port] == "input":
                    work += [b for b in pins if isinstance(b, int)]
        return seen


def src_lines(cell):
    lines = set()
    for part in cell["attributes"].get("src", "").split("|"):
        match = re.search(r":(\d+)\.\d+-\d+\.\d+$", part)
        if match:
            lines.add(int(match.group(1)))
    return lines


# MUTATION

def find_edits(netlist, spec):
    """Turns a mutation of the table into edits (cell, port, bit index, mode) of the gate copy."""
    mode = spec["mode"]
    cells = netlist.cells
    line = statement_line(spec["file"], spec["statement"])
    file_name = Path(spec["file"]).name

    if "wire" in spec:
        bits = netlist.wire(spec["wire"])
        if "bit" in spec:
            bits = [bits[spec["bit"]]]
        within = spec.get("within", "")
        edits = []
        for bit in bits:
            for name, port, index in netlist.loads.get(bit, []):
                if cell_path(name).startswith(within):
                    edits.append((name, port, index, mode))
        if not edits:
            raise ProofError(f"{spec['wire']} has no load within '{within}'")
        return edits

    candidates = []
    for name, cell in cells.items():
        if cell["type"] != spec["cell"]:
            continue
        if file_name not in cell["attributes"].get("src", ""):
            continue
        if line not in src_lines(cell):
            continue
        if "scope" in spec and not cell_path(name).startswith(spec["scope"]):
            continue
        if "reads" in spec:
            port, wire = spec["reads"]
            if cell["connections"].get(port) != netlist.wire(wire):
                continue
        candidates.append(name)
    if "logic_of" in spec:
        target = netlist.wire(spec["logic_of"])
        flops = {netlist.driver.get(b) for b in target if isinstance(b, int)}
        cone = set()
        for flop in flops:
            cell = cells.get(flop)
            if cell is None:
                continue
            if cell["type"] in FLOPS:
                cone |= netlist.fanin_cells(cell["connections"]["D"])
            else:
                cone |= netlist.fanin_cells(target)
        candidates = [name for name in candidates if name in cone]
    if len(candidates) != 1:
        raise ProofError(f"{spec['file']}:{line} gives {len(candidates)} cells of type {spec['cell']} "
                         f"for the mutation, not one: {candidates}")
    name = candidates[0]
    cell = cells[name]
    port = spec["port"]
    if cell["port_directions"][port] == "output":
        edits = []
        pins = cell["connections"][port]
        indices = [spec["bit"]] if "bit" in spec else range(len(pins))
        for index in indices:
            for load, load_port, load_index in netlist.loads.get(pins[index], []):
                edits.append((load, load_port, load_index, mode))
        return edits
    pins = cell["connections"][port]
    indices = [spec["bit"]] if "bit" in spec else range(len(pins))
    return [(name, port, index, mode) for index in indices]


# BIT SLICES

BITWISE = {"$not": ("A",), "$pos": ("A",), "$and": ("A", "B"), "$or": ("A", "B"), "$xor": ("A", "B"),
           "$xnor": ("A", "B"), "$mux": ("A", "B"), "$dff": ("D",), "$dlatch": ("D",)}
OUTPUT = {"$dff": "Q", "$dlatch": "Q"}


def split_bitwise(module, edits):
    """Splits bitwise cells into one cell a bit, so that the cone of a
    mutation takes only the bits that it reaches."""
    cells = {}
    renamed = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind not in BITWISE:
            cells[name] = cell
            continue
        output = OUTPUT.get(kind, "Y")
        width = len(cell["connections"][output])
        if width == 1 or any(len(cell["connections"][port]) != width for port in BITWISE[kind]):
            cells[name] = cell
            continue
        if kind in ("$not", "$pos", "$and", "$or", "$xor", "$xnor"):
            if cell["parameters"].get("A_SIGNED") not in (0, "0", "00000000000000000000000000000000"):
                cells[name] = cell
                continue
        for index in range(width):
            part = json.loads(json.dumps(cell))
            for port, bits in cell["connections"].items():
                if port in BITWISE[kind] or port == output:
                    part["connections"][port] = [bits[index]]
            for key in ("WIDTH", "A_WIDTH", "B_WIDTH", "Y_WIDTH"):
                if key in part["parameters"]:
                    part["parameters"][key] = 1
            cells[f"{name}#{index}"] = part
        renamed[name] = (kind, output, width)
    module["cells"] = cells
    moved = []
    for name, port, index, mode in edits:
        if name not in renamed:
            moved.append((name, port, index, mode))
            continue
        kind, output, width = renamed[name]
        if port in BITWISE[kind]:
            moved.append((f"{name}#{index}", port, 0, mode))
        else:
            moved += [(f"{name}#{part}", port, index, mode) for part in range(width)]
    return moved


# MITER

def forward_cone(netlist, seeds):
    cone = set()
    work = list(seeds)
    while work:
        name = work.pop()
        if name in cone:
            continue
        cone.add(name)
        cell = netlist.cells[name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "output":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    work += [load for load, _, _ in netlist.loads.get(bit, [])]
    return cone


def cut_wires(netlist, names, cone):
    """Replaces shared signals by free inputs, which can only widen what the proof covers."""
    module = netlist.module
    for name in names:
        bits = netlist.wire(name)
        for bit in bits:
            if netlist.driver.get(bit) in cone:
                raise ProofError(f"{name} is driven from the mutation's cone and cannot be cut")
        fresh = netlist.new_bits(len(bits))
        mapping = dict(zip(bits, fresh))
        for cell in netlist.cells.values():
            for port, pins in cell["connections"].items():
                if cell["port_directions"][port] == "input":
                    cell["connections"][port] = [mapping.get(b, b) if isinstance(b, int) else b for b in pins]
        for port in module["ports"].values():
            if port["direction"] == "output":
                port["bits"] = [mapping.get(b, b) if isinstance(b, int) else b for b in port["bits"]]
        port_name = "cut_" + re.sub(r"[^A-Za-z0-9_]", "_", name)
        module["ports"][port_name] = {"direction": "input", "bits": fresh}
        module["netnames"][port_name] = {"hide_name": 0, "bits": fresh, "attributes": {}}
    return Netlist(module)


def start_register(netlist, module, pair_cells, seen_flags, label, cell, power_up, edges=1):
    """Reads power_up until the register's clock has had the given number of
    edges (or its latch has opened that often), and the register after."""
    kind = cell["type"]
    control = FLOPS[kind]
    shown = cell["connections"]["Q"]
    raw = netlist.new_bits(len(shown))
    cell["connections"]["Q"] = raw
    key = (kind, tuple(cell["connections"][control]), str(cell["parameters"][POLARITY[kind]]), edges)
    if key not in seen_flags:
        previous = ["1"]
        for edge in range(edges):
            flag = netlist.new_bits(1)
            pair_cells[f"seen.{label}.{edge}"] = {
                "hide_name": 1, "type": kind,
                "parameters": {POLARITY[kind]: cell["parameters"][POLARITY[kind]], "WIDTH": 1},
                "attributes": {}, "port_directions": {control: "input", "D": "input", "Q": "output"},
                "connections": {control: cell["connections"][control], "D": previous, "Q": flag}}
            module["netnames"][f"seen_flag.{label}.{edge}"] = {"hide_name": 1, "bits": flag,
                                                              "attributes": {"init": "0"}}
            previous = flag
        seen_flags[key] = previous
    module["netnames"][f"raw_q.{label}"] = {"hide_name": 1, "bits": raw, "attributes": {"init": "0" * len(raw)}}
    pair_cells[f"start.{label}"] = {
        "hide_name": 1, "type": "$mux", "parameters": {"WIDTH": len(raw)}, "attributes": {},
        "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
        "connections": {"A": power_up, "B": raw, "S": seen_flags[key], "Y": shown}}


def build_pair(netlist, edits, split_inputs, settle=0):
    module = netlist.module
    cells = netlist.cells
    seeds = {name for name, _, _, _ in edits}
    split_bits = {}
    for port_name in split_inputs:
        bits = module["ports"][port_name]["bits"]
        fresh = netlist.new_bits(len(bits))
        split_bits.update(zip(bits, fresh))
        for bit in bits:
            seeds |= {load for load, _, _ in netlist.loads.get(bit, [])}
    cone = forward_cone(netlist, seeds)

    twin = dict(split_bits)
    for name in cone:
        cell = cells[name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        twin[bit] = netlist.new_bits(1)[0]

    pair_cells = {}
    for name, cell in cells.items():
        pair_cells[name] = cell
    edit_map = {}
    for name, port, index, mode in edits:
        edit_map.setdefault((name, port), []).append((index, mode))

    seen_flags = {}
    for name in sorted(cone):
        cell = json.loads(json.dumps(cells[name]))
        for port, bits in cell["connections"].items():
            cell["connections"][port] = [twin.get(b, b) if isinstance(b, int) else b for b in bits]
        for port in list(cell["connections"]):
            for index, mode in edit_map.get((name, port), []):
                bit = cell["connections"][port][index]
                if mode == "const0":
                    cell["connections"][port][index] = "0"
                elif mode == "const1":
                    cell["connections"][port][index] = "1"
                elif mode == "invert":
                    if isinstance(bit, str):
                        cell["connections"][port][index] = {"0": "1", "1": "0"}[bit]
                    else:
                        inverted = netlist.new_bits(1)[0]
                        pair_cells[f"gate.mutation.{name}.{port}.{index}"] = {
                            "hide_name": 1, "type": "$not",
                            "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                            "attributes": {}, "port_directions": {"A": "input", "Y": "output"},
                            "connections": {"A": [bit], "Y": [inverted]}}
                        cell["connections"][port][index] = inverted
                else:
                    raise ProofError(f"unknown mutation mode {mode}")
        kind = cell["type"]
        if kind in FLOPS:
            # Both copies start from one power-up value, chosen once. Each
            # copy's own register starts at 0 and is read only after its first
            # clock edge (or the first time its latch opens), which a flag on
            # the same clock records. Equal registers then stay alike from the
            # start, which signal correspondence can see.
            power_up = netlist.new_bits(len(cell["connections"]["Q"]))
            pair_cells[f"start.value.{name}"] = {
                "hide_name": 1, "type": "$anyconst", "parameters": {"WIDTH": len(power_up)},
                "attributes": {}, "port_directions": {"Y": "output"}, "connections": {"Y": power_up}}
            module["netnames"][f"power_up.{name}"] = {"hide_name": 1, "bits": power_up, "attributes": {}}
            gold_q = cells[name]["connections"]["Q"]
            start_register(netlist, module, pair_cells, seen_flags, f"gold.{name}", cells[name], power_up)
            if settle:
                # The mutant copy follows the original through the first
                # cycles, so that both start from a state the design reaches.
                start_register(netlist, module, pair_cells, seen_flags, f"gate.{name}", cell, gold_q,
                               settle + 1)
            else:
                start_register(netlist, module, pair_cells, seen_flags, f"gate.{name}", cell, power_up)
        elif kind.startswith("$mem"):
            raise ProofError(f"memory {name} is in the mutation's cone: map it (map_memories)")
        elif kind not in ("$not", "$and", "$or", "$xor", "$xnor", "$mux", "$pmux", "$eq", "$ne",
                          "$logic_not", "$logic_and", "$logic_or", "$reduce_and", "$reduce_or",
                          "$reduce_xor", "$reduce_bool", "$add", "$sub", "$mul", "$shl", "$shr",
                          "$sshl", "$sshr", "$shift", "$shiftx", "$lt", "$le", "$gt", "$ge",
                          "$neg", "$pos", "$bmux", "$demux", "$bwmux", "$reduce_xnor", "$eqx",
                          "$nex", "$div", "$mod", "$tribuf"):
            raise ProofError(f"cell {name} of type {kind} is not handled in the cone")
        pair_cells[f"gate.{name}"] = cell

    netnames = {}
    for name, net in module["netnames"].items():
        netnames[name] = net
        if not name.startswith("gate.") and any(isinstance(b, int) and b in twin for b in net["bits"]):
            netnames[f"gate.{name}"] = {"hide_name": net.get("hide_name", 0),
                                        "bits": [twin.get(b, b) if isinstance(b, int) else b
                                                 for b in net["bits"]],
                                        "attributes": {}}

    ports = {}
    outputs = []
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            ports[name] = port
            if name in split_inputs:
                ports[f"gate_{name}"] = {"direction": "input",
                                         "bits": [split_bits[b] for b in port["bits"]]}
                netnames[f"gate_{name}"] = {"hide_name": 0, "bits": ports[f"gate_{name}"]["bits"],
                                            "attributes": {}}
        else:
            gate_bits = [twin.get(b, b) if isinstance(b, int) else b for b in port["bits"]]
            ports[f"gold_{name}"] = {"direction": "output", "bits": port["bits"]}
            ports[f"gate_{name}"] = {"direction": "output", "bits": gate_bits}
            outputs.append((name, len(port["bits"]), gate_bits != port["bits"]))
    pair = {"attributes": {}, "ports": ports, "cells": pair_cells, "netnames": netnames}
    inputs = [(name, len(port["bits"])) for name, port in module["ports"].items()
              if port["direction"] == "input"]
    return {"creator": "proofs.py", "modules": {"pair": pair}}, inputs, outputs, cone


# ENVIRONMENT

def vector(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def write_env(entry, inputs, outputs, path):
    clocks = entry.get("clocks", {"clk": "core"})
    domains = sorted(set(clocks.values()))
    multiclock = entry.get("multiclock", False)
    resets = entry.get("resets", [])
    fixed = entry.get("fixed", {})
    drive = entry.get("drive", {})
    when = entry.get("when", {})
    mask = entry.get("mask", {})
    ignore = set(entry.get("ignore", {}))
    split_inputs = entry.get("split_inputs", {})
    ratio = entry.get("clock_ratio", 2)
    domain_clock = {domain: f"{domain}_clock" for domain in domains}
    main = domain_clock["core" if "core" in domains else domains[0]]

    if multiclock:
        lines = ["module proof_top;", ""]
    else:
        ports = ", ".join(f"input {domain_clock[domain]}" for domain in domains)
        lines = [f"module proof_top ({ports});", ""]

    lines.append("  // CLOCKS")
    if not multiclock:
        pass
    elif len(domains) == 1:
        clock = domain_clock[domains[0]]
        lines += [f"  reg {clock} = 1'b0;", "", f"  always @($global_clock) {clock} <= !{clock};"]
    elif entry.get("clock_model") == "periodic":
        # Every clock has the core clock's period of eight steps and a phase of
        # its own, chosen once.
        lines += ["  reg [2:0] step = 3'd0;", "", "  always @($global_clock) step <= step + 3'd1;", ""]
        for domain in domains:
            clock = domain_clock[domain]
            if domain == "core":
                lines.append(f"  wire {clock} = step[2];")
            else:
                lines += [f"  (* anyconst *) reg [2:0] {domain}_phase;",
                          f"  wire [2:0] {domain}_step = step + {domain}_phase;",
                          f"  wire {clock} = {domain}_step[2];"]
    else:
        for domain in domains:
            clock = domain_clock[domain]
            lines += [f"  (* anyseq *) wire {clock};", f"  reg {clock}_last = 1'b0;",
                      f"  wire {clock}_rise = {clock} & !{clock}_last;"]
        lines.append("")
        lines.append("  // rising edges of one clock between two of another, at most")
        for domain in domains:
            for other in domains:
                if other == domain:
                    continue
                limit = ratio[other] if isinstance(ratio, dict) else ratio
                counter = f"{other}_since_{domain}"
                lines += [f"  reg [3:0] {counter} = 4'd0;",
                          "  always @($global_clock) begin",
                          f"    if ({domain_clock[domain]}_rise) {counter} <= 4'd0;",
                          f"    else if ({domain_clock[other]}_rise) {counter} <= {counter} + 4'd1;",
                          "  end",
                          f"  always @* assume ({counter} <= 4'd{limit});"]
        lines += ["  always @($global_clock) begin"]
        lines += [f"    {domain_clock[d]}_last <= {domain_clock[d]};" for d in domains]
        lines += ["  end"]
    lines.append("")

    lines += ["  (* keep *) reg [15:0] cycle = 16'd0;", "",
              f"  always @(posedge {main}) if (cycle != 16'hFFFF) cycle <= cycle + 16'd1;", ""]

    lines.append("  // RESETS")
    reset_ports = {}
    released = []
    asserted = []
    for reset in resets:
        port = reset["port"]
        name = re.sub(r"\W", "_", port)
        clock = domain_clock[reset.get("domain", "core")]
        cycles = reset["cycles"]
        lines += [f"  (* anyseq *) wire {name}_free;",
                  f"  reg [6:0] {name}_held = 7'd0;",
                  f"  reg {name}_done = 1'b0;",
                  f"  wire {name}_on = {name}_free | ({name}_held < 7'd{cycles} && ({name}_held != 7'd0 || !{name}_done));",
                  "",
                  f"  always @(posedge {clock}) begin",
                  f"    if (!{name}_on) {name}_held <= 7'd0;",
                  f"    else if ({name}_held != 7'd127) {name}_held <= {name}_held + 7'd1;",
                  f"    if (!{name}_on) {name}_done <= 1'b1;",
                  "  end", ""]
        level = f"{name}_on" if reset.get("active", "high") == "high" else f"!{name}_on"
        reset_ports[port] = level
        released.append(f"({name}_done || !{name}_on)")
        asserted.append(f"{name}_on")

    lines.append("  // INPUTS")
    connections = []
    for name, width in inputs:
        if name in clocks:
            connections.append((name, domain_clock[clocks[name]]))
        elif name in reset_ports:
            lines.append(f"  wire {name} = {reset_ports[name]};")
            connections.append((name, name))
        elif name in fixed:
            lines.append(f"  wire {vector(width)}{name} = {width}'d{fixed[name]};")
            connections.append((name, name))
        elif name in drive:
            lines.append(f"  (* anyseq *) wire {vector(width)}{name}_free;")
            lines.append(f"  wire {vector(width)}{name} = {drive[name]};")
            connections.append((name, name))
        else:
            lines.append(f"  (* anyseq *) wire {vector(width)}{name};")
            connections.append((name, name))
        if name in split_inputs:
            lines.append(f"  (* anyseq *) wire {vector(width)}gate_{name}_free;")
            lines.append(f"  wire {vector(width)}gate_{name} = ({split_inputs[name]}) ? {name} : gate_{name}_free;")
            connections.append((f"gate_{name}", f"gate_{name}"))
    for name, width, _ in outputs:
        lines.append(f"  wire {vector(width)}gold_{name};")
        lines.append(f"  wire {vector(width)}gate_{name};")
        connections += [(f"gold_{name}", f"gold_{name}"), (f"gate_{name}", f"gate_{name}")]
    lines.append("")
    lines.append("  pair u_pair (")
    lines.append(",\n".join(f"    .{port} ({net})" for port, net in connections))
    lines.append("  );")
    lines.append("")

    armed = " && ".join(released) if released else "1'b1"
    if not entry.get("compare_in_reset", True) and asserted:
        armed += " && !(" + " || ".join(asserted) + ")"
    any_reset = " || ".join(asserted) if asserted else "1'b0"
    lines += ["  // COMPARE", f"  wire armed = {armed};", "", "  (* keep *) reg [15:0] after = 16'd0;",
              "  reg [15:0] since = 16'd0;                        // cycles since the latest release", "",
              f"  always @(posedge {main}) if (armed && after != 16'hFFFF) after <= after + 16'd1;",
              "",
              f"  always @(posedge {main}) begin",
              f"    if ({any_reset}) since <= 16'd0;",
              "    else if (since != 16'hFFFF) since <= since + 16'd1;",
              "  end",
              "", "  always @* begin", "    if (armed) begin"]
    for name, width, differs in outputs:
        if name in ignore:
            continue
        condition = when.get(name)
        check = f"assert (gold_{name} == gate_{name});"
        if name in mask:
            check = f"assert ((gold_{name} & ({mask[name]})) == (gate_{name} & ({mask[name]})));"
        label = f"out_{name}"
        if condition:
            lines.append(f"      if ({condition}) {label}: {check}")
        else:
            lines.append(f"      {label}: {check}")
    lines += ["    end", "  end", "", "endmodule"]
    path.write_text("\n".join(lines) + "\n")


def write_sby(entry, path, mode="prove"):
    if mode == "prove":
        engines = entry.get("engines", ["abc scorr; pdr", "smtbmc z3"])
        options = ["mode prove", f"depth {entry.get('depth', 40)}", f"timeout {entry.get('timeout', 300)}"]
    else:
        engines = ["abc bmc3"]
        options = ["mode bmc", f"depth {entry.get('bmc_depth', 400)}", f"timeout {entry.get('bmc_timeout', 300)}"]
    options.append(f"multiclock {'on' if entry.get('multiclock') else 'off'}")
    text = ["[options]"] + options + ["", "[engines]"] + engines + [
        "", "[script]", "read_json pair.json", "read_verilog -sv -formal env.sv",
        "prep -top proof_top", "flatten", "techmap t:$shiftx t:$bmux t:$demux", "setundef -anyseq",
        "opt_clean", "", "[files]", "pair.json", "env.sv", ""]
    path.write_text("\n".join(text))


def steps_per_cycle(entry):
    """Solver steps in one core cycle: one without multiclock, two for a
    clock that toggles every step (or at least two for free clocks), and
    eight for the periodic clocks."""
    if not entry.get("multiclock"):
        return 1
    return 8 if entry.get("clock_model") == "periodic" else 2


# RUNS

def build(entry, work):
    work.mkdir(parents=True, exist_ok=True)
    module = elaborate(entry, work)
    netlist = Netlist(module)
    edits = []
    for spec in entry.get("mutation", []):
        edits += find_edits(netlist, spec)
    if not edits and not entry.get("split_inputs"):
        raise ProofError("the entry changes nothing")
    if entry.get("cut"):
        seeds = {name for name, _, _, _ in edits}
        cone = forward_cone(netlist, seeds)
        netlist = cut_wires(netlist, entry["cut"], cone)
        edits = []
        for spec in entry.get("mutation", []):
            edits += find_edits(netlist, spec)
    edits = split_bitwise(netlist.module, edits)
    netlist = Netlist(netlist.module)
    design, inputs, outputs, cone = build_pair(netlist, edits, entry.get("split_inputs", {}),
                                               entry.get("settle", 0))
    (work / "pair.json").write_text(json.dumps(design))
    (work / "edits.txt").write_text("".join(f"{c} {p}[{i}] {m}\n" for c, p, i, m in edits))
    write_env(entry, inputs, outputs, work / "env.sv")
    write_sby(entry, work / "proof.sby")
    flops = sum(len(netlist.cells[n]["connections"]["Q"]) for n in cone if netlist.cells[n]["type"] in FLOPS)
    return {"cone_cells": len(cone), "cone_flops": flops,
            "outputs_changed": [name for name, _, differs in outputs if differs]}


def last_values(vcd_path, names):
    """Values of the named top signals at the end of a VCD trace."""
    ids = {}
    scope = []
    values = {}
    with open(vcd_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and len(scope) == 1 and words[4] in names:
                ids[words[3]] = words[4]
            elif words[0][0] == "b" and len(words) == 2 and words[1] in ids:
                values[ids[words[1]]] = int(words[0][1:].replace("x", "0"), 2)
            elif words[0][0] in "01" and words[0][1:] in ids:
                values[ids[words[0][1:]]] = int(words[0][0])
    return values


def run_sby(entry, work, config="proof", timeout=None):
    timeout = timeout or entry.get("timeout", 300)
    start = time.time()
    status_dir = work / config
    if status_dir.exists():
        shutil.rmtree(status_dir)
    # SBY starts a solver process for each engine, and a run that times out
    # must take all of them down with it.
    run = subprocess.Popen(["sby", "-f", f"{config}.sby"], cwd=work, stdout=subprocess.DEVNULL,
                           stderr=subprocess.DEVNULL, start_new_session=True)
    try:
        run.wait(timeout=timeout + 120)
    except subprocess.TimeoutExpired:
        os.killpg(run.pid, signal.SIGTERM)
        try:
            run.wait(timeout=30)
        except subprocess.TimeoutExpired:
            os.killpg(run.pid, signal.SIGKILL)
            run.wait()
    seconds = time.time() - start
    logfile = status_dir / "logfile.txt"
    log = logfile.read_text() if logfile.exists() else ""
    status = (status_dir / "status").read_text().split()[0] if (status_dir / "status").exists() else ""
    depth = 0
    for match in re.finditer(r"(?:Checking assertions in step|Checking assumptions in step) (\d+)", log):
        depth = max(depth, int(match.group(1)))
    for match in re.finditer(r"basecase: .*step (\d+)", log):
        depth = max(depth, int(match.group(1)))
    for match in re.finditer(r"engine_\d+: +(\d+) [+:] ", log):
        depth = max(depth, int(match.group(1)))
    result = {"seconds": round(seconds, 1), "depth": depth}
    winner = re.search(r"summary: engine_\d+ \(([^)]*)\) returned (PASS|FAIL)", log)
    if winner:
        result["engine"] = winner.group(1)
    if status == "PASS":
        result["outcome"] = "PROVED"
    elif status == "FAIL":
        result["outcome"] = "COUNTEREXAMPLE"
        failed = sorted(set(re.findall(r"Assert failed in \S+: .*?\(?(out_\w+)\)?$", log, re.M)))
        if not failed:
            failed = sorted(set(re.findall(r"\b(out_\w+)\b", "\n".join(
                l for l in log.splitlines() if "failed" in l.lower()))))
        result["failed"] = [name[4:] for name in failed]
        traces = sorted(status_dir.glob("engine_*/trace*.vcd"))
        if traces:
            values = last_values(traces[0], {"cycle", "after"})
            result["cycle"] = values.get("cycle")
            result["after"] = values.get("after")
            result["trace"] = str(traces[0])
    elif seconds >= timeout - 1 or status in ("UNKNOWN", "TIMEOUT", ""):
        result["outcome"] = "UNDECIDED"
    else:
        result["outcome"] = "FAIL"
    if status == "ERROR" or "ERROR" in log[-2000:]:
        result["outcome"] = "FAIL"
        result["error"] = log[-500:]
    return result


def prove(entry, work, bounded_only=False):
    if bounded_only:
        result = {"outcome": "UNDECIDED", "seconds": 0, "depth": 0}
    else:
        result = run_sby(entry, work)
    if result["outcome"] == "UNDECIDED":
        # A bounded check from ABC reaches deeper than the base case of the
        # induction, and gives the depth that is reported.
        write_sby(entry, work / "bounded.sby", mode="bmc")
        bounded = run_sby(entry, work, "bounded", entry.get("bmc_timeout", 300))
        result["seconds"] = round(result["seconds"] + bounded["seconds"], 1)
        if bounded["outcome"] == "COUNTEREXAMPLE":
            result.update({key: bounded[key] for key in ("outcome", "failed", "cycle", "after", "trace")
                           if key in bounded})
        elif bounded["outcome"] == "PROVED":
            result["depth"] = entry.get("bmc_depth", 400)
        else:
            result["depth"] = max(result["depth"], bounded["depth"])
    result["cycles"] = result["depth"] // steps_per_cycle(entry)
    return result


def describe(entry, result):
    outcome = result["outcome"]
    text = f"{entry['name']:<28} {outcome}"
    if outcome == "UNDECIDED":
        text += f" depth {result['cycles']} cycles"
    if outcome == "COUNTEREXAMPLE":
        text += f" {','.join(result.get('failed', [])) or '?'}"
        if result.get("after") is not None:
            text += f" at cycle {result['after']} after release"
    text += f" ({result['seconds']} s)"
    return text


def expected(entry, result):
    want = entry.get("expect", "proved").upper()
    if want == "UNDECIDED":
        return result["outcome"] == "UNDECIDED"
    return result["outcome"] == want


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", action="append", required=True)
    parser.add_argument("--base", help="table whose entries the cases refer to")
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--build-only", action="store_true")
    parser.add_argument("--bounded", action="store_true", help="only the bounded check, for its depth")
    args = parser.parse_args()

    bases = load_table(args.base)[0] if args.base else []
    entries = []
    for table in args.table:
        entries += resolve_bases(load_table(table)[0], bases + entries)
    if args.only:
        entries = [entry for entry in entries if entry["name"] in args.only]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    begin = time.time()
    summary = []
    met = 0
    for entry in entries:
        work = out / entry["name"]
        try:
            facts = build(entry, work)
        except ProofError as error:
            result = {"outcome": "FAIL", "seconds": 0, "depth": 0, "error": str(error)}
            facts = {}
        else:
            if args.build_only:
                result = {"outcome": f"BUILT cone {facts['cone_cells']} cells {facts['cone_flops']} flops",
                          "seconds": 0, "depth": 0}
            else:
                result = prove(entry, work, args.bounded)
        result.update(facts)
        ok = args.build_only or expected(entry, result)
        met += ok
        line = describe(entry, result)
        if not ok:
            line += f"  expected {entry.get('expect', 'proved')}"
        if result.get("error"):
            line += f"\n    {result['error'].strip().splitlines()[-1]}"
        print(line, flush=True)
        summary.append({"name": entry["name"], "expect": entry.get("expect", "proved"), "met": ok, **result})
    (out / "summary.json").write_text(json.dumps(summary, indent=1))
    print(f"{met} of {len(entries)} results as expected, {time.time() - begin:.0f} s")
    return 0 if met == len(entries) else 1


if __name__ == "__main__":
    sys.exit(main())
