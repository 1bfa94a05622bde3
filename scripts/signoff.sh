#!/usr/bin/env bash
# Rebuilds both levels, runs the sign-off command on each and the project's own checks.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/release
threads="${SIGNOFF_THREADS:-8}"
record="${SIGNOFF_RECORD:-}"
status=0

echo "layout of both levels and the hand-off"
if ! make layout-lane views layout-top handoff > build/release/layout.log 2>&1; then
    tail -n 20 build/release/layout.log
    echo "SIGNOFF SCRIPT: the layout did not finish"
    exit 1
fi

# The lane first: the top reads its report for the levels check and its power.
for level in tsb_lane tsb; do
    echo "sign-off: $level"
    signoff run "signoff/$level.toml" -j "$threads" $record > "build/release/$level.log" 2>&1
    code=$?
    grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) ' "build/release/$level.log"
    tail -n 1 "build/release/$level.log"
    if [ $code -ne 0 ] || ! tail -n 1 "build/release/$level.log" | grep -q "SIGNOFF PASS"; then
        status=1
    fi
done

echo "project checks"
if ! make checks > build/release/checks.log 2>&1; then
    status=1
fi
grep -E '^(PASS|FAIL) ' build/release/checks.log
tail -n 1 build/release/checks.log

# The hand-off takes the capture table again, now timed on sign-off's own
# parasitics, and the cell counts are written for this run.
commit=$(git rev-parse --short HEAD)
if ! make handoff > build/release/handoff.log 2>&1 || \
   ! make cell-breakdown BREAKDOWN_RUN="make signoff at commit $commit" > build/release/cells.log 2>&1; then
    tail -n 20 build/release/handoff.log build/release/cells.log
    status=1
fi

# RELEASE BARS
# Nothing may be open. Each level gets a folder of its own, so the runs
# above stay for the checks and the records.
for level in tsb_lane tsb; do
    echo "release: $level"
    signoff run "signoff/$level.toml" -j "$threads" --release --out "build/release/$level" \
        > "build/release/$level.release.log" 2>&1
    code=$?
    grep -E '^(FAIL|ERROR|OPEN) ' "build/release/$level.release.log"
    tail -n 1 "build/release/$level.release.log"
    if [ $code -ne 0 ] || ! tail -n 1 "build/release/$level.release.log" | grep -q "SIGNOFF PASS"; then
        status=1
    fi
done
exit $status
