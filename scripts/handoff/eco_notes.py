import argparse
import json
import re
import sys

# NETS OF A DEF
def def_nets(path):
    nets = {}
    name = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                name = line.split()[1]
                nets[name] = []
            elif name is not None:
                nets[name].append(" ".join(line.split()))
    if not nets:
        sys.exit(f"eco_notes: {path} has no routed nets")
    return nets


def changed_nets(start, final):
    return [name for name in sorted(set(start) | set(final)) if start.get(name) != final.get(name)]


def read_masks(path):
    rows = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["layer", "name", "changed"] or not lines[-1].startswith("changed: "):
        sys.exit(f"eco_notes: {path} is not a mask comparison")
    for line in lines[1:-1]:
        fields = line.split("\t")
        if len(fields) != 5 or fields[2] not in ("yes", "no"):
            sys.exit(f"eco_notes: {path}: unread line: {line}")
        rows.append(fields)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--applied", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--masks", required=True)
    options = parser.parse_args()

    with open(options.change) as handle:
        change = json.load(handle)
    with open(options.applied) as handle:
        applied = handle.read()
    chosen = re.search(r"^chosen: choice \d+, group (\d+), (nor|nand) of (\S+) and (\S+)$", applied, re.M)
    used = re.findall(r"^spare (\S+) (\S+) at (\S+) (\S+)$", applied, re.M)
    moves = re.findall(r"^moved (\S+) from (\S+) to (\S+)$", applied, re.M)
    if chosen is None or len(used) != 2 or not moves:
        sys.exit(f"eco_notes: {options.applied} does not record the spares and moves")
    group, kind, select_net, block_net = chosen.groups()

    spares = []
    with open(options.spares) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("instance\t"):
                continue
            spares.append(line.split("\t")[0])
    used_names = {name for name, *_ in used}
    left = [name for name in spares if name not in used_names and not name.endswith("_tie")]
    if len(left) + len(used_names) + sum(1 for n in spares if n.endswith("_tie")) != len(spares):
        sys.exit("eco_notes: a used spare is not in the spare list")

    nets = changed_nets(def_nets(options.start), def_nets(options.final))
    masks = read_masks(options.masks)

    select = change["select"]["name"]
    block = change["block"]["name"]
    if kind == "nor":
        functions = {f"spare_{group}_nor": f"eco_select = NOR2({select_net}, {block_net}): {select}, "
                                            f"held off by {block}",
                     f"spare_{group}_inv": "eco_select_n = INV(eco_select)"}
    else:
        functions = {f"spare_{group}_nand": f"eco_select_n = NAND2({select_net}, {block_net}): {select}, "
                                             f"held off by {block}, inverted",
                     f"spare_{group}_inv": "eco_select = INV(eco_select_n)"}

    print("RELEASE 1.4 ECO OF TSB_LANE")
    print()
    print("Spare cells used")
    print("instance\tmaster\tx_um\ty_um\tnew function")
    for name, master, x, y in used:
        print(f"{name}\t{master}\t{x}\t{y}\t{functions[name]}")
    print()
    print("Pins moved")
    for pin, old, new in moves:
        print(f"{pin}\tfrom {old}\tto {new}")
    print()
    print(f"Spare cells left: {len(left)} of {len(left) + len(used_names)} (tie cells not counted)")
    for name in left:
        print(f"  {name}")
    print()
    print("Mask layers changed (XOR of the start and final GDS)")
    print("layer\tpolygons\tarea_um2")
    for number, name, changed, polygons, area in masks:
        if changed == "yes":
            print(f"{name}\t{polygons}\t{area}")
    print("Mask layers unchanged: " + " ".join(name for number, name, changed, *_ in masks if changed == "no"))
    print()
    print(f"Nets routed again: {len(nets)}: {' '.join(nets)}")


if __name__ == "__main__":
    main()
