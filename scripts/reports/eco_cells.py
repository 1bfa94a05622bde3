import re
import sys

# CELLS OF THE ECO
# Every cell that the ECO's DEF holds and the start DEF lacks, fill aside,
# with its placed origin in um, for the DRC draws of the ECO'd top.


def components(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units is None:
        sys.exit(f"eco_cells: {path} gives no distance units")
    scale = float(units.group(1))
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"eco_cells: {path} has no components")
    cells = {}
    for entry in text[start:end].split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if place is None:
            sys.exit(f"eco_cells: {match.group(1)} in {path} is not placed")
        cells[match.group(1)] = (match.group(2), int(place.group(1)) / scale, int(place.group(2)) / scale)
    return cells


start_path, final_path = sys.argv[1:3]
start = components(start_path)
final = components(final_path)
added = sorted(name for name in set(final) - set(start) if not final[name][0].startswith(("FILLER", "DECAP")))
if not added:
    sys.exit(f"eco_cells: {final_path} adds no cell to {start_path}")
for name in added:
    master, x, y = final[name]
    print(name, master, f"{x:.3f}", f"{y:.3f}")
