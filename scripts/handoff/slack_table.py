import hashlib
import json
import os
import sys

signoff_dir = sys.argv[1]
result_files = sys.argv[2:]
corner_names = {"SS": "SS", "FF": "FF", "TT": "TT", "slow": "SS", "typical": "TT", "fast": "FF"}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# SIGN-OFF FIGURES
reports = {}
notes = []
for level in sorted({os.path.basename(path).split(".")[0] for path in result_files}):
    path = os.path.join(signoff_dir, level, "report.json")
    if not os.path.exists(path):
        notes.append(f"{level}: no sign-off report in {path}, so no comparison")
        continue
    with open(path) as handle:
        report = json.load(handle)
    reports[level] = report["figures"]
    # The DEF tells the layout, since a GDS written again carries a new date.
    layout = os.environ.get(f"HANDOFF_DEF_{level}", f"build/{level}/final/{level}.def")
    signed = report.get("inputs", {}).get(layout)
    if signed is None or not os.path.exists(layout):
        same = "unknown, since the report or the build holds no DEF of that name"
    else:
        same = "yes" if digest(layout) == signed else "no, the layout has changed since"
    notes.append(f"{level}: sign-off report {path}, taken on the same {layout}: {same}")

# TABLE
rows = []
for path in result_files:
    with open(path) as handle:
        fields = handle.read().split("\t")
    if len(fields) < 5:
        sys.exit(f"{path}: cannot read the session's result")
    level, mode, corner, setup, hold = fields[:5]
    corner = corner_names[corner]
    setup, hold = float(setup), float(hold)
    row = [level, mode, corner, f"{setup:.1f}", "", "", f"{hold:.1f}", "", ""]
    figures = reports.get(level)
    if figures is not None:
        for column, kind, plain in ((4, "setup", setup), (7, "hold", hold)):
            key = f"{kind}_slack_{mode}_{corner}_ns"
            if key not in figures:
                sys.exit(f"{level}: the sign-off report has no {key}")
            signed = figures[key] * 1000
            row[column] = f"{signed:.1f}"
            row[column + 1] = f"{plain - signed:+.1f}"
    rows.append(row)

header = ["Level", "Mode", "Corner", "Setup (ps)", "Sign-off", "Difference",
          "Hold (ps)", "Sign-off", "Difference"]
widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print("Plain SDC sessions against sign-off")
print("===================================")
print()
for note in notes:
    print(f"- {note}")
print()
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
print(rule)
