#!/usr/bin/env python3
"""Writes a netlist that holds one instance of a Liberty view's cell, with every pin on a port of the same name."""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: boundary_wrapper.py VIEW.lib MODULE NETLIST.v")
    view, module, netlist = sys.argv[1:]
    with open(view) as handle:
        text = handle.read()
    cells = re.findall(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
    if len(cells) != 1:
        sys.exit(f"error: {view}: expected one cell, found {len(cells)}")

    # PORTS
    ports = {}
    for name, body in re.findall(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text):
        base, _, bit = name.partition("[")
        entry = ports.setdefault(base, [body, []])
        if bit:
            entry[1].append(int(bit.rstrip("]")))
    if not ports:
        sys.exit(f"error: {view}: no pins found")

    lines = [f"module {module} ({', '.join(ports)});"]
    for base, (direction, bits) in ports.items():
        width = f" [{max(bits)}:{min(bits)}]" if bits else ""
        lines.append(f"  {direction}{width} {base};")
    connections = ", ".join(f".{base}({base})" for base in ports)
    lines.append(f"  {cells[0]} u_model ({connections});")
    lines.append("endmodule")
    with open(netlist, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
