#!/bin/bash
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
cd "$here/../.."
case=tests/cases/ir_drop_bad
out=${BUILD:-build}/own_checks/selftest
mkdir -p "$out"
log=$out/ir_drop.log

ENGINE_RUN=$case/zoom_engine TOP_RUN=$case/bagworm_spec checks/ir_drop/run.sh > "$log" 2>&1
status=$?
if [ $status = 0 ]; then
  echo "SELFTEST FAIL ir_drop passed on $case"
  exit 1
fi
for pattern in "FAIL rail VDD: 3.150% over both levels" "FAIL rail VSS has a drop at 1 of 2 levels"; do
  if ! grep -qF "$pattern" "$log"; then
    echo "SELFTEST FAIL ir_drop did not report '$pattern' (see $log)"
    exit 1
  fi
done
echo "SELFTEST PASS ir_drop fails on $case"
