import csv
import json
import math
import os
import re
import sys

arguments = sys.argv[1:]
table_path = None
if "--out" in arguments:
    at = arguments.index("--out")
    if at + 1 >= len(arguments):
        sys.exit("ir_report: --out needs a file")
    table_path = arguments[at + 1]
    del arguments[at:at + 2]
folders = arguments
if not folders:
    sys.exit("ir_report: no sign-off folders given")


def need(path):
    if not os.path.isfile(path):
        sys.exit(f"ir_report: {path} is missing")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        sys.exit(f"ir_report: {where}: not a number: {text!r}")
    if not math.isfinite(value):
        sys.exit(f"ir_report: {where}: not a finite number: {text!r}")
    return value


# LAYOUT
# The sign-off's own export of the layout gives the placements, and its
# script names the LEF files, from which the blocks' sizes and the lane's
# supply straps are read.
def read_lefs(export_path):
    with open(need(export_path)) as handle:
        text = handle.read()
    found = re.search(r'set ::so::lefs \[list ((?:"[^"]*" ?)+)\]', text)
    if not found:
        sys.exit(f"ir_report: {export_path} names no LEF files")
    masters = {}
    for lef in re.findall(r'"([^"]*)"', found.group(1)):
        name = None
        pin = None
        with open(need(lef)) as handle:
            for number_, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) >= 2:
                    name = fields[1]
                    masters[name] = {"class": None, "size": None, "straps": {}}
                    layer = None
                elif name is None:
                    continue
                elif fields[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = fields[1].rstrip(";")
                elif fields[0] == "SIZE":
                    if len(fields) < 4 or fields[2] != "BY":
                        sys.exit(f"ir_report: {lef}:{number_}: unread SIZE: {line.strip()}")
                    masters[name]["size"] = (number(fields[1], f"{lef}:{number_}"),
                                             number(fields[3].rstrip(";"), f"{lef}:{number_}"))
                elif fields[0] == "PIN" and len(fields) >= 2:
                    pin = fields[1]
                elif fields[0] == "END" and len(fields) >= 2 and fields[1] == pin:
                    pin = None
                elif fields[0] == "LAYER" and len(fields) >= 2:
                    layer = fields[1].rstrip(";")
                elif fields[0] == "RECT" and pin in ("VDD", "VSS") and masters[name]["class"] == "BLOCK":
                    values = [number(value, f"{lef}:{number_}") for value in fields[1:5]]
                    masters[name]["straps"].setdefault(pin, []).append((layer, *values))
    return masters


def read_components(def_path):
    units = None
    places = {}
    inside = False
    statement = ""
    with open(need(def_path)) as handle:
        for number_, line in enumerate(handle, 1):
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = number(line.split()[3], f"{def_path}:{number_}")
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if not found:
                sys.exit(f"ir_report: {def_path}:{number_}: unread component: {statement.strip()[:120]}")
            name, master, x, y, orient = found.groups()
            places[name.replace("\\", "")] = (master, int(x), int(y), orient)
            statement = ""
    if units is None or not places:
        sys.exit(f"ir_report: {def_path} gives no units or no placed components")
    return {name: (master, x / units, y / units, orient) for name, (master, x, y, orient) in places.items()}, units


def outline(place, masters):
    master, x, y, orient = place
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# SCRIPT THE SIGN-OFF RAN
# The rail's script gives the supply, the power set on each instance and
# the supply sources, as boxes in database units.
def read_rail_script(path, units):
    with open(need(path)) as handle:
        text = handle.read()
    volts = re.search(r'set ::so::volts "([^"]+)"', text)
    watts = re.search(r"set ::so::watts \[list (.*?)\]\n", text, re.S)
    sources = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', text)
    if not volts or not watts or not sources:
        sys.exit(f"ir_report: {path} lacks the supply, the powers or the sources")
    items = re.findall(r'"((?:[^"\\]|\\.)*)"', watts.group(1))
    if len(items) % 2:
        sys.exit(f"ir_report: {path}: the power list is uneven")
    power = {name.replace("\\", ""): number(value, path) for name, value in zip(items[0::2], items[1::2])}
    boxes = [(layer, *(int(value) / units for value in box)) for layer, *box in sources]
    boxes.sort(key=lambda box: box[1])
    return number(volts.group(1), path), power, boxes


def read_voltages(path, rail):
    rows = []
    with open(need(path), newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"ir_report: {path}: unexpected header {header}")
        for fields in reader:
            where = f"{path}:{reader.line_num}"
            if len(fields) != 6 or fields[1] != rail:
                sys.exit(f"ir_report: {where}: unread line: {','.join(fields)}")
            rows.append((fields[0], fields[2], number(fields[3], where), number(fields[4], where), number(fields[5], where)))
    if not rows:
        sys.exit(f"ir_report: {path} has no nodes")
    return rows


# Current through the grid's via connections from the lanes' strap layer to
# the one above, inside each lane's outline.
def read_lane_currents(path, lanes, strap_layer):
    upper = {"M%d" % level: "M%d" % (level + 1) for level in range(1, 9)}.get(strap_layer)
    totals = {name: 0.0 for name in lanes}
    vias = {name: 0 for name in lanes}
    top_total = 0.0
    top_layer_total = 0.0
    with open(need(path), newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) != 7 or header[-1] != "Current":
            sys.exit(f"ir_report: {path}: unexpected header {header}")
        for fields in reader:
            where = f"{path}:{reader.line_num}"
            if len(fields) != 7:
                sys.exit(f"ir_report: {where}: unread line: {','.join(fields)}")
            layer0, layer1 = fields[0], fields[3]
            x0, y0, x1, y1 = (number(fields[column], where) for column in (1, 2, 4, 5))
            current = abs(number(fields[6], where))
            if (layer0, layer1) == ("M6", "M7"):
                top_total += current
            elif (layer0, layer1) == ("M7", "M7"):
                top_layer_total += current
            if {layer0, layer1} != {strap_layer, upper}:
                continue
            for name, (x_low, y_low, x_high, y_high) in lanes.items():
                if x_low <= x0 <= x_high and y_low <= y0 <= y_high:
                    totals[name] += current
                    vias[name] += 1
    return totals, vias, top_total, top_layer_total


def ir_items(report_path):
    with open(need(report_path)) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if check is None:
        sys.exit(f"ir_report: {report_path} has no ir check")
    items = {}
    for item in check.get("items", []):
        found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", item.get("text", ""))
        if not item.get("name", "").startswith("drop/") or not found:
            sys.exit(f"ir_report: {report_path}: unread ir item: {item}")
        percent, limit, millivolts, instance, x, y = found.groups()
        items[item["name"][5:]] = {"percent": float(percent), "limit": float(limit), "mv": float(millivolts),
                                   "instance": instance, "x": float(x), "y": float(y), "status": item.get("status")}
    if not items:
        sys.exit(f"ir_report: {report_path}: the ir check has no drop items")
    notes = check.get("notes", [])
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    power_notes = [note for note in report.get("checks", {}).get("power", {}).get("notes", []) if "tsb_lane" in note]
    return report.get("name"), check.get("status"), items, figure, notes, power_notes


# EACH RUN
runs = []
for folder in folders:
    name, status, items, figure, notes, power_notes = ir_items(os.path.join(folder, "report.json"))
    masters = read_lefs(os.path.join(folder, "layout", "export.tcl"))
    places, units = read_components(os.path.join(folder, "layout", "final.def"))
    blocks = {instance: place for instance, place in places.items()
              if masters.get(place[0], {}).get("class") == "BLOCK"}
    lanes = {instance: outline(place, masters) for instance, place in blocks.items() if place[0] == "tsb_lane"}
    memories = {instance: outline(place, masters) for instance, place in blocks.items() if place[0] != "tsb_lane"}
    if not lanes:
        sys.exit(f"ir_report: {folder} places no tsb_lane")

    def region(x, y):
        for kind, group in (("over lane", lanes), ("over SRAM", memories)):
            for instance, (x_low, y_low, x_high, y_high) in sorted(group.items()):
                if x_low <= x <= x_high and y_low <= y <= y_high:
                    return f"{kind} {instance}"
        return "top logic area"

    rails = {}
    for rail, item in sorted(items.items()):
        supply, power, sources = read_rail_script(os.path.join(folder, "ir", f"{rail}.tcl"), units)
        rows = read_voltages(os.path.join(folder, "ir", f"{rail}.voltage.csv"), rail)
        ideal = supply if rail == "VDD" else 0.0
        drops = [(abs(ideal - voltage), instance, layer, x, y) for instance, layer, x, y, voltage in rows]
        worst = max(drops)
        drop, instance, layer, x, y = worst

        # The worst node of the voltage file must be the one the report gives.
        if abs(drop * 1000 - item["mv"]) > 0.05 or instance != item["instance"]:
            sys.exit(f"ir_report: {folder} {rail}: the voltage file's worst node, {drop * 1000:.3f} mV at "
                     f"{instance}, is not the report's {item['mv']} mV at {item['instance']}")

        def nearest(x, y):
            best = None
            for index, (source_layer, x_low, y_low, x_high, y_high) in enumerate(sources, 1):
                distance = math.hypot(max(x_low - x, 0, x - x_high), max(y_low - y, 0, y - y_high))
                if best is None or distance < best[0]:
                    best = (distance, index, source_layer, (x_low + x_high) / 2)
            return best

        lane_rows = {}
        for drop_, instance_, layer_, x_, y_ in drops:
            if instance_ in lanes:
                lane_rows.setdefault(instance_, []).append((drop_, x_, y_))
        if sorted(lane_rows) != sorted(lanes):
            sys.exit(f"ir_report: {folder} {rail}: the voltage file lacks a node of "
                     f"{', '.join(sorted(set(lanes) - set(lane_rows)))}")
        lane_straps = masters["tsb_lane"]["straps"].get(rail, [])
        strap_layers = {strap[0] for strap in lane_straps}
        if len(strap_layers) != 1:
            sys.exit(f"ir_report: the lane's {rail} pins are not straps on one layer: {sorted(map(str, strap_layers))}")
        strap_layer = strap_layers.pop()
        totals, vias, top_total, top_layer_total = read_lane_currents(
            os.path.join(folder, "ir", f"{rail}.current.csv"), lanes, strap_layer)

        classes = {}
        for drop_, instance_, layer_, x_, y_ in drops:
            master = places.get(instance_, ("?",))[0]
            kind = "lane" if master == "tsb_lane" else "SRAM" if instance_ in memories else "top cell"
            if kind not in classes or drop_ > classes[kind][0]:
                classes[kind] = (drop_, instance_, x_, y_)

        rails[rail] = {
            "item": item, "supply": supply, "worst": worst, "where": region(x, y),
            "master": places.get(instance, ("?",))[0], "source": nearest(x, y), "sources": sources,
            "lane_power": {lane: power.get(lane) for lane in lanes}, "lane_rows": lane_rows,
            "lane_straps": len(lane_straps), "strap_layer": strap_layer, "lane_current": totals, "lane_vias": vias,
            "total_power": sum(power.values()), "top_current": top_total, "top_layer_current": top_layer_total,
            "classes": classes, "voltages": {row[0]: (row[2], row[3], row[4]) for row in rows},
        }
    runs.append({"folder": folder, "name": name, "status": status, "figure": figure, "notes": notes,
                 "power_notes": power_notes, "rails": rails, "lanes": lanes})


# TABLES
lines = []


def emit(text=""):
    lines.append(text)


for run in runs:
    emit(f"IR drop of {run['name']} in {run['folder']} (ir check: {run['status']})")
    for note in run["notes"] + run["power_notes"]:
        emit(f"  note: {note}")
    emit()
    emit(f"  {'rail':<5} {'drop':>9} {'%':>7} {'worst node':<32} {'master':<18} {'layer':<5} "
         f"{'x, y (um)':<18} {'lies':<40} nearest source")
    for rail, data in run["rails"].items():
        drop, instance, layer, x, y = data["worst"]
        distance, index, source_layer, centre = data["source"]
        emit(f"  {rail:<5} {drop * 1000:>6.3f} mV {100 * drop / data['supply']:>6.4f} {instance:<32} "
             f"{data['master']:<18} {layer:<5} {f'{x:.3f}, {y:.3f}':<18} {data['where']:<40} "
             f"{source_layer} strap {index} of {len(data['sources'])} at x {centre:.3f}, {distance:.3f} um off")
    emit()
    emit("  Worst node of each kind")
    for rail, data in run["rails"].items():
        for kind in ("SRAM", "lane", "top cell"):
            if kind in data["classes"]:
                drop, instance, x, y = data["classes"][kind]
                emit(f"  {rail:<5} {kind:<9} {drop * 1000:>6.3f} mV at {instance} ({x:.3f}, {y:.3f})")
    emit()
    emit("  Lanes: power set on each, the current through the vias on its straps into the top's grid, and "
         "the drop at its supply nodes")
    emit(f"  {'rail':<5} {'lane':<8} {'power':>9} {'P/V':>9} {'via current':>12} {'vias':>5} "
         f"{'nodes':>5} {'worst drop':>11} {'mean drop':>10}")
    for rail, data in run["rails"].items():
        for lane in sorted(run["lanes"]):
            watts = data["lane_power"][lane]
            drops = [drop for drop, x, y in data["lane_rows"][lane]]
            power_text = "none" if watts is None else f"{watts * 1000:.3f} mW"
            current_text = "none" if watts is None else f"{watts / data['supply'] * 1000:.3f} mA"
            emit(f"  {rail:<5} {lane:<8} {power_text:>9} {current_text:>9} "
                 f"{data['lane_current'][lane] * 1000:>9.3f} mA {data['lane_vias'][lane]:>5} {len(drops):>5} "
                 f"{max(drops) * 1000:>8.3f} mV {sum(drops) / len(drops) * 1000:>7.3f} mV")
    emit()
    for rail, data in run["rails"].items():
        emit(f"  {rail}: {data['total_power'] * 1000:.2f} mW set in all, {data['top_current'] * 1000:.2f} mA "
             f"through the M6 to M7 vias, {data['top_layer_current'] * 1e9:.3g} nA along the M7 straps; "
             f"each lane has {data['lane_straps']} {data['strap_layer']} straps of this rail")
        item = data["item"]
        emit(f"  {rail}: sign-off gives {item['percent']} % (at most {item['limit']}), {item['mv']} mV at "
             f"{item['instance']} ({item['x']}, {item['y']}), {item['status']}")
    emit()

if len(runs) > 1:
    reference = runs[0]
    emit(f"Against {reference['name']} in {reference['folder']}")
    emit(f"  {'run':<30} {'rail':<5} {'lanes set':>10} {'worst drop':>11} {'change':>9} "
         f"{'worst node':<32} {'lane drop, worst':>17} {'change':>9}")
    for run in runs:
        for rail, data in run["rails"].items():
            base = reference["rails"][rail]
            lane_worst = max(max(drop for drop, x, y in rows) for rows in data["lane_rows"].values())
            base_lane = max(max(drop for drop, x, y in rows) for rows in base["lane_rows"].values())
            lane_power = sum(value for value in data["lane_power"].values() if value is not None)
            emit(f"  {run['folder']:<30} {rail:<5} {lane_power * 1000:>7.2f} mW "
                 f"{data['worst'][0] * 1000:>8.3f} mV {(data['worst'][0] - base['worst'][0]) * 1e6:>+6.0f} uV "
                 f"{data['worst'][1]:<32} {lane_worst * 1000:>14.3f} mV {(lane_worst - base_lane) * 1e6:>+6.0f} uV")
    emit()
    emit("  Nodes whose voltage moved against the reference, by at least the files' 1 uV")
    emit(f"  {'run':<30} {'rail':<5} {'moved':>12} {'northmost':>10} largest move outside the lanes")
    for run in runs[1:]:
        for rail, data in run["rails"].items():
            base = reference["rails"][rail]["voltages"]
            if sorted(base) != sorted(data["voltages"]):
                sys.exit(f"ir_report: {run['folder']} {rail}: the nodes differ from those of {reference['folder']}")
            moves = [(abs(voltage - base[name][2]), name, x, y)
                     for name, (x, y, voltage) in data["voltages"].items() if abs(voltage - base[name][2]) > 0.5e-6]
            outside = max((move for move in moves if move[1] not in run["lanes"]), default=None)
            northmost = f"{max(move[3] for move in moves):.3f} um" if moves else "none"
            outside_text = "none" if outside is None else \
                f"{outside[0] * 1e6:.0f} uV at {outside[1]} ({outside[2]:.3f}, {outside[3]:.3f})"
            emit(f"  {run['folder']:<30} {rail:<5} {f'{len(moves)} of {len(base)}':>12} {northmost:>10} {outside_text}")
    emit()

print("\n".join(lines))
if table_path:
    os.makedirs(os.path.dirname(table_path) or ".", exist_ok=True)
    with open(table_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
