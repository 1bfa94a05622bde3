#!/usr/bin/env python3
"""Carries the typical clock-pin slew bar to the slow corner through the tree buffers' Liberty."""
import gzip
import re
import sys

BAR_PS = 60.0
INPUT_SLEW_PS = 40.0


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\s*\((\w+)\)\s*\{(.*?)\}", text, re.S):
        found[match[1]] = [[float(x) for x in index.split(",")]
                           for index in re.findall(r'index_\d\s*\("([^"]+)"', match[2])]
    return found


def transitions(text, cell):
    start = text.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"error: {cell} is not in the library")
    end = text.find("cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    known = templates(text)
    tables = {}
    for edge in ("rise_transition", "fall_transition"):
        match = re.search(edge + r"\s*\((\w+)\)\s*\{(.*?)\}", body, re.S)
        if not match:
            sys.exit(f"error: {cell} has no {edge} table")
        own = [[float(x) for x in index.split(",")] for index in re.findall(r'index_\d\s*\("([^"]+)"', match[2])]
        slews, loads = own or known[match[1]]
        rows = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]+)"', match[2].split("values")[1])]
        if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
            sys.exit(f"error: {cell} {edge}: table size does not match its indices")
        tables[edge] = (slews, loads, rows)
    return tables


def at(table, slew, load):
    slews, loads, rows = table

    def between(axis, value):
        for i in range(len(axis) - 1):
            if value <= axis[i + 1] or i == len(axis) - 2:
                return i, (value - axis[i]) / (axis[i + 1] - axis[i])

    i, u = between(slews, slew)
    j, v = between(loads, load)
    low = rows[i][j] + v * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + v * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + u * (high - low)


def worst(tables, load):
    return max(at(tables[edge], INPUT_SLEW_PS, load) for edge in tables)


def load_for(tables, target):
    loads = tables["rise_transition"][1]
    low, high = loads[0], loads[-1]
    if not worst(tables, low) <= target <= worst(tables, high):
        sys.exit(f"error: {target} ps lies outside the table")
    for _ in range(60):
        middle = (low + high) / 2
        if worst(tables, middle) < target:
            low = middle
        else:
            high = middle
    return (low + high) / 2


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: clock_slew_limit.py TYPICAL_LIB SLOW_LIB CELL...")
    typical, slow = read(sys.argv[1]), read(sys.argv[2])
    rows = []
    for cell in sys.argv[3:]:
        typical_tables, slow_tables = transitions(typical, cell), transitions(slow, cell)
        load = load_for(typical_tables, BAR_PS)
        rows.append((cell, load, worst(typical_tables, load), worst(slow_tables, load)))

    ratio = min(row[3] / row[2] for row in rows)
    print(f"Output slew of each clock buffer at the load that gives {BAR_PS:.0f} ps at TT, {INPUT_SLEW_PS:.0f} ps input slew")
    print()
    print("=======================  =========  ======  ======  =====")
    print("Cell                     Load (fF)  TT ps   SS ps   Ratio")
    print("=======================  =========  ======  ======  =====")
    for cell, load, tt, ss in rows:
        print(f"{cell:<23}  {load:9.1f}  {tt:6.1f}  {ss:6.1f}  {ss / tt:5.3f}")
    print("=======================  =========  ======  ======  =====")
    print()
    print(f"Least ratio {ratio:.3f}: slow-corner clock-path limit {BAR_PS * ratio:.1f} ps, set as {int(BAR_PS * ratio)} ps")


main()
