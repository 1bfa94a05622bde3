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


# With --eco, the release 1.4 ECO's lane and the top's GDS with it.
ECO_LEVELS = [
    ("tsb_lane_eco", "tsb_lane_eco/final/tsb_lane.def", "tsb_lane_eco/final/6_final.gds"),
    ("tsb_eco", "tsb_eco/final/tsb.def", "tsb_eco/final/6_final.gds"),
]

arguments = [argument for argument in sys.argv[1:] if argument != "--eco"]
root = arguments[0] if arguments else "build"
for level, def_path, gds_path in ECO_LEVELS if "--eco" in sys.argv else LEVELS:
    def_path = os.path.join(root, def_path)
    gds_path = os.path.join(root, gds_path)
    for path in (def_path, gds_path):
        if not os.path.exists(path):
            sys.exit(f"layout_sums: {path} is missing")
    print(f"{level:9} def {file_sum(def_path)}")
    print(f"{level:9} gds {file_sum(gds_path)}")
    print(f"{level:9} gds-undated {gds_sum(gds_path)}")
