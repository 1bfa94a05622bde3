import csv, re, sys
from collections import defaultdict

# BUFFER CLASSES
# With a third argument, only the buffers whose original net spans at least
# that many um count.
def_path, table = sys.argv[1:3]
shortest = float(sys.argv[3]) if len(sys.argv) > 3 else 0.0
classes = {r["buffer"]: r["class"] for r in csv.DictReader(open(table), delimiter="\t")
           if float(r["hpwl_um"]) >= shortest}
units = 1000
net_class, length = {}, defaultdict(lambda: defaultdict(float))
section, name, text = None, None, []

# LENGTH BY LAYER
# A net counts once, under the class of the first buffer among its pins.
def finish(name, text):
    body = " ".join(text)
    cls = None
    for inst in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", body.split("+ ROUTED")[0]):
        if inst.replace("\\", "") in classes:
            cls = classes[inst.replace("\\", "")]
            break
    for segment in re.split(r"\bNEW\b|\+ ROUTED", body)[1:]:
        m = re.match(r"\s*(M\d+)\s+(.*)", segment)
        if not m:
            continue
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", m.group(2))
        last = None
        for x, y in points:
            x = last[0] if x == "*" else float(x)
            y = last[1] if y == "*" else float(y)
            if last:
                d = (abs(x - last[0]) + abs(y - last[1])) / units
                length["all"][m.group(1)] += d
                if cls:
                    length[cls][m.group(1)] += d
            last = (x, y)

# DEF NETS
for line in open(def_path):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("NETS "):
        section = "nets"
    elif line.startswith("END NETS"):
        if name: finish(name, text)
        section = None
    elif section == "nets":
        if line.lstrip().startswith("- "):
            if name: finish(name, text)
            name, text = line.split()[1], [line]
        else:
            text.append(line)

# TABLE
layers = sorted({l for c in length.values() for l in c}, key=lambda l: int(l[1:]))
print("nets of\t" + "\t".join(layers) + "\ttotal_um")
for cls, by in length.items():
    total = sum(by.values())
    print(cls + "\t" + "\t".join(f"{by[l]:.0f} ({100*by[l]/total:.0f}%)" for l in layers) + f"\t{total:.0f}")
