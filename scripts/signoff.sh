#!/usr/bin/env bash
# Rebuilds both levels from synthesis to GDS and the release 1.4 ECO, and runs the sign-off command with its release bars and the project's checks.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/release
threads="${SIGNOFF_THREADS:-8}"
record="${SIGNOFF_RECORD:-}"
status=0

# $1 configuration, $2 log, then any further options
run_signoff() {
    local level="$1" log="$2"
    shift 2
    signoff run "signoff/$level.toml" -j "$threads" "$@" > "$log" 2>&1
    local code=$?
    grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) ' "$log"
    tail -n 1 "$log"
    if [ $code -ne 0 ] || ! tail -n 1 "$log" | grep -q "SIGNOFF PASS"; then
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

# SIGN-OFF WITH THE RELEASE BARS
# Each lane before its top: the top reads the lane's report for the levels
# check and its power. A release run is a whole sign-off run in which
# nothing may be open.
for level in tsb_lane tsb tsb_lane_eco tsb_eco; do
    echo "sign-off: $level"
    run_signoff "$level" "build/release/$level.log" --release $record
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
