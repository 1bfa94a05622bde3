#!/usr/bin/env bash
# Runs each CI step in turn, keeps going after a failure, and ends with a count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
    local name="$1"
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name  $((SECONDS - start)) s"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

verdict() {
    # a signoff run passes here when its last line is a verdict other than FAIL or ERROR
    local log="$1"
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

signoff_step() {
    local name="$1"
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    signoff "$@" >"$log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && verdict "$log"; then
        passed=$((passed + 1))
        echo "PASS  $name  $((SECONDS - start)) s  $(tail -n 1 "$log")"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name  $((SECONDS - start)) s"
        grep -E '^(FAIL|ERROR|OPEN)' "$log" | head -n 20 | sed 's/^/    /'
        tail -n 3 "$log" | sed 's/^/    /'
    fi
}

for step_name in ${CI_STEPS:-function eco flow}; do
    case "$step_name" in
    function)
        signoff_step signoff-tsb_lane run signoff/tsb_lane.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff/tsb_lane
        signoff_step signoff-tsb run signoff/tsb.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff/tsb
        step latency-rtl make check-latency CHECK_LATENCY_BUILDS=rtl
        ;;
    eco)
        # the release 1.4 change: its patched copy, the bench at both levels,
        # and the top's mutants and coverage, whose RTL holds the lanes too
        step eco-tree make eco-tree
        signoff_step signoff-tsb_lane_eco run signoff/tsb_lane_eco.toml --only design,bench --out build/ci/signoff/tsb_lane_eco
        signoff_step signoff-tsb_eco run signoff/tsb_eco.toml --only design,bench,mutants,coverage --out build/ci/signoff/tsb_eco
        ;;
    flow)
        step lane-flow make ci-lane
        step lane-equivalence make equivalence-lane
        signoff_step early-tsb_lane run signoff/tsb_lane.toml --early build/tsb_lane/ci/placed.def --out build/ci/signoff/tsb_lane.early
        step floorplan-check make check-floorplan
        signoff_step early-tsb run signoff/tsb.toml --early build/tsb/synth/tsb.v --out build/ci/signoff/tsb.early
        ;;
    esac
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
