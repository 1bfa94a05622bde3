#!/bin/sh
# Writes merged lane views with the two modes the wrong way round, so that
# the functional arcs stand under scan_en and the shift arcs under !scan_en.
# GRADES names the sets that are swapped (both unless given), and the other
# set is copied right from VIEWS. The check of the merged views must fail on
# every grade swapped, and on that alone:
#   tests/cases/models/swapped_modes.sh VIEWS OUT [GRADES]
#   make check-models MERGED_VIEWS=OUT
set -e
views=$1
out=$2
grades=${3:-1250 1125}
mkdir -p "$out"
for grade in 1250 1125; do
  case $grade in
    1250) set=modes; func=func;;
    1125) set=modes_1125; func=func_1125;;
  esac
  for corner in slow typical fast; do
    case " $grades " in
      *" $grade "*)
        python3 scripts/models/merge_modes.py --pin scan_en --library tsb_lane_${set}_$corner \
          --output "$out/tsb_lane_${set}_$corner.lib" \
          "$views/tsb_lane_shift_$corner.lib" "$views/tsb_lane_${func}_$corner.lib";;
      *)
        cp "$views/tsb_lane_${set}_$corner.lib" "$out/";;
    esac
  done
done
