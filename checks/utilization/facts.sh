#!/bin/bash
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
if [ $# -lt 2 ]; then
  echo "usage: checks/utilization/facts.sh LAYOUT OUTPUT [HOLD_BUFFERS] [LEF...]"
  exit 2
fi
layout=$1
output=$2
hold_buffers=${3:-}
shift 3 2> /dev/null || shift $#

command -v openroad > /dev/null || { echo "FAIL no openroad on the path"; exit 1; }
[ -n "${FLOW_HOME:-}" ] || { echo "FAIL FLOW_HOME is not set"; exit 1; }
[ -f "$layout" ] || { echo "FAIL missing $layout"; exit 1; }
[ -z "$hold_buffers" ] || [ -f "$hold_buffers" ] || { echo "FAIL missing $hold_buffers"; exit 1; }
mkdir -p "$(dirname "$output")"
rm -f "$output"

FLOW_DIR=$root/flow PLATFORM_LIB_DIR=${PLATFORM_LIB_DIR:-$root/build/platform/lib} FACTS_LAYOUT=$layout \
  FACTS_OUT=$output FACTS_HOLD_BUFFERS=$hold_buffers FACTS_LEFS="$*" \
  timeout "${FACTS_SECONDS:-900}" openroad -no_init -no_splash -threads 1 -exit "$here/layout_facts.tcl" \
  > "$output.log" 2>&1
status=$?
[ $status = 0 ] || { grep -E "ERROR|Error" "$output.log" | head -5; echo "FAIL openroad stopped with $status on $layout (see $output.log)"; exit 1; }
grep -q "^complete 1$" "$output" || { echo "FAIL $output is incomplete"; exit 1; }
echo "facts of $layout ($(date -r "$layout" '+%Y-%m-%d %H:%M')) in $output"
