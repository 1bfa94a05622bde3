import hashlib
import os
import struct
import sys

# LAYOUT CHECKSUMS
# sha256 of each level's final DEF and GDS. The GDS writer stamps the time
# into each library and structure header, so the GDS sum is also given
# with those dates set to zero, which two builds of one layout share.
LEVELS = [
    ("tsb_lane", "tsb_lane/final/tsb_lane.def", "tsb_lane/final/6_final.gds"),
    ("tsb", "tsb/final/tsb.def", "tsb/final/6_final.gds"),
]
DATED_RECORDS = {0x0102, 0x0502}   # BGNLIB, BGNSTR


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    at = 0
    ended = False
    while at < len(data):
        if at + 4 > len(data):
            sys.exit(f"layout_sums: {path} ends inside a record header")
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4 or at + length > len(data):
            sys.exit(f"layout_sums: {path} has a bad record at byte {at}")
        record = data[at:at + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        at += length
        if kind == 0x0400:         # ENDLIB
            ended = True
            break
    if not ended:
        sys.exit(f"layout_sums: {path} has no end of library")
    return digest.hexdigest()


# With --expect FILE, every DEF and undated GDS line of FILE must match.
arguments = sys.argv[1:]
expect = None
if "--expect" in arguments:
    at = arguments.index("--expect")
    if at + 1 >= len(arguments):
        sys.exit("layout_sums: --expect needs a file")
    expect = arguments[at + 1]
    del arguments[at:at + 2]
root = arguments[0] if arguments else "build"

lines = []
for level, def_path, gds_path in LEVELS:
    def_path = os.path.join(root, def_path)
    gds_path = os.path.join(root, gds_path)
    for path in (def_path, gds_path):
        if not os.path.exists(path):
            sys.exit(f"layout_sums: {path} is missing")
    lines.append((level, "def", file_sum(def_path)))
    lines.append((level, "gds", file_sum(gds_path)))
    lines.append((level, "gds-undated", gds_sum(gds_path)))
for level, kind, value in lines:
    print(f"{level:9} {kind} {value}")
if expect is None:
    sys.exit(0)

# COMPARE
wanted = {}
with open(expect) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if len(fields) != 3 or fields[1] not in ("def", "gds-undated"):
            sys.exit(f"layout_sums: {expect} line {number} is not 'LEVEL def|gds-undated SUM'")
        wanted[(fields[0], fields[1])] = fields[2]
levels = {level for level, _, _ in lines}
compared = 0
differ = 0
for level, kind, value in lines:
    if kind == "gds":
        continue
    if (level, kind) not in wanted:
        print(f"DIFFERENT {level} {kind}: {expect} has no sum for it")
        differ += 1
        compared += 1
        continue
    compared += 1
    if wanted[(level, kind)] != value:
        print(f"DIFFERENT {level} {kind}: {value[:12]}, expected {wanted[(level, kind)][:12]}")
        differ += 1
for level, kind in wanted:
    if level in levels and (level, kind) not in {(l, k) for l, k, _ in lines}:
        print(f"DIFFERENT {level} {kind}: not measured")
        differ += 1
        compared += 1
if differ or compared == 0:
    print(f"SUMS FAIL: {differ} of {compared} differ")
    sys.exit(1)
print(f"SUMS PASS: {compared} of {compared} as in {expect}")
