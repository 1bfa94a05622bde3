import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["tsb_lane", "tsb"])
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
arguments = parser.parse_args()
level = arguments.level

# PINS AND SUPPLIES OF EACH LEVEL
# North and south pins are on vertical layers, west and east pins on
# horizontal ones.
VERTICAL = {"M1", "M3", "M5", "M7", "M9"}
HORIZONTAL = {"M2", "M4", "M6", "M8"}
LANE_PITCH = 73.44
LANE_FIRST = 3.024
LANE_WIDTH = 65.232


def lane_side(name):
    return "south" if re.fullmatch(r"rx_(clk|rst_n|frame|data\[\d+\])", name) else "north"


def top_side(name):
    if re.fullmatch(r"rx_(clk|rst_n|frame)\d|rx_data\d\[\d+\]", name):
        return "south"
    match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", name)
    if match:
        chain = int(match.group(2))
        return "west" if chain < 10 or chain in (20, 21) else "east"
    if name == "scan_en":
        return "west"
    return "north"


LEVELS = {
    "tsb_lane": {
        "side": lane_side,
        "layers": {"south": "M5", "north": "M5"},
        "supply": "M5",
        "blocked": ["M1", "M2", "M3", "M4", "M5"],
    },
    "tsb": {
        "side": top_side,
        "layers": {"south": "M7", "north": "M5", "west": "M4", "east": "M4"},
        "supply": "M7",
        "blocked": ["M1", "M2", "M3", "M4", "M5", "M6", "M7"],
    },
}
LEVEL = LEVELS[level]

failures = []


def fail(text):
    failures.append(text)


# LEF
def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if macros != [level]:
        sys.exit(f"{path}: expected one macro {level}, found {macros}")
    body = text[text.index(f"MACRO {level}"):text.index(f"END {level}")]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if size is None:
        sys.exit(f"{path}: no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    pins = {}
    obstructions = []
    current = None
    layer = None
    in_obstruction = False
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            current = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = current
            in_obstruction = False
        elif words[0] == "OBS":
            current = None
            in_obstruction = True
        elif words[0] == "DIRECTION" and current is not None:
            current["direction"] = words[1]
        elif words[0] == "USE" and current is not None:
            current["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(round(float(value) * 1000) for value in words[1:5])
            if len(rect) != 4:
                sys.exit(f"{path}: cannot read {line.strip()}")
            if in_obstruction:
                obstructions.append((layer, rect))
            elif current is not None:
                current["shapes"].append((layer, rect))
        elif words[0] in ("POLYGON", "PATH"):
            sys.exit(f"{path}: {words[0]} shapes are not read by this check: {line.strip()}")
    width, height = (round(float(value) * 1000) for value in size.groups())
    offset = tuple(round(float(value) * 1000) for value in origin.groups()) if origin else (0, 0)
    return (width, height), offset, pins, obstructions


# DEF
# Only the die and the pins are read, so the file is left at the end of PINS.
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    die = None
    pins = {}
    units = 1000
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif line.startswith("PINS"):
                break
        text = []
        for line in handle:
            if line.startswith("END PINS"):
                break
            text.append(line)
        else:
            sys.exit(f"{path}: no END PINS")
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    if units != 1000:
        sys.exit(f"{path}: DEF units of {units}, where 1000 a micron is read")
    for record in " ".join(text).split(";"):
        words = record.split()
        if not words:
            continue
        if words[0] != "-":
            sys.exit(f"{path}: cannot read the pin record {record.strip()[:80]}")
        name = words[1]
        shapes = []
        pending = []
        for match in re.finditer(r"\+ (LAYER|FIXED|PLACED|PORT|USE|DIRECTION)\s+([^+]*)", record):
            key, value = match.group(1), match.group(2).split()
            if key == "LAYER":
                numbers = [int(number) for number in re.findall(r"-?\d+", " ".join(value[1:]))]
                pending.append((value[0], numbers))
            elif key in ("FIXED", "PLACED"):
                x, y, orient = int(value[1]), int(value[2]), value[4]
                for layer, (x1, y1, x2, y2) in pending:
                    corners = [ORIENT[orient](x1, y1), ORIENT[orient](x2, y2)]
                    xs = sorted(point[0] + x for point in corners)
                    ys = sorted(point[1] + y for point in corners)
                    shapes.append((layer, (xs[0], ys[0], xs[1], ys[1])))
                pending = []
            elif key == "USE":
                pins.setdefault(name, {})["use"] = value[0]
        if pending:
            sys.exit(f"{path}: pin {name} has a shape without a placement")
        pins.setdefault(name, {})["shapes"] = shapes
    return die, pins


(lef_width, lef_height), offset, lef_pins, obstructions = read_lef(arguments.lef)
die, def_pins = read_def(arguments.def_file)

# SIZE AND ORIGIN
# Every later check measures against the DEF's die, so a wrong SIZE is one
# fault and not one for each pin.
if (0, 0, lef_width, lef_height) != die or offset != (0, 0):
    fail(f"size: the LEF's SIZE {lef_width / 1000} x {lef_height / 1000} at origin {offset} "
         f"is not the DEF's die {[value / 1000 for value in die]}")
if die[:2] != (0, 0):
    fail(f"size: the DEF's die {[value / 1000 for value in die]} does not start at the origin")
width, height = die[2], die[3]

# PINS
signal = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
for name in sorted(set(def_pins) - set(lef_pins)):
    fail(f"pin {name}: in the DEF, not in the LEF")
for name in sorted(set(lef_pins) - set(def_pins)):
    fail(f"pin {name}: in the LEF, not in the DEF")


def side_of(rect):
    x1, y1, x2, y2 = rect
    touching = []
    if y2 >= height:
        touching.append("north")
    if y1 <= 0:
        touching.append("south")
    if x1 <= 0:
        touching.append("west")
    if x2 >= width:
        touching.append("east")
    return touching


for name in sorted(signal & set(def_pins)):
    shapes = sorted(lef_pins[name]["shapes"])
    if shapes != sorted(def_pins[name]["shapes"]):
        fail(f"pin {name}: LEF shapes {shapes} differ from the DEF's {sorted(def_pins[name]['shapes'])}")
    if not shapes:
        fail(f"pin {name}: no shape")
        continue
    side = LEVEL["side"](name)
    layer = LEVEL["layers"][side]
    for shape_layer, rect in shapes:
        if shape_layer != layer:
            fail(f"pin {name}: on {shape_layer}, where the {side} pins belong on {layer}")
        if side not in side_of(rect):
            fail(f"pin {name}: at {[value / 1000 for value in rect]}, not on the {side} edge")
        wanted = VERTICAL if side in ("north", "south") else HORIZONTAL
        if shape_layer not in wanted:
            fail(f"pin {name}: {shape_layer} is no {'vertical' if side in ('north', 'south') else 'horizontal'} layer")

    # The link pins lie in their lane's segment, each clock at its centre.
    centre = (shapes[0][1][0] + shapes[0][1][2]) / 2000
    if level == "tsb" and side == "south":
        lane = int(re.search(r"\d", name.replace("rx_data", "rx_")).group())
        low = LANE_FIRST + LANE_PITCH * lane
        if not low <= centre <= low + LANE_WIDTH:
            fail(f"pin {name}: x = {centre}, outside lane {lane}'s segment {low:.3f} to {low + LANE_WIDTH:.3f}")
        if name.startswith("rx_clk") and abs(centre - (low + LANE_WIDTH / 2)) > 1.0:
            fail(f"pin {name}: x = {centre}, more than 1 um from lane {lane}'s centre {low + LANE_WIDTH / 2:.3f}")
    if level == "tsb_lane" and name == "rx_clk" and abs(centre - width / 2000) > 1.0:
        fail(f"pin rx_clk: x = {centre}, more than 1 um from the lane's centre {width / 2000}")

# SUPPLIES
for use, net in (("POWER", "VDD"), ("GROUND", "VSS")):
    names = [name for name, pin in lef_pins.items() if pin["use"] == use]
    if names != [net]:
        fail(f"supply: the {use} pins are {names}, not {net}")
        continue
    shapes = lef_pins[net]["shapes"]
    layers = sorted({layer for layer, _ in shapes})
    if layers != [LEVEL["supply"]]:
        fail(f"supply {net}: on {layers}, where it belongs on {LEVEL['supply']}")
    if net in def_pins and sorted(shapes) != sorted(def_pins[net]["shapes"]):
        fail(f"supply {net}: {len(shapes)} LEF shapes differ from the DEF's {len(def_pins[net]['shapes'])}")


# OBSTRUCTIONS
# Each routing layer of the level must be blocked over the whole die.
def covers(rects):
    xs = sorted({0, width} | {min(max(value, 0), width) for rect in rects for value in (rect[0], rect[2])})
    ys = sorted({0, height} | {min(max(value, 0), height) for rect in rects for value in (rect[1], rect[3])})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in rects):
                return False
    return True


for layer in LEVEL["blocked"]:
    rects = [rect for shape_layer, rect in obstructions if shape_layer == layer]
    if not rects:
        fail(f"obstruction {layer}: none")
    elif not covers(rects):
        fail(f"obstruction {layer}: does not cover the whole die")

# SHAPES OUTSIDE THE DIE
outside = {}
shapes = [(f"pin {name}", layer, rect) for name, pin in lef_pins.items() for layer, rect in pin["shapes"]]
shapes += [("obstruction", layer, rect) for layer, rect in obstructions]
for owner, layer, (x1, y1, x2, y2) in shapes:
    beyond = max(-x1, -y1, x2 - width, y2 - height)
    if beyond > 0:
        key = (owner, layer)
        outside[key] = (outside.get(key, (0, 0))[0] + 1, max(outside.get(key, (0, 0))[1], beyond))
for (owner, layer), (count, beyond) in sorted(outside.items()):
    fail(f"outside the die: {count} {owner} shapes on {layer}, up to {beyond} nm beyond the edge")

# REPORT
pin_count = len(signal)
print(f"{level}: {arguments.lef} against {arguments.def_file}")
print(f"  {pin_count} signal pins, {len(lef_pins) - pin_count} supply pins, "
      f"{len(obstructions)} obstruction shapes, die {width / 1000} x {height / 1000} um")
for text in failures:
    print(f"  FAIL {text}")
if failures:
    print(f"{level}: {len(failures)} faults")
    sys.exit(1)
print(f"{level}: pass")
