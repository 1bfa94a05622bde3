#!/usr/bin/env bash
# Runs the CI groups side by side, each step in turn within its group, and ends with a count.
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci/results
mkdir -p build/ci/results
start_all=$SECONDS

# Three groups run at once, so each sign-off run gets a third of the cores.
cores=$(nproc)
threads=$(( cores / 3 ))
[ "$threads" -ge 2 ] || threads=2

# $1 group, $2 step, then the command
step() {
    local group="$1" name="$2"
    shift 2
    local log="build/ci/$name.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "PASS  $name  $((SECONDS - start)) s" >> "build/ci/results/$group.txt"
    else
        {
            echo "FAIL  $name  $((SECONDS - start)) s"
            tail -n 25 "$log" | sed 's/^/    /'
        } >> "build/ci/results/$group.txt"
    fi
}

verdict() {
    # a signoff run passes here when its last line is a verdict other than FAIL or ERROR
    local log="$1"
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

signoff_step() {
    local group="$1" name="$2"
    shift 2
    local log="build/ci/$name.log"
    local start=$SECONDS
    signoff "$@" -j "$threads" >"$log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && verdict "$log"; then
        echo "PASS  $name  $((SECONDS - start)) s  $(tail -n 1 "$log")" >> "build/ci/results/$group.txt"
    else
        {
            echo "FAIL  $name  $((SECONDS - start)) s"
            grep -E '^(FAIL|ERROR|OPEN)' "$log" | head -n 20 | sed 's/^/    /'
            tail -n 3 "$log" | sed 's/^/    /'
        } >> "build/ci/results/$group.txt"
    fi
}

run_group() {
    case "$1" in
    function)
        signoff_step function signoff-tsb_lane_1250 run signoff/tsb_lane_1250.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff/tsb_lane_1250
        signoff_step function signoff-tsb_1250 run signoff/tsb_1250.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff/tsb_1250
        step function latency-rtl make check-latency CHECK_LATENCY_BUILDS=rtl
        step function restart make check-restart
        step function restart-faults make check-restart-faults
        ;;
    grade)
        # the bench at the 1,125 MHz grade's period
        signoff_step grade signoff-tsb_lane run signoff/tsb_lane.toml --only design,bench --out build/ci/signoff/tsb_lane
        signoff_step grade signoff-tsb run signoff/tsb.toml --only design,bench --out build/ci/signoff/tsb
        ;;
    flow)
        step flow lane-flow make ci-lane
        step flow lane-equivalence make equivalence-lane
        signoff_step flow early-tsb_lane_1250 run signoff/tsb_lane_1250.toml --early build/tsb_lane/ci/placed.def --out build/ci/signoff/tsb_lane_1250.early
        step flow floorplan-check make check-floorplan
        signoff_step flow early-tsb_1250 run signoff/tsb_1250.toml --early build/tsb/synth/tsb.v --out build/ci/signoff/tsb_1250.early
        ;;
    *)
        echo "FAIL  $1  no such group" >> "build/ci/results/$1.txt"
        ;;
    esac
}

groups="${CI_GROUPS:-function grade flow}"
for group in $groups; do
    run_group "$group" &
done
wait

# RESULTS
passed=0
failed=0
for group in $groups; do
    if [ ! -s "build/ci/results/$group.txt" ]; then
        echo "FAIL  $group  the group left no result"
        failed=$((failed + 1))
        continue
    fi
    cat "build/ci/results/$group.txt"
    passed=$((passed + $(grep -c '^PASS ' "build/ci/results/$group.txt")))
    failed=$((failed + $(grep -c '^FAIL ' "build/ci/results/$group.txt")))
done
echo "$passed passed, $failed failed in $(( (SECONDS - start_all) / 60 )) min, $threads threads a sign-off run"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
