#!/bin/bash
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
cd "$here/../.."
build=${BUILD:-build}

# The flat timing sessions of checks/flat_timing/run.sh, which must have run first.
exec python3 "$here/clock_slew.py" --sessions "${SESSIONS:-$build/own_checks/flat_timing}" \
  --modes "${MODES:-func shift}" --corners "${CORNERS:-SS FF}" --sdc "${SDC:-constraints/bagworm_spec_MODE.sdc}"
