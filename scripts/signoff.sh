#!/usr/bin/env bash
# Rebuilds both levels from synthesis to GDS and the release 1.4 ECO, runs the sign-off command on every configuration and again with the release bars, and the project's checks.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/release
threads="${SIGNOFF_THREADS:-6}"
record="${SIGNOFF_RECORD:-}"
status=0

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

# RELEASE 1.4 ECO
# The change on revision B's routed lane, the lane's views from it, and the
# top's GDS with the new lane.
echo "ECO of the lane"
if ! make layout-eco views-eco layout-top-eco > build/release/eco.log 2>&1; then
    tail -n 20 build/release/eco.log
    echo "SIGNOFF SCRIPT: the ECO did not finish"
    exit 1
fi
sed -n '/^chosen/,/^nets touched/p' build/tsb_lane_eco/patch/applied.txt
if ! make equivalence-eco eco-timing check-top-frozen > build/release/eco_checks.log 2>&1; then
    tail -n 20 build/release/eco_checks.log
    status=1
fi
tail -n 2 build/tsb_lane_eco/equivalence/run.log
grep -E '^(PASS|FAIL)  top-frozen' build/release/eco_checks.log

# Checksums of the final layouts against the release build's.
if ! make --no-print-directory check-sums > build/release/layout_sums.txt 2>&1; then
    status=1
fi
grep -E '^(SUMS|DIFFERENT)' build/release/layout_sums.txt

# SIGN-OFF
# Each lane before its top: the top reads the lane's report for the levels
# check and its power. SIGNOFF_RECORD=--record renews runs/signoff.csv.
start_signoff tsb_lane build/release/tsb_lane.log $record
start_signoff tsb_lane_eco build/release/tsb_lane_eco.log $record
wait
judge_signoff tsb_lane build/release/tsb_lane.log
judge_signoff tsb_lane_eco build/release/tsb_lane_eco.log
start_signoff tsb build/release/tsb.log $record
start_signoff tsb_eco build/release/tsb_eco.log $record
wait
judge_signoff tsb build/release/tsb.log
judge_signoff tsb_eco build/release/tsb_eco.log

# RELEASE BARS
# A release run compares its figures with the record, so it comes after the
# runs above, each in a folder of its own.
for pair in "tsb_lane tsb_lane_eco" "tsb tsb_eco"; do
    for level in $pair; do
        start_signoff "$level" "build/release/$level.release.log" --release --out "build/release/$level"
    done
    wait
    for level in $pair; do
        judge_signoff "$level (release)" "build/release/$level.release.log"
    done
done

# The hand-off comes from the ECO'd lane and the top, and the checks read it.
echo "project checks on the ECO'd hierarchy"
if ! make handoff > build/release/handoff.log 2>&1; then
    tail -n 20 build/release/handoff.log
    status=1
fi
if ! make checks-eco > build/release/checks.log 2>&1; then
    status=1
fi
grep -E '^(PASS|FAIL) ' build/release/checks.log
tail -n 1 build/release/checks.log
if ! make model-figures-eco > build/release/model_figures.log 2>&1; then
    tail -n 20 build/release/model_figures.log
    status=1
fi
echo "finished in $((SECONDS / 60)) min"
exit $status
