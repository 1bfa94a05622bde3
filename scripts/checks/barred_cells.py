"""Holds the instances of a flat netlist to the barred cells of the kit and the level."""
import argparse
import fnmatch
import re
import sys

SHOWN = 5
KIT_CELL = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(?:L|R|SL))\b")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}
INSTANCE = re.compile(r"^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(", re.S)


def statements(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";", text)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def instances(path):
    found = []
    modules = 0
    for statement in statements(path):
        word = statement.split(None, 1)[0]
        if word == "module":
            modules += 1
        elif word in DECLARATIONS:
            continue
        else:
            # Escaped names end at white space, so the name is taken whole.
            match = INSTANCE.match(statement)
            if not match:
                sys.exit(f"error: {path}: cannot read '{statement[:80]}'")
            found.append((match.group(1), match.group(2)))
    if modules != 1:
        sys.exit(f"error: {path} has {modules} modules, not one flat module")
    if not found:
        sys.exit(f"error: {path} has no instances")
    return found


def rtl_cells(paths):
    cells = set()
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", " ", handle.read())
        cells.update(KIT_CELL.findall(text))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--kit", required=True, help="the kit's barred patterns")
    parser.add_argument("--own", default="", help="the level's own barred patterns")
    parser.add_argument("--rtl", nargs="*", default=[], help="sources whose kit cells are allowed")
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    patterns = [(pattern, "kit") for pattern in args.kit.split()]
    patterns += [(pattern, "level") for pattern in args.own.split()]
    if not patterns:
        sys.exit("error: no barred patterns given")
    allowed = rtl_cells(args.rtl)

    # MATCHES BY CELL
    barred = {}
    kept = {}
    cells = instances(args.netlist)
    for cell, name in cells:
        for pattern, source in patterns:
            if fnmatch.fnmatchcase(cell, pattern):
                target = kept if cell in allowed else barred
                target.setdefault(cell, (pattern, source, []))[2].append(name)
                break

    print(f"{args.level}: {args.netlist}, {len(cells)} instances, {len(patterns)} barred patterns")
    for cell, (pattern, source, names) in sorted(kept.items()):
        print(f"  allowed {cell:24s} {len(names):6d}  instantiated in the RTL, matches {pattern}")
    total = 0
    for cell, (pattern, source, names) in sorted(barred.items(), key=lambda item: (-len(item[1][2]), item[0])):
        total += len(names)
        more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
        print(f"  barred  {cell:24s} {len(names):6d}  {source} {pattern}: {' '.join(names[:SHOWN])}{more}")
    if total:
        print(f"{args.level}: BARRED CELLS FAIL, {total} instances of {len(barred)} barred cells")
        sys.exit(1)
    print(f"{args.level}: BARRED CELLS PASS")


if __name__ == "__main__":
    main()
