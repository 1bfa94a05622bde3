#!/usr/bin/env python3
"""Compares the endpoint slacks of two timing sessions and fails on any difference."""
import sys

TOLERANCE_PS = 0.01


def read(path):
    slacks = {}
    disabled = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["ENDPOINT"]:
                if len(words) != 4:
                    sys.exit(f"error: {path}: cannot read '{line.strip()}'")
                slacks[(words[1], words[2])] = float(words[3])
            elif words[:1] == ["CONDITION_DISABLED"]:
                disabled = int(words[1])
    if not slacks or disabled is None:
        sys.exit(f"error: {path} has no endpoints, so its session failed")
    return slacks, disabled


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_endpoints.py MERGED.log SINGLE.log")
    merged, disabled = read(sys.argv[1])
    single, _ = read(sys.argv[2])
    missing = sorted(set(single) - set(merged))
    extra = sorted(set(merged) - set(single))
    differ = sorted(key for key in set(merged) & set(single) if abs(merged[key] - single[key]) > TOLERANCE_PS)
    print(f"{sys.argv[1]}: {len(merged)} endpoint slacks, {disabled} lane arcs off by their condition")
    for side, pin in missing[:10]:
        print(f"  only with the mode's own view: {side} {pin}")
    for side, pin in extra[:10]:
        print(f"  only with the merged view: {side} {pin}")
    for key in differ[:10]:
        print(f"  {key[0]} {key[1]}: merged {merged[key]:.3f}, mode's own view {single[key]:.3f}")
    if missing or extra or differ:
        print(f"MERGED VIEW FAIL: {len(missing)} missing, {len(extra)} extra, {len(differ)} different")
        sys.exit(1)
    print("MERGED VIEW PASS")


if __name__ == "__main__":
    main()
