#!/usr/bin/env bash
# Rebuilds both levels from synthesis to GDS, and runs the sign-off command and the project's checks.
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

# Checksums of the final layouts, to compare with other builds.
if ! make --no-print-directory layout-sums > build/release/layout_sums.txt 2>&1; then
    cat build/release/layout_sums.txt
    status=1
fi

# The lane first: the top reads its report for the levels check and its power.
for level in tsb_lane tsb; do
    echo "sign-off: $level"
    run_signoff "$level" "build/release/$level.log" $record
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

# RELEASE BARS
# Nothing may be open. Each level gets a folder of its own, so the runs
# above stay for the checks and the records.
for level in tsb_lane tsb; do
    echo "release: $level"
    run_signoff "$level" "build/release/$level.release.log" --release --out "build/release/$level"
done
exit $status
