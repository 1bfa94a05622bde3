import re
import sys

ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")

if len(sys.argv) != 3:
    sys.exit("usage: eco_points.py START.def FINAL.def")


# READ ONE DEF
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if units is None or nets_section is None:
        sys.exit(f"eco_points: {path} has no {'UNITS' if units is None else 'NETS'} section")
    scale = int(units.group(1))

    places = {}
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for found in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             components.group(1) if components else ""):
        name, master, x, y = found.groups()
        places[name] = (master, int(x) / scale, int(y) / scale)

    pins = {}
    wires = {}
    for statement in nets_section.group(1).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        net = tokens[1]
        groups = " ".join(tokens[2:]).split("+")
        for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", groups[0]):
            pins.setdefault(cell, set()).add((pin, net))
        wires[net] = [words for words in map(str.split, groups[1:]) if words and words[0] in ROUTING]
    return scale, places, pins, wires


# Points of a routing statement, with * taken from the point before it. The
# box after RECT is an offset from its point, not a point of its own.
def points(groups, scale):
    found = set()
    for tokens in groups:
        at = 0
        previous = (0, 0)
        while at < len(tokens):
            if tokens[at] == "RECT":
                at += 6
            elif tokens[at] == "(":
                end = tokens.index(")", at)
                x, y = tokens[at + 1:at + 3]
                previous = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                found.add(previous)
                at = end
            at += 1
    return {(x / scale, y / scale) for x, y in found}


start_scale, _, start_pins, start_wires = read_def(sys.argv[1])
final_scale, final_places, final_pins, final_wires = read_def(sys.argv[2])

# USED SPARES
used = sorted(cell for cell in set(start_pins) | set(final_pins)
              if cell.startswith("spare_") and start_pins.get(cell) != final_pins.get(cell))

# REROUTED NETS
rerouted = sorted(net for net in set(start_wires) | set(final_wires)
                  if start_wires.get(net) != final_wires.get(net))

if not used and not rerouted:
    sys.exit(f"eco_points: no change between {sys.argv[1]} and {sys.argv[2]}")

for cell in used:
    if cell not in final_places:
        sys.exit(f"eco_points: spare {cell} is not placed in {sys.argv[2]}")
    master, x, y = final_places[cell]
    print(f"{cell} {master} {x:.3f} {y:.3f}")
for net in rerouted:
    before = points(start_wires.get(net, []), start_scale)
    after = points(final_wires.get(net, []), final_scale)
    for x, y in sorted(before | after):
        print(f"{net} wire {x:.3f} {y:.3f}")
print(f"eco_points: {len(used)} spares used ({' '.join(used)}), {len(rerouted)} nets rerouted "
      f"({' '.join(rerouted)})", file=sys.stderr)
