import sys

import klayout.db as db

# MASK LAYERS
# Each drawn layer of the start GDS against the ECO'd GDS, by XOR of the
# whole top cell. Both are read hierarchically, so unchanged cells cost
# little.
start_path, final_path, top = sys.argv[1:4]

layouts = []
for path in (start_path, final_path):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"eco_masks: {path} has no cell {top}")
    layouts.append((layout, cell))

names = {1: "well", 2: "fin", 7: "Gate", 8: "Dummy", 10: "GCut", 11: "Active", 12: "Nselect", 13: "Pselect",
         16: "LIG", 17: "LISD", 88: "SDT", 97: "SLVT", 98: "LVT", 99: "SRAMDRC", 100: "BOUNDARY", 18: "V0", 19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4",
         50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}
layers = set()
for layout, _ in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 0:
            layers.add(info.layer)
if not layers:
    sys.exit("eco_masks: no drawn layer")

store = db.DeepShapeStore()
changed = []
print("layer\tname\tchanged\txor_polygons\txor_area_um2")
for number in sorted(layers):
    regions = []
    for layout, cell in layouts:
        index = layout.find_layer(number, 0)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(cell.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    count = difference.count()
    area = difference.area() * layouts[0][0].dbu ** 2
    name = names.get(number, str(number))
    print(f"{number}\t{name}\t{'yes' if count else 'no'}\t{count}\t{area:.4f}")
    if count:
        changed.append(name)
print("changed: " + (" ".join(changed) if changed else "none"))
