import re
import sys

# SPARE CELLS
# Every spare cell of a level's final DEF with its master, placed origin in
# um and orientation, and the net that ties its data inputs, for a later
# metal-only change.


def spare_cells(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if units is None or start < 0 or end < 0:
        sys.exit(f"spare_cells: {path} has no units or no components")
    scale = float(units.group(1))
    cells = []
    for entry in text[start:end].split(";")[1:]:
        match = re.match(r"\s*-\s+(spare_(\d+)_\w+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if place is None:
            sys.exit(f"spare_cells: {match.group(1)} in {path} is not placed")
        cells.append((int(match.group(2)), match.group(1), match.group(3),
                      int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)))
    return cells


level, def_path = sys.argv[1:3]
cells = spare_cells(def_path)
if not cells:
    sys.exit(f"spare_cells: {def_path} holds no spare cell")
print("# spare cells of", level, "from", def_path)
print("instance\tmaster\tx_um\ty_um\torient\ttie_net")
for group, name, master, x, y, orient in sorted(cells):
    print(f"{name}\t{master}\t{x:.3f}\t{y:.3f}\t{orient}\tspare_{group}_low")
