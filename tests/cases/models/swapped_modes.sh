#!/bin/sh
# Writes merged lane views with the two modes the wrong way round, so that
# the functional arcs stand under scan_en and the shift arcs under !scan_en.
# The check of the merged views must fail on them:
#   tests/cases/models/swapped_modes.sh VIEWS OUT
#   make check-models MERGED_VIEWS=OUT
set -e
views=$1
out=$2
mkdir -p "$out"
for corner in slow typical fast; do
  python3 scripts/models/merge_modes.py --pin scan_en --library tsb_lane_modes_$corner \
    --output "$out/tsb_lane_modes_$corner.lib" \
    "$views/tsb_lane_shift_$corner.lib" "$views/tsb_lane_func_$corner.lib"
done
