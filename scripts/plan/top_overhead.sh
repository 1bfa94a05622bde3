#!/bin/bash
set -euo pipefail
: "${LAYOUT:?}" "${TIMER:?}" "${REL:?}" "${OUT:?}"
LEVEL=${LEVEL:-tsb}
here=$(cd "$(dirname "$0")" && pwd)
res=$REL/tsb/results/asap7/tsb/base
kit=$FLOW_HOME/platforms/asap7
mkdir -p "$OUT"

# REPAIR BUFFERS AND THEIR LAYERS
PLAN_SYNTH_DB=$res/1_synth.odb PLAN_PLACED_DB=$res/3_place.odb PLAN_DB=$res/6_final.odb \
  PLAN_OUT=$OUT/buffers.tsv $LAYOUT "$here/top_buffers.tcl" > "$OUT/buffers.log" 2>&1
python3 "$here/top_buffers.py" "$OUT/buffers.tsv" > "$OUT/buffers.txt"
python3 "$here/net_layers.py" "$REL/tsb/final/tsb.def" "$OUT/buffers.tsv" > "$OUT/layers.txt"
python3 "$here/net_layers.py" "$REL/tsb/final/tsb.def" "$OUT/buffers.tsv" 100 > "$OUT/layers_100um.txt"

# LIMITS AT PLACEMENT
# The slow libraries as placement read them.
libs=$(grep -oP 'read_liberty -corner slow \K\S+' "$REL/tsb/logs/asap7/tsb/base/3_4_place_resized.log" \
  | sort -u | sed "s#^/.*/tsb_lane/views#$REL/tsb_lane/views#" | tr '\n' ' ')
PLAN_LIBS="$libs" PLAN_DB=$res/3_3_place_gp.odb PLAN_SDC=$res/3_place.sdc PLAN_RC=$kit/setRC.tcl \
  PLAN_REMOVE='rebuffer*' PLAN_OUT=$OUT/limits $LAYOUT "$here/repair_limits.tcl" > "$OUT/limits.log" 2>&1
python3 "$here/repair_limits.py" "$OUT/limits" "$OUT/buffers.tsv" > "$OUT/limits.txt"

# SRAM HOLD AT FF
# Sign-off's own libraries for its FF session, with the lane views of this build.
so=$REL/signoff/$LEVEL
libs=$(sed -n 's/^set ::so::libs \[list \(.*\)\]$/\1/p' "$so/timing/func/FF/sta.tcl" | tr -d '"' \
  | sed "s#/[^ ]*/tsb_lane/views#$REL/tsb_lane/views#g")
PLAN_LIBS="$libs" PLAN_DB=$so/layout/final.odb PLAN_SPEF=$so/parasitics/FF.spef \
  PLAN_SDC=$so/timing/func/FF/effective.sdc PLAN_OUT=$OUT/sram_hold_FF.rpt \
  $TIMER "$here/sram_hold.tcl" > "$OUT/sram_hold.log" 2>&1
python3 "$here/sram_hold.py" "$OUT/sram_hold_FF.rpt" "$OUT/sram_hold_FF.tsv" > "$OUT/sram_hold_FF.txt"
