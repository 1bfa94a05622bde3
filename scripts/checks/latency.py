"""Sums the latency traces of the bench runs of one build and holds them to the specification."""
import re
import sys

TRIGGER = 4
SAMPLES = 1028
PORTS = 1024

build, logs = sys.argv[1], sys.argv[2:]
if not logs:
    sys.exit(f"{build}: no run logs")

patterns = {
    "trigger": re.compile(r"^trigger latency: min (\d+) max (\d+) cycles over (\d+) triggers, "
                          r"lanes [\d,]+ \((\d+)/(\d+)/(\d+)/(\d+)\), (\d+) not traced"),
    "samples": re.compile(r"^smp_data latency: min (\d+) max (\d+) cycles over (\d+) words, (\d+) ambiguous"),
    "ports": re.compile(r"^trig_out to smp_data: min (\d+) max (\d+) cycles over (\d+) triggers, (\d+) not traced"),
}
expected = {"trigger": TRIGGER, "samples": SAMPLES, "ports": PORTS}
empty = {
    "trigger": re.compile(r"^trigger latency: no trigger traced"),
    "samples": re.compile(r"^smp_data latency: no word traced"),
    "ports": re.compile(r"^trig_out to smp_data: no trigger traced"),
}

failed = []
totals = {name: [None, None, 0] for name in patterns}
lanes = [0, 0, 0, 0]
for log in logs:
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    if not any(line.startswith("BENCH PASS") for line in lines):
        failed.append(f"{log}: no BENCH PASS")
    for name, pattern in patterns.items():
        found = [pattern.match(line) for line in lines]
        found = [match for match in found if match]
        if not found:
            if not any(empty[name].match(line) for line in lines):
                failed.append(f"{log}: no {name} trace line")
            continue
        low, high, count = (int(found[-1][index]) for index in (1, 2, 3))
        if low != expected[name] or high != expected[name]:
            failed.append(f"{log}: {name} latency {low} to {high}, not {expected[name]}")
        total = totals[name]
        total[0] = low if total[0] is None else min(total[0], low)
        total[1] = high if total[1] is None else max(total[1], high)
        total[2] += count
        if name == "trigger":
            for lane in range(4):
                lanes[lane] += int(found[-1][4 + lane])

for name, (low, high, count) in totals.items():
    if count == 0:
        failed.append(f"{build}: no {name} traced in any run")
for lane, count in enumerate(lanes):
    if count == 0:
        failed.append(f"{build}: no trigger traced from lane {lane}")

print(f"{build}: {len(logs)} runs")
print(f"  lanes to trig_out     min {totals['trigger'][0]} max {totals['trigger'][1]} cycles, "
      f"{totals['trigger'][2]} triggers (lanes {'/'.join(map(str, lanes))})")
print(f"  lanes to smp_data     min {totals['samples'][0]} max {totals['samples'][1]} cycles, {totals['samples'][2]} words")
print(f"  trig_out to smp_data  min {totals['ports'][0]} max {totals['ports'][1]} cycles, {totals['ports'][2]} triggers")
for line in failed:
    print(f"  {line}")
sys.exit(1 if failed else 0)
