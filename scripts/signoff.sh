#!/usr/bin/env bash
# Rebuilds both levels from synthesis to GDS, runs the sign-off command on every configuration and again with the release bars, and the project's checks.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/release
threads="${SIGNOFF_THREADS:-6}"
record="${SIGNOFF_RECORD:-}"
status=0

# The configurations, lanes before tops, two side by side: the 1,250 MHz
# grade and the 1,125 MHz grade of the same layouts.
LANES="tsb_lane_1250 tsb_lane"
TOPS="tsb_1250 tsb"

# Two sign-off runs go side by side. Each writes its exit code beside its log.
# $1 configuration, $2 log, then any further options
start_signoff() {
    local level="$1" log="$2"
    shift 2
    rm -f "$log.code"
    ( signoff run "signoff/$level.toml" -j "$threads" "$@" > "$log" 2>&1; echo $? > "$log.code" ) &
}

# $1 configuration, $2 log
judge_signoff() {
    local level="$1" log="$2"
    echo "sign-off: $level"
    grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) ' "$log"
    tail -n 1 "$log"
    if [ "$(cat "$log.code" 2>/dev/null)" != 0 ] || ! tail -n 1 "$log" | grep -q "SIGNOFF PASS"; then
        status=1
    fi
}

# LAYOUT
echo "layout of both levels"
if ! make layout-lane views layout-top > build/release/layout.log 2>&1; then
    tail -n 20 build/release/layout.log
    echo "SIGNOFF SCRIPT: the layout did not finish"
    exit 1
fi

# Checksums of the final layouts, to compare with other builds.
if ! make --no-print-directory layout-sums > build/release/layout_sums.txt 2>&1; then
    cat build/release/layout_sums.txt
    status=1
fi

# SIGN-OFF
# Each lane before its top: the top reads the lane's report for the levels
# check and its power. SIGNOFF_RECORD=--record renews runs/signoff.csv.
for pair in "$LANES" "$TOPS"; do
    for level in $pair; do
        start_signoff "$level" "build/release/$level.log" $record
    done
    wait
    for level in $pair; do
        judge_signoff "$level" "build/release/$level.log"
    done
done

# RELEASE BARS
# A release run compares its figures with the record, so it comes after the
# runs above, each in a folder of its own.
for pair in "$LANES" "$TOPS"; do
    for level in $pair; do
        start_signoff "$level" "build/release/$level.release.log" --release --out "build/release/$level"
    done
    wait
    for level in $pair; do
        judge_signoff "$level (release)" "build/release/$level.release.log"
    done
done

# The hand-off comes from both routed levels, and the checks read it.
echo "project checks"
if ! make handoff > build/release/handoff.log 2>&1; then
    tail -n 20 build/release/handoff.log
    status=1
fi
if ! make checks > build/release/checks.log 2>&1; then
    status=1
fi
grep -E '^(PASS|FAIL) ' build/release/checks.log
tail -n 1 build/release/checks.log
echo "project checks at the 1,125 MHz grade"
if ! make checks-1125 > build/release/checks-1125.log 2>&1; then
    status=1
fi
grep -E '^(PASS|FAIL) ' build/release/checks-1125.log
tail -n 1 build/release/checks-1125.log
if ! make model-figures > build/release/model_figures.log 2>&1; then
    tail -n 20 build/release/model_figures.log
    status=1
fi

# IR DROP
# The top's drop from the sign-off's own voltage files of both grades, then
# two partial sign-offs of the 1,250 MHz top that differ only in the lanes'
# power.
echo "IR drop of the top"
if ! make ir-report IR_RUNS="build/signoff/tsb_1250 build/signoff/tsb" > build/release/ir_report.log 2>&1; then
    tail -n 20 build/release/ir_report.log
    status=1
fi
if ! make ir-lanes > build/release/ir_lanes.log 2>&1; then
    tail -n 20 build/release/ir_lanes.log
    status=1
fi
tail -n 3 build/release/ir_lanes.log
echo "finished in $((SECONDS / 60)) min"
exit $status
