import collections
import glob
import json
import math
import os
import re
import sys

import klayout.db as kdb

# With --cells FILE (lines of name, master, x and y in um) the table also
# says which windows hold those cells and which of them the draws checked.
arguments = sys.argv[1:]
cells_path = None
if "--cells" in arguments:
    at = arguments.index("--cells")
    if at + 1 >= len(arguments):
        sys.exit("drc_draws: --cells needs a file")
    cells_path = arguments[at + 1]
    del arguments[at:at + 2]
level, table, *folders = arguments
if not folders:
    sys.exit("drc_draws: no draw folders given")

# WINDOW GRID
# The sign-off command cuts the die into a grid of windows of at most
# 10 um and checks a sample of them, each window cut out with a margin of
# about 0.6 um. The window is found again from the vias of its cut-out (V1
# to V6, as a window over an SRAM has only the grid's upper vias),
# which keep to the window and its margin.
WINDOW = 10.0
VIA_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0)]
BOUNDARY = (235, 0)


def window_of(path, grid):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = kdb.DBox()
    for layer, datatype in VIA_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            box += top.dbbox_per_layer(index)
    if box.empty():
        sys.exit(f"drc_draws: {path} has no vias to place it by")
    if grid is None:
        index = layout.find_layer(*BOUNDARY)
        if index is None:
            sys.exit(f"drc_draws: {path} has no die boundary")
        die = top.dbbox_per_layer(index)
        columns = math.ceil(die.width() / WINDOW)
        rows = math.ceil(die.height() / WINDOW)
        grid = (die.width(), die.height(), columns, rows)
    width, height, columns, rows = grid
    centre = box.center()
    column = int(centre.x / (width / columns))
    row = int(centre.y / (height / rows))
    if not (0 <= column < columns and 0 <= row < rows):
        sys.exit(f"drc_draws: {path} lies outside the die")
    return (column, row), grid


def tile_box(tile, grid):
    width, height, columns, rows = grid
    column, row = tile
    step_x, step_y = width / columns, height / rows
    return (column * step_x, row * step_y, (column + 1) * step_x, (row + 1) * step_y)


def tile_at(x, y, grid):
    width, height, columns, rows = grid
    return (min(int(x / (width / columns)), columns - 1), min(int(y / (height / rows)), rows - 1))


def name(tile):
    return f"{tile[0]}/{tile[1]}"


# EACH DRAW
# The report's drc check gives the verdict and the rules that stock blocks
# do not break; violations.txt gives every marker.
grid = None
draws = []
for folder in folders:
    report_path = os.path.join(folder, "report.json")
    markers_path = os.path.join(folder, "drc", "violations.txt")
    for path in (report_path, markers_path):
        if not os.path.exists(path):
            sys.exit(f"drc_draws: {path} is missing")
    with open(report_path) as handle:
        report = json.load(handle)
    check = report["checks"].get("drc")
    if check is None:
        sys.exit(f"drc_draws: {report_path} has no drc check")
    figures = check.get("figures", {})
    for figure in ("drc_violations", "drc_stock_markers"):
        if figure not in figures:
            sys.exit(f"drc_draws: {report_path} has no {figure}")
    failed_rules = sorted(
        item["name"].split("/", 1)[1]
        for item in check.get("items", [])
        if item["name"].startswith("rule/") and item["status"] != "pass"
    )
    sampled = None
    for note in check.get("notes", []):
        found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if found:
            sampled = (int(found.group(1)), int(found.group(2)))
    if sampled is None:
        sys.exit(f"drc_draws: {report_path} does not say how many windows were checked")

    pieces = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    tiles = []
    for piece in pieces:
        tile, grid = window_of(piece, grid)
        tiles.append(tile)

    markers = collections.Counter()
    places = collections.defaultdict(list)
    with open(markers_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                sys.exit(f"drc_draws: {markers_path}:{number}: unread line: {line.strip()}")
            rule = fields[0]
            x0, y0, x1, y1 = map(float, fields[1:])
            markers[rule] += 1
            if rule in failed_rules:
                places[rule].append((x0, y0, x1, y1))
    # The counts are the report's own, as sign-off judged them.
    non_stock = int(figures["drc_violations"]["value"])
    stock = int(figures["drc_stock_markers"]["value"])
    gds = [digest for path, digest in report.get("inputs", {}).items() if path.endswith(".gds")]
    seed = re.search(r"seed(\d+)$", folder.rstrip("/"))
    draws.append({
        "folder": folder,
        "seed": seed.group(1) if seed else "default",
        "verdict": check["status"],
        "tiles": sorted(tiles),
        "markers": markers,
        "stock": stock,
        "non_stock": non_stock,
        "failed_rules": failed_rules,
        "places": places,
        "gds": gds[0][:12] if gds else "not given",
    })

# TABLES
columns, rows = grid[2], grid[3]
lines = [
    ".. Generated by scripts/reports/drc_draws.py (make drc-draws). Do not edit.",
    "",
    f"DRC draws of ``{level}``",
    "=" * (len(level) + 18),
    "",
    f"The die is cut into {columns} x {rows} windows of {grid[0] / columns:.3f} x {grid[1] / rows:.3f} um.",
    "A window is named column/row, counted from 0 at the south-west corner.",
    "Stock markers lie in rules that stock blocks break too, which the sign-off",
    "command does not judge.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Seed",
    "     - Folder",
    "     - GDS (sha256)",
    "     - Windows",
    "     - Stock markers",
    "     - Other markers",
    "     - drc",
]
for draw in draws:
    lines += [
        f"   * - {draw['seed']}",
        f"     - ``{draw['folder']}``",
        f"     - ``{draw['gds']}``",
        f"     - {len(draw['tiles'])} of {columns * rows}",
        f"     - {draw['stock']:,}",
        f"     - {draw['non_stock']:,}",
        f"     - {draw['verdict']}",
    ]
covered = collections.Counter(tile for draw in draws for tile in draw["tiles"])
lines += [
    "",
    f"Together the draws checked {len(covered)} of the {columns * rows} windows.",
    "",
    "Windows checked",
    "---------------",
    "",
]
for draw in draws:
    lines += [f"- seed {draw['seed']}: " + ", ".join(name(tile) for tile in draw["tiles"])]
lines += [
    "",
    "Number of draws that checked each window, north at the top:",
    "",
    "::",
    "",
    "      " + " ".join(f"{column:>2}" for column in range(columns)),
]
for row in reversed(range(rows)):
    lines.append(f"   {row:>2} " + " ".join(f"{covered[(column, row)]:>2}" for column in range(columns)))
cells_unchecked = []
if cells_path is not None:
    cell_tiles = collections.Counter()
    with open(cells_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"drc_draws: {cells_path}:{number}: unread line: {line.strip()}")
            cell_tiles[tile_at(float(fields[2]), float(fields[3]), grid)] += 1
    if not cell_tiles:
        sys.exit(f"drc_draws: {cells_path} lists no cell")
    checked = sorted(tile for tile in cell_tiles if covered[tile])
    cells_unchecked = sorted(tile for tile in cell_tiles if not covered[tile])
    lines += [
        "",
        "Windows with the listed cells",
        "-----------------------------",
        "",
        f"``{cells_path}`` lists {sum(cell_tiles.values())} cells in {len(cell_tiles)} windows, "
        f"of which the draws checked {len(checked)}.",
        "",
        "- checked: " + (", ".join(f"{name(tile)} ({cell_tiles[tile]})" for tile in checked) or "none"),
        "- not checked: " + (", ".join(f"{name(tile)} ({cell_tiles[tile]})" for tile in cells_unchecked) or "none"),
    ]
lines += ["", "Markers by rule", "---------------", ""]
rules = sorted(set(rule for draw in draws for rule in draw["markers"]))
lines += [".. list-table::", "   :header-rows: 1", "", "   * - Rule"]
lines += [f"     - {draw['seed']}" for draw in draws]
lines += ["     - Stock"]
failed_anywhere = set(rule for draw in draws for rule in draw["failed_rules"])
for rule in rules:
    lines.append(f"   * - {rule}")
    lines += [f"     - {draw['markers'][rule]:,}" for draw in draws]
    lines.append(f"     - {'no' if rule in failed_anywhere else 'yes'}")
lines.append("")
if failed_anywhere:
    lines += ["Markers of other rules", "----------------------", ""]
    for draw in draws:
        for rule in draw["failed_rules"]:
            for x0, y0, x1, y1 in draw["places"][rule]:
                tile = tile_at((x0 + x1) / 2, (y0 + y1) / 2, grid)
                lines.append(f"- seed {draw['seed']}: {rule} at ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um, "
                             f"window {name(tile)}")
    lines.append("")
else:
    lines += ["No draw found a marker outside the rules that stock blocks break too.", ""]

with open(table, "w") as handle:
    handle.write("\n".join(lines))
print(f"drc draws of {level}: {len(draws)} draws, {len(covered)} of {columns * rows} windows, "
      f"{sum(draw['non_stock'] for draw in draws)} markers of non-stock rules; table in {table}")
if cells_path is not None:
    print(f"listed cells: windows not checked: {len(cells_unchecked)}")
if failed_anywhere:
    sys.exit(1)
