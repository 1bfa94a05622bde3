import re, statistics, sys
from collections import defaultdict

KINDS = [("addr_in", "address"), ("raddr_in", "address"), ("waddr_in", "address"), ("wd_in", "data in"), ("wdata_in", "data in"),
         ("w_mask_in", "write mask"), ("wmask_in", "write mask"), ("we_in", "write enable"),
         ("wen_in", "write enable"), ("ce_in", "chip enable"), ("ren_in", "chip enable")]

# PATHS
paths = []
ps = lambda text: 1000 * float(text)
for block in open(sys.argv[1]).read().split("Startpoint: ")[1:]:
    lines = block.splitlines()
    data, capture = block.split("data arrival time", 1)
    p = {"start": lines[0].split()[0], "holds": len(re.findall(r"\shold\d+/", data))}
    clk = re.findall(r"^\s*\S+\s+(\S+) \^ (\S+)/CLK \(", data, re.M)
    p["launch_clk"] = ps(clk[-1][0]) if clk else float("nan")
    end = re.findall(r"^\s*\S+\s+(\S+) [v^] (\S+)/(\S+) \(fake", data, re.M)[-1]
    p["arrival"], p["macro"], p["pin"] = ps(end[0]), end[1], end[2]
    p["kind"] = next((k for s, k in KINDS if p["pin"].startswith(s)), "other")
    p["sram_clk"] = ps(re.findall(r"^\s*\S+\s+(\S+) \^ \S+/[rw]?clk \(fake", capture, re.M)[-1])
    crpr = re.search(r"^\s*(\S+)\s+\S+\s+clock reconvergence pessimism", capture, re.M)
    p["crpr"] = ps(crpr.group(1)) if crpr else 0.0
    p["hold"] = ps(re.search(r"^\s*(\S+)\s+\S+\s+library hold time", capture, re.M).group(1))
    p["slack"] = ps(re.search(r"^\s*(\S+)\s+slack", capture, re.M).group(1))
    paths.append(p)

# PATH TABLE
if len(sys.argv) > 2:
    with open(sys.argv[2], "w") as out:
        keys = ["macro", "pin", "kind", "start", "launch_clk", "sram_clk", "crpr", "hold", "arrival", "slack", "holds"]
        out.write("\t".join(keys) + "\n")
        for p in paths:
            out.write("\t".join(str(p[k]) for k in keys) + "\n")

# BY SRAM AND PIN KIND
med = statistics.median
groups = defaultdict(list)
for p in paths:
    groups[(p["macro"].split(".")[0], p["kind"])].append(p)
print("unit\tpin kind\tpins\twith hold buffers\tlaunch clk (med)\tSRAM clk (med)\tSRAM-launch (med/min/max)\tless CRPR (med)\thold req\tslack (med/min)")
for (unit, kind), ps in sorted(groups.items()):
    skew = [p["sram_clk"] - p["launch_clk"] for p in ps]
    print(f"{unit}\t{kind}\t{len(ps)}\t{sum(p['holds'] > 0 for p in ps)}\t{med([p['launch_clk'] for p in ps]):.1f}\t"
          f"{med([p['sram_clk'] for p in ps]):.1f}\t{med(skew):.1f}/{min(skew):.1f}/{max(skew):.1f}\t"
          f"{med([s + p['crpr'] for s, p in zip(skew, ps)]):.1f}\t{med([p['hold'] for p in ps]):.1f}\t{med([p['slack'] for p in ps]):.1f}/{min(p['slack'] for p in ps):.1f}")
