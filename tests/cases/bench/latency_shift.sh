#!/bin/sh
# Each latency check must fail when its expectation is one cycle off.
# Usage: tests/cases/bench/latency_shift.sh BENCH_BINARY (run from the project's root)
# A bench built with tb/tsb_lane_probe.sv fails on the lanes' side too.
bench=${1:?bench binary}
status=0
for shift in "+trig_latency=3" "+trig_latency=5" "+smp_latency=1027" "+smp_latency=1029"; do
  log=$("$bench" +verilator+seed+1 +test=workload "$shift" +period_ns=0.8889 2>&1)
  pattern="cycles, expected"
  if echo "$log" | grep -q "^BENCH FAIL" && echo "$log" | grep -q "$pattern"; then
    echo "$shift: fails as it should: $(echo "$log" | grep -m1 "^ERROR")"
  else
    echo "$shift: did not fail"
    status=1
  fi
done
exit $status
