#!/usr/bin/env bash
# Usage: eqcheck.sh TOP WORK DATABASE STAGES "CLOCKS" SOURCES...
set -euo pipefail
top=$1 work=$2 database=$3 stages=$4 clocks=$5
shift 5
tools=$(dirname "$(realpath "$0")")

rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

lib_args=()
lib_list=()
for lib in $EQ_LIBS; do
  lib_args+=(--lib "$lib")
  lib_list+=("'$lib'")
done

# Hardened blocks and SRAMs stay boxes, compared at their pins.
box_args=()
for box in ${EQ_BLACKBOXES:-}; do
  box_args+=(--blackbox "$box")
done

gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
  --findings "$work/reference.found" -o "$work/in/reference.v" "$@" > "$work/reference.log" 2>&1
touch "$work/in/reference.v.boxes"

# Where the RTL leaves a value open (x, undriven, full_case), the netlist
# may take any value there.
claim="registers: paired"
if grep -Eqw '^(x|undriven|full_case|parallel_case)' "$work/reference.found"; then
  claim=$'mode: replace\ngolden_x: dont_care'
fi

EQ_DB=$database EQ_NETLIST=$work/in/netlist.v \
  $EQ_LAYOUT_SHELL "$tools/eqcheck_netlist.tcl" > "$work/netlist.log" 2>&1
cp -r "$(realpath "$stages")" "$work/in/stages"

clock_list=$(printf "'%s', " $clocks)
sed -e "s|@TOP@|$top|g" -e "s|@CLOCKS@|${clock_list%, }|" \
    -e "s|@LIBS@|$(IFS=,; echo "${lib_list[*]}")|" -e "s|@THREADS@|${EQ_THREADS:-8}|" \
    "$tools/eqcheck.job.in" > "$work/job.yaml"
echo "$claim" >> "$work/job.yaml"

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
