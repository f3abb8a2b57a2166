#!/bin/bash
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
cd "$here/../.."
build=${BUILD:-build}
engine_layout=${ENGINE_LAYOUT:-$build/zoom_engine/9_final.odb}
top_layout=${TOP_LAYOUT:-$build/bagworm_spec/9_final.odb}
out=${OUT:-$build/own_checks/utilization}

# A DEF layout needs the LEF files of the macros that are not the kit's (TOP_LEFS).
status=0
"$here/facts.sh" "$engine_layout" "$out/engine_facts.txt" "" || status=1
"$here/facts.sh" "$top_layout" "$out/top_facts.txt" "" ${TOP_LEFS:-} || status=1
python3 "$here/utilization.py" --engine-facts "$out/engine_facts.txt" --top-facts "$out/top_facts.txt" \
  --engine-design "${ENGINE_DESIGN:-zoom_engine}" --engines "${ENGINE_COUNT:-8}" || status=1
exit $status
