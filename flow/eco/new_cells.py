#!/usr/bin/env python3
"""Lists the cells of the ECO's DEF that the start DEF lacks, fill aside."""
import re
import sys


def components(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS")
    cells = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
        cells[match.group(1)] = match.group(2)
    return cells


start = components(sys.argv[1])
final = components(sys.argv[2])
for name in sorted(set(final) - set(start)):
    master = final[name]
    if not master.startswith(("FILLER", "DECAP")):
        print(name, master)
