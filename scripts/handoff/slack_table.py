import hashlib
import json
import os
import sys

# Each result is named as CONFIGURATION=FILE, or by the file alone, which is
# compared with the configuration of its level's name.
signoff_dir = sys.argv[1]
pairs = []
for argument in sys.argv[2:]:
    configuration, _, path = argument.rpartition("=")
    pairs.append((configuration or os.path.basename(path).split(".")[0], path))
corner_names = {"SS": "SS", "FF": "FF", "TT": "TT", "slow": "SS", "typical": "TT", "fast": "FF"}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def result(path):
    with open(path) as handle:
        fields = handle.read().split("\t")
    if len(fields) < 6:
        sys.exit(f"{path}: cannot read the session's result")
    return fields


# SIGN-OFF FIGURES
reports = {}
notes = []
for configuration in dict.fromkeys(configuration for configuration, _ in pairs):
    level = next(result(path)[0] for name, path in pairs if name == configuration)
    path = os.path.join(signoff_dir, configuration, "report.json")
    if not os.path.exists(path):
        notes.append(f"{configuration}: no sign-off report in {path}, so no comparison")
        continue
    with open(path) as handle:
        report = json.load(handle)
    reports[configuration] = report["figures"]
    # The DEF tells the layout, since a GDS written again carries a new date.
    layout = os.environ.get(f"HANDOFF_DEF_{level}", f"build/{level}/final/{level}.def")
    signed = report.get("inputs", {}).get(layout)
    if signed is None or not os.path.exists(layout):
        same = "unknown, since the report or the build holds no DEF of that name"
    else:
        same = "yes" if digest(layout) == signed else "no, the layout has changed since"
    notes.append(f"{configuration}: sign-off report {path}, taken on the same {layout}: {same}")

# TABLE
rows = []
for configuration, path in sorted(pairs, key=lambda pair: [name for name, _ in pairs].index(pair[0])):
    fields = result(path)
    mode, corner, sdc = fields[1], corner_names[fields[2]], fields[5].strip()
    setup, hold = float(fields[3]), float(fields[4])
    row = [sdc, configuration, corner, f"{setup:.1f}", "", "", f"{hold:.1f}", "", ""]
    figures = reports.get(configuration)
    if figures is not None:
        for column, kind, plain in ((4, "setup", setup), (7, "hold", hold)):
            key = f"{kind}_slack_{mode}_{corner}_ns"
            if key not in figures:
                sys.exit(f"{configuration}: the sign-off report has no {key}")
            signed = figures[key] * 1000
            row[column] = f"{signed:.1f}"
            row[column + 1] = f"{plain - signed:+.1f}"
    rows.append(row)

header = ["File", "Configuration", "Corner", "Setup (ps)", "Sign-off", "Difference",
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
