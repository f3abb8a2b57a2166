#!/bin/bash
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
cd "$here/../.."
out=${BUILD:-build}/own_checks/selftest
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
# An engine core of 73 um2 with four cells, three of them SLVT and two listed as hold
# buffers, and a top whose engines stand 20 um apart.
case=tests/cases/layout_bad
mkdir -p "$out"
export ENGINE_LAYOUT=$case/engine.def TOP_LAYOUT=$case/top.def TOP_LEFS=$case/case_block.lef
run "$out/utilization.log" env ENGINE_DESIGN=case_block ENGINE_COUNT=3 OUT=$out/utilization checks/utilization/run.sh
expect_failure utilization "$out/utilization.log" "FAIL engine utilization 0\.[0-9]+% lies outside 52.5 to 53.5%" \
  "FAIL the channel from u_engine0 to u_engine1 \(east\) is 20.000 um"
run "$out/cell_mix.log" env ENGINE_HOLD_BUFFERS=$case/engine_hold_buffers.txt \
  TOP_HOLD_BUFFERS=$case/top_hold_buffers.txt OUT=$out/cell_mix checks/cell_mix/run.sh
expect_failure cell_mix "$out/cell_mix.log" "FAIL engine: SLVT cells are 75.00%" "FAIL engine: hold buffers are" \
  "FAIL top: SLVT cells are 50.00%" "FAIL top: hold buffers are"
exit $status
