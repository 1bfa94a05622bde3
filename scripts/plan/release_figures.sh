#!/bin/bash
set -euo pipefail
: "${LAYOUT:?}" "${REL:?}" "${OUT:?}"
here=$(cd "$(dirname "$0")" && pwd)
cd "$here/../.."
mkdir -p "$OUT"

# TOP NETS OVER THE LANES AND SRAMS
# The slow libraries as the top's placement read them, with this build's lane views.
libs=$(grep -oP 'read_liberty -corner slow \K\S+' "$REL/tsb/logs/asap7/tsb/base/3_4_place_resized.log" \
  | sort -u | sed "s#^/.*/tsb_lane/views#$REL/tsb_lane/views#" | tr '\n' ' ')
PLAN_LIBS="$libs" PLAN_DB=$REL/tsb/results/asap7/tsb/base/6_final.odb \
  PLAN_SPEF=$REL/tsb/results/asap7/tsb/base/6_final.spef PLAN_SDC=constraints/tsb.func.sdc \
  PLAN_OUT=$OUT/over_blocks.tsv $LAYOUT scripts/plan/over_blocks.tcl > "$OUT/over_blocks.log" 2>&1

# SCAN CHAINS
PLAN_LANE_DB=$REL/tsb_lane/results/asap7/tsb_lane/base/6_final.odb \
  PLAN_TOP_DB=$REL/tsb/results/asap7/tsb/base/6_final.odb PLAN_OUT=$OUT/chain_lengths.tsv \
  $LAYOUT scripts/plan/chain_lengths.tcl > "$OUT/chain_lengths.log" 2>&1

head -4 "$OUT/over_blocks.tsv" | cut -f 1-10
grep "shift cycles" "$OUT/chain_lengths.log"
