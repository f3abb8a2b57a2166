#!/bin/bash
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
cd "$here/../.."
out=${BUILD:-build}/own_checks/selftest/flat_timing
status=0

expect_failure() {
  local name=$1 log=$2
  shift 2
  if [ "$(cat "$log.status")" = 0 ]; then
    echo "SELFTEST FAIL $name passed on $case"
    status=1
    return
  fi
  for pattern in "$@"; do
    if ! grep -qE "$pattern" "$log"; then
      echo "SELFTEST FAIL $name did not report /$pattern/ (see $log)"
      status=1
      return
    fi
  done
  echo "SELFTEST PASS $name fails on $case"
}

run() {
  local log=$1
  shift
  "$@" > "$log" 2>&1
  echo $? > "$log.status"
}

# BAD CASE
# Two engines whose second flop hangs 40 buffers down the clock, an output without a delay,
# nets without parasitics, a clock slew limit of 5 ps and budgets of 200 ps. The checks that
# read the flat sessions run on the sessions of this case.
case=tests/cases/flat_timing_bad
mkdir -p "$(dirname "$out")"
export MODES=func CORNERS=SS SESSIONS=$out
run "$out.log" env TOP_NETLIST=$case/case_top.v ENGINE_NETLIST=$case/case_engine.v \
  TOP_SPEF=$case/case_top_CORNER.spef ENGINE_SPEF=$case/case_engine_CORNER.spef SDC=$case/case_MODE.sdc \
  TOP_DESIGN=case_top ENGINE_DESIGN=case_engine ENGINE_COUNT=2 OUT=$out THREADS=1 checks/flat_timing/run.sh
expect_failure flat_timing "$out.log" "FAIL func SS: setup slack -" "FAIL func SS: hold slack -" \
  "FAIL func SS: [0-9]+ loaded nets without parasitics" "FAIL func SS: 1 unconstrained endpoint"
run "$out.skew.log" checks/clock_skew/run.sh
expect_failure clock_skew "$out.skew.log" "FAIL func SS: skew [0-9.]+ ps is over 100" \
  "FAIL func SS: insertion delay [0-9.]+ ps is over 595"
run "$out.slew.log" env SDC=$case/case_MODE.sdc checks/clock_slew/run.sh
expect_failure clock_slew "$out.slew.log" "FAIL func SS: [0-9]+ clock-tree pins over 5"
run "$out.budget.log" env BUDGETS=$case/budgets checks/latency_budget/run.sh
expect_failure latency_budget "$out.budget.log" "FAIL func SS: u_engine0 has [0-9.]+ ps flat against a budget of 200"
exit $status
