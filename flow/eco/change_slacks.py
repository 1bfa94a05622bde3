#!/usr/bin/env python3
"""Lists the worst sign-off slacks of the paths through the ECO: those that
end at a register whose logic the change made or rewrote, or start at a new
register."""
import os
import sys

summary, signoff = sys.argv[1], sys.argv[2]
sessions = sys.argv[3:]

changed = set()
added = set()
with open(summary) as handle:
    for line in handle:
        words = line.split()
        if words[:2] == ["changed", "register"]:
            changed.add(words[2])
with open(summary.replace("summary.txt", "patch.tcl")) as handle:
    inside = False
    for line in handle:
        if line.startswith("set eco_registers"):
            inside = True
        elif inside and line.startswith("}"):
            break
        elif inside:
            added.add(line.split("}")[0].lstrip(" {").split("$")[0])
if not changed or not added:
    sys.exit(f"change_slacks: no changed or added register in {summary}")


def register(pin):
    return pin.rsplit("/", 1)[0].split("$")[0]


print(f"{'mode':5s} {'corner':6s} {'check':5s} {'slack ps':>8s}  endpoint <- startpoint")
for session in sessions:
    mode, corner = session.split("_")
    path = os.path.join(signoff, "timing", mode, corner, "sta.tsv")
    if not os.path.exists(path):
        sys.exit(f"change_slacks: no {path}")
    rows = {"setup": [], "hold": []}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[2] not in rows:
                continue
            slack, end, start = float(fields[4]), fields[5], fields[6]
            if register(end) in changed or register(start) in added:
                rows[fields[2]].append((slack, end, start))
    for check in ("setup", "hold"):
        if not rows[check]:
            sys.exit(f"change_slacks: no {check} path of the change in {path}")
        for slack, end, start in sorted(rows[check])[:3]:
            print(f"{mode:5s} {corner:6s} {check:5s} {slack * 1000:8.1f}  {end} <- {start}")
