import csv, statistics, sys
from collections import Counter, defaultdict

rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
top = int(sys.argv[2]) if len(sys.argv) > 2 else 15

# BY CLASS AND REASON
print("class\treason\tbuffers")
for (cls, reason), n in sorted(Counter((r["class"], r["reason"]) for r in rows).items()):
    print(f"{cls}\t{reason}\t{n}")

# BY DRIVER AND SINK UNITS
for cls in ("placement", "design", "hold"):
    groups = defaultdict(list)
    for r in rows:
        if r["class"] == cls:
            groups[(r["driver_unit"], r["sink_units"])].append(r)
    total = sum(len(v) for v in groups.values())
    print(f"\n{cls} buffers: {total}\ndriver -> sinks\tbuffers\tnets\thpwl med\thpwl max\tfarthest sink med\tfarthest max")
    rest = 0
    for i, ((d, s), v) in enumerate(sorted(groups.items(), key=lambda kv: -len(kv[1]))):
        if i >= top:
            rest += len(v)
            continue
        h = [float(r["hpwl_um"]) for r in v]
        f = [float(r["farthest_um"]) for r in v]
        print(f"{d} -> {s}\t{len(v)}\t{len({r['driver'] for r in v})}\t{statistics.median(h):.1f}\t{max(h):.1f}"
              f"\t{statistics.median(f):.1f}\t{max(f):.1f}")
    print(f"(other groups)\t{rest}")

# HOLD BUFFERS BY SRAM PIN KIND
print("\nhold buffers reaching SRAM input pins (through added buffers), by pin kind")
kinds = Counter()
for r in rows:
    if r["class"] == "hold":
        sram = sorted({k for k in r["sink_kinds"].split(",") if k.startswith("SRAM")})
        kinds["+".join(sram) or "no SRAM pin"] += 1
for k, n in kinds.most_common():
    print(f"{k}\t{n}")
