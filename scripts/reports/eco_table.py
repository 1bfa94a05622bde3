import json
import sys

# BEFORE AND AFTER
# The sign-off's figures of revision B's lane beside the ECO'd lane's, as
# an RST table for the run record.
before_path, after_path = sys.argv[1:3]
reports = []
for path in (before_path, after_path):
    with open(path) as handle:
        reports.append(json.load(handle))


def item(report, name):
    for entry in report["checks"]["slack"]["items"]:
        if entry["name"] == name:
            return float(entry["text"].split()[0]) * 1000.0
    sys.exit(f"eco_table: no slack item {name}")


def figure(report, name):
    value = report["figures"].get(name)
    if value is None:
        sys.exit(f"eco_table: no figure {name}")
    return float(value)


rows = []
for mode in ("func", "shift"):
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        name = f"{check}/{mode}/{corner}"
        rows.append((f"{check}, {mode}, {corner} (ps)", *(f"{item(r, name):+.2f}" for r in reports)))
for name, label, form in (("wire_length_um", "wire length (um)", "{:,.1f}"), ("power_mw", "power (mW)", "{:.3f}"),
                          ("cell_area_um2", "cell area (um2)", "{:,.1f}")):
    rows.append((label, *(form.format(figure(r, name)) for r in reports)))

widths = [max(len(row[i]) for row in rows + [("Figure", "Revision B", "Release 1.4")]) for i in range(3)]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(("Figure", "Revision B", "Release 1.4"), widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
print(rule)
