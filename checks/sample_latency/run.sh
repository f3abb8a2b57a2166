#!/bin/bash
set -u -o pipefail

usage="usage: checks/sample_latency/run.sh TOP_NETLIST ENGINE_NETLIST (each a .v or an .odb)"
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-build}
[[ $build = /* ]] || build=$root/$build
limit=${SAMPLE_LATENCY_TIMEOUT:-600}
started=$SECONDS

fail() {
  echo "FAIL $*"
  exit 1
}

[ $# -eq 2 ] || fail "$usage"
top_netlist=$1
engine_netlist=$2
for tool in sta timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
export PLATFORM_LIB_DIR=${PLATFORM_LIB_DIR:-$root/build/platform/lib}
[ -d "$PLATFORM_LIB_DIR" ] || fail "no unpacked kit libraries in $PLATFORM_LIB_DIR (make platform)"

stem=$(basename "$(dirname "$top_netlist")")
work=$build/sample_latency/$stem
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# NETLISTS
# A database is written out as Verilog first.
netlist_of() {
  local input=$1 output=$2
  [ -f "$input" ] || fail "no netlist $input"
  case $input in
    *.odb)
      command -v openroad > /dev/null || fail "no openroad on the path"
      SAMPLE_LATENCY_ODB=$input SAMPLE_LATENCY_VERILOG=$output timeout "$limit" \
        openroad -no_init -no_splash -threads 1 -exit "$here/write_netlist.tcl" > "$output.log" 2>&1 ||
        fail "openroad could not write $output from $input (see $output.log)"
      [ -s "$output" ] || fail "openroad wrote no netlist from $input"
      echo "$output"
      ;;
    *.v) echo "$input" ;;
    *) fail "$input is neither .v nor .odb" ;;
  esac
}
top_verilog=$(netlist_of "$top_netlist" "$work/bagworm_spec.v") || fail "${top_verilog#FAIL }"
engine_verilog=$(netlist_of "$engine_netlist" "$work/zoom_engine.v") || fail "${engine_verilog#FAIL }"
for file in "$top_netlist" "$engine_netlist"; do
  echo "netlist $file ($(date -r "$file" '+%Y-%m-%d %H:%M'))"
done

# PATHS
log=$work/sta.log
TOP_NETLIST=$top_verilog ENGINE_NETLIST=$engine_verilog timeout "$limit" \
  sta -no_init -no_splash -threads 1 -exit "$here/sample_latency.tcl" > "$log" 2>&1
status=$?
grep -E '^(bin select|engine|note|FAIL|PASS)' "$log"
[ $status -eq 124 ] && fail "sta ran out of $limit s (see $log)"

# The kit's Liberty warns about timing groups on output pins, and a placed netlist has tap and
# filler cells without timing views. Any other warning or error means a netlist that was not
# read as written.
unread=$(grep -E '^(Warning|Error)' "$log" | grep -v -E '^Warning 1212: .*timing group from output port' |
  grep -v -E '^Warning 198: .* module (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_(R|L|SL) not found')
if [ -n "$unread" ]; then
  echo "$unread" | head -20
  fail "sta did not read the netlists cleanly (see $log)"
fi
grep -q '^FAIL sample latency' "$log" && exit 1
[ $status -eq 0 ] || fail "sta stopped with status $status (see $log)"
[ "$(grep -c '^PASS sample latency' "$log")" = 1 ] || fail "no verdict from sta (see $log)"
echo "time $((SECONDS - started)) s"
