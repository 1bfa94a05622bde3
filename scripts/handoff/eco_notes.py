import argparse
import json
import re
import sys
from collections import Counter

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


# A via counts on its own cut layer and on the metals above and below it,
# since its landings are drawn on both.
def layers_of(segment):
    layers = set()
    metal = re.search(r"(?:ROUTED|NEW) (M\d)\b", segment)
    via = re.search(r"\bVIA(\d)(\d)", segment)
    if via:
        low, high = via.groups()
        layers |= {f"M{low}", f"V{low}", f"M{high}"}
    elif metal:
        layers.add(metal.group(1))
    return layers


def changed_layers(start, final):
    counts = Counter()
    nets = []
    for name in sorted(set(start) | set(final)):
        before = Counter(start.get(name, [])[1:] if start.get(name) else [])
        after = Counter(final.get(name, [])[1:] if final.get(name) else [])
        if start.get(name) == final.get(name):
            continue
        nets.append(name)
        for segment in (before - after) + (after - before):
            for layer in layers_of(segment):
                counts[layer] += 1
    return counts, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--applied", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--spares", required=True)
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

    start = def_nets(options.start)
    final = def_nets(options.final)
    counts, nets = changed_layers(start, final)
    order = [f"{kind}{index}" for index in range(1, 10) for kind in ("M", "V")]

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
    print("Mask layers changed (shapes added or removed)")
    for layer in order:
        if counts[layer]:
            print(f"  {layer}\t{counts[layer]}")
    print("Mask layers unchanged: " + " ".join(layer for layer in order if not counts[layer]))
    print()
    print(f"Nets routed again: {len(nets)}: {' '.join(nets)}")


if __name__ == "__main__":
    main()
