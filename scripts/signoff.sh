#!/usr/bin/env bash
# Rebuilds release 1.0, applies the release 1.1 ECO, and runs the sign-off command and the project's checks.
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

# RELEASE 1.0
echo "layout of both levels"
if ! make layout-lane views layout-top > build/release/layout.log 2>&1; then
    tail -n 20 build/release/layout.log
    echo "SIGNOFF SCRIPT: the layout did not finish"
    exit 1
fi

# The lane first: the top reads its report for the levels check and its power.
for level in tsb_lane tsb; do
    echo "sign-off: $level"
    run_signoff "$level" "build/release/$level.log" $record
done

# RELEASE 1.1
# The ECO starts from the routed 1.0 top that make has just rebuilt.
echo "ECO: release 1.1 on the 1.0 top"
if ! make layout-eco check-eco-except equivalence-eco > build/release/eco.log 2>&1; then
    tail -n 20 build/release/eco.log
    echo "SIGNOFF SCRIPT: the ECO did not finish"
    exit 1
fi
grep -E "^(registers|cells|repair|nets|fill|PASS|FAIL)" build/release/eco.log
grep "Verdict" build/tsb_eco/equivalence/run.log | sed 's/.*Verdict: //' | cut -c1-60

# Checksums of the final layouts, to compare with other builds.
if ! make --no-print-directory layout-sums > build/release/layout_sums.txt 2>&1; then
    cat build/release/layout_sums.txt
    status=1
fi

echo "sign-off: tsb_eco"
run_signoff tsb_eco build/release/tsb_eco.log $record

# The hand-off of release 1.1 comes from the ECO'd top and the unchanged
# lane, and the checks read it.
echo "project checks on the ECO'd top"
if ! make handoff-eco > build/release/handoff.log 2>&1; then
    tail -n 20 build/release/handoff.log
    status=1
fi
if ! make checks-eco > build/release/checks.log 2>&1; then
    status=1
fi
grep -E '^(PASS|FAIL) ' build/release/checks.log
tail -n 1 build/release/checks.log
if ! make eco-paths > build/release/paths.log 2>&1; then
    tail -n 20 build/release/paths.log
    status=1
fi

# RELEASE BARS
# Nothing may be open. Each level gets a folder of its own, so the runs
# above stay for the checks and the records.
for level in tsb_lane tsb_eco; do
    echo "release: $level"
    run_signoff "$level" "build/release/$level.release.log" --release --out "build/release/$level"
done
exit $status
