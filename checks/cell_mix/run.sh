#!/bin/bash
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
cd "$here/../.."
build=${BUILD:-build}
out=${OUT:-$build/own_checks/cell_mix}

# LEVELS
# Each level's final layout and the hold buffers that its flow lists.
engine_layout=${ENGINE_LAYOUT:-$build/zoom_engine/9_final.odb}
engine_hold=${ENGINE_HOLD_BUFFERS:-$build/zoom_engine/reports/hold_buffers.txt}
top_layout=${TOP_LAYOUT:-$build/bagworm_spec/9_final.odb}
top_hold=${TOP_HOLD_BUFFERS:-$build/bagworm_spec/reports/hold_buffers.txt}

status=0
facts=()
for level in engine top; do
  layout_variable=${level}_layout
  hold_variable=${level}_hold
  checks/utilization/facts.sh "${!layout_variable}" "$out/${level}_facts.txt" "${!hold_variable}" ${TOP_LEFS:-} || status=1
  facts+=("$level=$out/${level}_facts.txt")
done
python3 "$here/cell_mix.py" --facts "${facts[@]}" || status=1
exit $status
