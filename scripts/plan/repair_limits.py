import csv, re, statistics, sys
from collections import Counter

# BROKEN LIMITS BY PIN
prefix = sys.argv[1]
broken = {}
section = None
for line in open(prefix + "_checks.rpt"):
    m = re.match(r"^max (slew|capacitance|fanout)", line)
    if m:
        section = m.group(1)
    elif "VIOLATED" in line and section:
        broken.setdefault(line.split()[0], set()).add(section)

# RESTORED NETS BY LIMIT
counts, lengths, by_driver = Counter(), {}, {}
for row in csv.DictReader(open(prefix + "_nets.tsv"), delimiter="\t"):
    limits = set()
    for pin in row["pins"].split():
        limits |= broken.get(pin, set())
    key = "+".join(sorted(limits)) or "none"
    by_driver[row["driver"]] = key
    counts[key] += 1
    lengths.setdefault(key, []).append((float(row["hpwl_um"]), int(row["fanout"])))
print("limits broken\tnets\tmedian_hpwl_um\tmax_hpwl_um\tmedian_fanout\tmax_fanout")
for key, n in counts.most_common():
    h = [x for x, _ in lengths[key]]
    f = [y for _, y in lengths[key]]
    print(f"{key}\t{n}\t{statistics.median(h):.1f}\t{max(h):.1f}\t{statistics.median(f):.0f}\t{max(f)}")

# PLACEMENT BUFFERS BY GROUP
# A buffer takes the limits of the restored net with its synthesis driver.
if len(sys.argv) > 2:
    groups = {}
    for row in csv.DictReader(open(sys.argv[2]), delimiter="\t"):
        if row["class"] == "placement":
            group = groups.setdefault(f"{row['driver_unit']} -> {row['sink_units']}", Counter())
            group[by_driver.get(row["driver"], "not matched")] += 1
    print("\nplacement buffers by group and limit broken")
    total = Counter()
    for name, group in sorted(groups.items(), key=lambda kv: -sum(kv[1].values())):
        total.update(group)
        print(f"{name}\t{sum(group.values())}\t" + ", ".join(f"{k} {n}" for k, n in group.most_common()))
    print("all\t" + str(sum(total.values())) + "\t" + ", ".join(f"{k} {n}" for k, n in total.most_common()))
