#!/usr/bin/env python3
"""Writes the sign-off exceptions of the frozen 1.0 layout from the ECO's
record: the flops that the change adds and the cells that it leaves dead."""
import sys


def main():
    record, output = sys.argv[1], sys.argv[2]
    added = []
    removed = []
    with open(record) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["clock"]:
                added.append(words[1].replace("\\", ""))
            elif words[:1] == ["removed"]:
                removed.append((words[1].replace("\\", ""), words[2]))
    if not added or not removed:
        sys.exit(f"frozen_except: no added flop or removed cell in {record}")

    lines = [
        "# Written by flow/eco/frozen_except.py from the ECO's record; make",
        "# check-eco-except fails when a rebuild gives other names.",
        "[frozen]",
        "except = [",
        "  # Flops of the new HOLDOFF bits 31:16 in u_command, and of holdoff_reg",
        "  # and remaining bits 31:16 in u_trigger. Each joins the clock tree at a",
        "  # leaf and a scan chain, so the tree gains a sink.",
    ]
    for name in sorted(added):
        lines.append(f'  "{name}",')
    lines += [
        "  # Gates and buffers of release 1.0 that fed only the old next-state",
        "  # logic of u_command.response_data[31:16] and u_trigger.blocked. Those",
        "  # registers now read the new cones, so these cells have no load left",
        "  # and are removed.",
    ]
    for name, master in sorted(removed):
        lines.append(f'  "{name}",  # {master}')
    lines.append("]")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{output}: {len(added)} added flops, {len(removed)} removed cells")


if __name__ == "__main__":
    main()
