# A draw whose report counts one stock rule as broken, as the sign-off
# command would give a rule that stock blocks keep. The window cut-outs are
# linked, not copied.
import json
import os
import shutil
import sys

source, rule, scratch = sys.argv[1:]
if os.path.exists(scratch):
    shutil.rmtree(scratch)
os.makedirs(os.path.join(scratch, "drc"))
for name in os.listdir(os.path.join(source, "drc")):
    if name.endswith(".gds"):
        os.symlink(os.path.abspath(os.path.join(source, "drc", name)), os.path.join(scratch, "drc", name))
shutil.copy(os.path.join(source, "drc", "violations.txt"), os.path.join(scratch, "drc", "violations.txt"))

with open(os.path.join(source, "drc", "violations.txt")) as handle:
    count = sum(1 for line in handle if line.split()[:1] == [rule])
if count == 0:
    sys.exit(f"drc_other_rule: {rule} has no marker in {source}")

with open(os.path.join(source, "report.json")) as handle:
    report = json.load(handle)
check = report["checks"]["drc"]
check["status"] = "fail"
check["items"].append({"name": f"rule/{rule}", "status": "fail", "text": f"{count} markers"})
check["figures"]["drc_violations"]["value"] = count
check["figures"]["drc_stock_markers"]["value"] -= count
with open(os.path.join(scratch, "report.json"), "w") as handle:
    json.dump(report, handle, indent=1)
