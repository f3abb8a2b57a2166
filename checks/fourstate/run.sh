#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL $*"
  exit 1
}

usage() {
  echo "usage: checks/fourstate/run.sh zoom_engine|bagworm_spec [rtl|netlist] [netlist|rtl]"
  echo "The third argument chooses the engine's view inside the top's netlist."
  echo "ENGINE_NETLIST and TOP_NETLIST replace build/LEVEL/1_synth.v; REPLACE_RTL names files"
  echo "that replace the RTL files of the same names."
  exit 2
}

level=${1:-}
view=${2:-rtl}
engine_view=${3:-netlist}
case "$level" in zoom_engine|bagworm_spec) ;; *) usage ;; esac
case "$view" in rtl|netlist) ;; *) usage ;; esac
case "$engine_view" in rtl|netlist) ;; *) usage ;; esac

# TOOLS
for tool in iverilog vvp yosys timeout python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

models=$FLOW_HOME/platforms/asap7/verilog
bench=checks/fourstate/${level}_fourstate.sv
limit_seconds=${FOURSTATE_SECONDS:-300}
start=$(date +%s)

name=${level}_${view}
if [ "$level" = bagworm_spec ] && [ "$view" = netlist ]; then
  name=${name}_engine_${engine_view}
fi
work=build/fourstate/$name
rm -rf "$work"
mkdir -p "$work"

# SOURCES
engine_rtl=$(python3 scripts/design_files.py designs/zoom_engine.json)
top_rtl=$(python3 scripts/design_files.py design.json)
[ -n "$engine_rtl" ] || fail "no RTL file list in designs/zoom_engine.json"
[ -n "$top_rtl" ] || fail "no RTL file list in design.json"

for replacement in ${REPLACE_RTL:-}; do
  [ -f "$replacement" ] || fail "missing $replacement"
  original=rtl/$(basename "$replacement")
  case " $top_rtl " in *" $original "*) ;; *) fail "no RTL file $original to replace" ;; esac
  engine_rtl=$(echo "$engine_rtl" | sed "s#$original#$replacement#")
  top_rtl=$(echo "$top_rtl" | sed "s#$original#$replacement#")
  echo "RTL $original replaced by $replacement"
done

engine_netlist=${ENGINE_NETLIST:-build/zoom_engine/1_synth.v}
top_netlist=${TOP_NETLIST:-build/bagworm_spec/1_synth.v}
netlists=""
design=""
case "$level/$view/$engine_view" in
  zoom_engine/rtl/*) design=$engine_rtl ;;
  zoom_engine/netlist/*) netlists=$engine_netlist ;;
  bagworm_spec/rtl/*) design="$work/bagworm_spec_elaborated.v $engine_rtl" ;;
  bagworm_spec/netlist/rtl) netlists=$top_netlist; design=$engine_rtl ;;
  bagworm_spec/netlist/netlist) netlists="$top_netlist $engine_netlist" ;;
esac
design="$netlists $design"

for file in $bench $top_rtl $netlists; do
  [ -f "$file" ] || fail "missing $file"
done
for file in $netlists; do
  echo "netlist $file ($(date -r "$file" '+%Y-%m-%d %H:%M'))"
done

# A stitched netlist shows functional data at scan_out while scan_en is low.
plusargs=""
if [ -n "$netlists" ] && grep -qE '^\s*SDF[HL]x[0-9]+_ASAP7' $netlists; then
  plusargs=+scan_stitched
fi

# TOP RTL
# Icarus does not read three constructs of the top's own RTL: an assignment pattern with member
# names, a member of a struct array element on a port, and a slice of a two-dimensional array as
# a function argument. Yosys elaborates the top with the engine as a black box, and the engines
# are simulated from their RTL as written.
if [ "$level/$view" = bagworm_spec/rtl ]; then
  echo "top's own RTL as elaborated by Yosys, engines as written"
  RTL_FILES="$top_rtl" OUTPUT=$work/bagworm_spec_elaborated.v TMPDIR=/tmp \
    yosys -q -l "$work/elaborate.log" -c checks/fourstate/elaborate.tcl > /dev/null \
    || { tail -20 "$work/elaborate.log"; fail "elaboration of the top's RTL"; }
fi

# SRAM MODELS
# Icarus rejects the edge-sensitive delay path in the kit's SRAM models, so the runner reads
# them with that one path made level-sensitive. Simulation ignores specify delays either way.
srams=""
for macro in fakeram_256x128 fakeram7_256x32; do
  source_model=$models/$macro.v
  [ -f "$source_model" ] || fail "missing $source_model"
  grep -q 'posedge clk \*> rd_out' "$source_model" || fail "unexpected delay path in $source_model"
  sed 's/(posedge clk \*> rd_out)/(clk *> rd_out)/' "$source_model" > "$work/$macro.v"
  [ "$(diff "$source_model" "$work/$macro.v" | grep -c '^>')" = 1 ] || fail "model edit of $macro"
  srams="$srams $work/$macro.v"
done

# CELL MODELS
# The kit has behavioral models of its RVT cells only. Netlists also use LVT and SLVT cells,
# which have the same functions, so their models are the RVT modules under the other suffixes,
# without the second copy of the primitives. Placed netlists add the empty physical cells.
cell_models=""
for group in AO INVBUF OA SEQ SIMPLE; do
  model=$(ls "$models"/stdcell/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -1)
  [ -n "$model" ] || fail "missing the stdcell model of group $group"
  cell_models="$cell_models $model"
done
cells=$cell_models
if [ -n "$netlists" ]; then
  [ -f "$models/stdcell/empty.v" ] || fail "missing $models/stdcell/empty.v"
  cells="$cells $models/stdcell/empty.v"
  for model in $cell_models $models/stdcell/empty.v; do
    for threshold in L SL; do
      derived=$work/$(basename "$model" .v)_${threshold}.v
      awk '/^primitive /{skip = 1} !skip{print} /^endprimitive/{skip = 0}' "$model" \
        | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${threshold}/g" > "$derived"
      cells="$cells $derived"
    done
  done
fi

# COMPILE
iverilog -g2012 -o "$work/sim.vvp" -s "${level}_fourstate" $bench $design $srams $cells \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "compile of $level $view"; }

# SIMULATE
status=0
timeout "$limit_seconds" vvp -n "$work/sim.vvp" $plusargs > "$work/sim.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
[ "$status" != 124 ] || fail "simulation of $level $view timed out after $limit_seconds s"
[ "$status" = 0 ] || { tail -20 "$work/sim.log"; fail "simulation of $level $view exited with $status"; }

# RESULT
grep -E '^(scan_out|FAIL|KNOWN|CHECKED)' "$work/sim.log" || true
errors=0
if grep -q '^ERROR' "$work/sim.log"; then
  grep '^ERROR' "$work/sim.log" | head -5
  errors=1
fi

# An SRAM enabled with an unknown address or write flag loses its contents. Before the check
# starts that is only the power-up state.
corrupted=$(awk '/^CHECK /{on = 1} on && /^warning: ce_in=1/' "$work/sim.log" | head -5)
if [ -n "$corrupted" ]; then
  echo "$corrupted"
  echo "FAIL SRAM enabled with an unknown address or write flag during the check"
  errors=1
fi

grep -q '^CHECK ' "$work/sim.log" || { echo "FAIL the check never started"; errors=1; }
grep -q '^CHECKED ' "$work/sim.log" || { echo "FAIL the check never finished"; errors=1; }
[ "$(grep '^FOURSTATE ' "$work/sim.log" | tail -1)" = "FOURSTATE PASS" ] || errors=1

if [ "$errors" != 0 ]; then
  echo "FAIL fourstate $level $view (log $work/sim.log, ${seconds} s)"
  exit 1
fi
echo "PASS fourstate $level $view (${seconds} s)"
