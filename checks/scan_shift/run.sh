#!/bin/bash
set -u -o pipefail

usage="usage: checks/scan_shift/run.sh zoom_engine NETLIST | bagworm_spec NETLIST ENGINE_NETLIST (each a .v or .odb)"
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-build}
[[ $build = /* ]] || build=$root/$build
limit=${SCAN_SHIFT_TIMEOUT:-900}
started=$SECONDS

fail() {
  echo "FAIL $*"
  exit 1
}

level=${1:-}
netlist=${2:-}
engine_netlist=${3:-}
case $level in
  zoom_engine) [ $# -eq 2 ] || fail "$usage"; simulator=${SCAN_SHIFT_SIMULATOR:-icarus} ;;
  bagworm_spec) [ $# -eq 3 ] || fail "$usage"; simulator=${SCAN_SHIFT_SIMULATOR:-verilator} ;;
  *) fail "$usage" ;;
esac
case $simulator in
  icarus) tools="iverilog vvp" ;;
  verilator) tools="verilator make g++ yosys" ;;
  *) fail "SCAN_SHIFT_SIMULATOR is icarus or verilator, not $simulator" ;;
esac
for tool in openroad python3 timeout $tools; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
macros=$FLOW_HOME/platforms/asap7/verilog
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM

stem=$(basename "${netlist%.*}")
work=$build/scan_shift/$level/$stem
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
echo "scan shift of $level from $netlist in $work"

# NETLISTS
# A database is written out as Verilog first.
netlist_of() {
  local input=$1 output=$2
  [ -f "$input" ] || fail "no netlist $input"
  case $input in
    *.odb)
      SCAN_SHIFT_ODB=$input SCAN_SHIFT_VERILOG=$output timeout 600 \
        openroad -no_init -no_splash -threads 2 -exit "$here/write_netlist.tcl" > "$output.log" 2>&1 ||
        fail "openroad could not write $output from $input (see $output.log)"
      [ -s "$output" ] || fail "openroad wrote no netlist from $input"
      ;;
    *.v) cp "$input" "$output" ;;
    *) fail "$input is neither .v nor .odb" ;;
  esac
}
netlist_of "$netlist" "$work/$level.v"
sources=("$work/$level.v")
blocks=()
block_reports=()
if [ "$level" = bagworm_spec ]; then
  netlist_of "$engine_netlist" "$work/zoom_engine.v"
  sources+=("$work/zoom_engine.v")
  blocks=(--block "$work/zoom_engine.v")
  block_reports=(--block-report "$build/zoom_engine/reports/scan_chains.txt")
fi
report=$build/$level/reports/scan_chains.txt
for file in "$report" "${block_reports[@]:1}"; do
  [ -f "$file" ] || fail "no chain report $file"
done

# CELL MODELS
# Icarus takes the platform's models. They name the RVT cells only, so each file is
# repeated for the other threshold voltages. Their flops switch in zero time and race the
# clock gates and tree buffers in front of the next flop, so each flop and latch gets 10 ps
# from clock to output. With those delays Verilator had not built the top after 25 minutes,
# so it takes models that Yosys writes from the typical Liberty views instead. Their flops
# assign at the clock edge and need no delay.
cell_files=()
case $simulator in
  icarus)
    for file in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v "$cells/empty.v"; do
      [ -f "$file" ] || fail "no cell model $file"
    done
    for vt in R L SL; do
      cat "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v "$cells/empty.v" |
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e 's/^\(\s*\)buf (\(QN\?\),/\1buf #0.01 (\2,/' \
          > "$work/cells_$vt.v" || fail "cannot write the cell models"
      cell_files+=("$work/cells_$vt.v")
    done
    grep -q "buf #0.01 (QN," "$work/cells_R.v" || fail "the flop models have no output buffer to delay"
    ;;
  verilator)
    libraries=()
    for vt in LVT RVT SLVT; do
      for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                   OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
        [ -f "$liberty/asap7sc7p5t_$group" ] || fail "no Liberty view $liberty/asap7sc7p5t_$group"
        libraries+=("$liberty/asap7sc7p5t_$group")
      done
    done
    TMPDIR=/tmp timeout "$limit" yosys -q -l "$work/models.log" \
      -p "read_liberty -ignore_miss_func -ignore_miss_dir ${libraries[*]}; write_verilog -noattr $work/cells.v" \
      > /dev/null 2>&1 || fail "yosys could not write cell models from Liberty (see $work/models.log)"
    cell_files+=("$work/cells.v")
    ;;
esac

# Icarus does not parse the edge-sensitive path in the SRAM models' specify block, which
# holds only zero delays and checks.
for macro in fakeram_256x128 fakeram7_256x32; do
  [ -f "$macros/$macro.v" ] || fail "no SRAM model $macros/$macro.v"
  sed '/^\s*specify/,/^\s*endspecify/d' "$macros/$macro.v" > "$work/$macro.v" || fail "cannot copy $macro.v"
  cell_files+=("$work/$macro.v")
done

# BENCH
python3 "$here/scan_shift.py" prepare --netlist "$work/$level.v" --top "$level" "${blocks[@]}" \
  --report "$report" "${block_reports[@]}" --models "${cell_files[@]}" --gap-models "$work/gap_models.v" \
  --setup "$work/scan_shift_setup.vh" --trace "$work/trace.txt" ||
  fail "the bench could not be generated from $netlist"
cell_files+=("$work/gap_models.v")
grep '^fault' "$work/trace.txt" | sed 's/^fault \([0-9]*\)/netlist trace, chain \1:/'

# SIMULATION
# Icarus keeps four states, so a flop that is never flushed shows as unknown. Verilator
# keeps two and starts every flop at a random value, so there such a flop shows as a wrong
# bit.
files=("${cell_files[@]}" "${sources[@]}" "$here/scan_shift_bench.sv")
case $simulator in
  icarus)
    timeout "$limit" iverilog -g2012 -s scan_shift_bench -I "$work" -o "$work/simulation" "${files[@]}" \
      > "$work/compile.log" 2>&1
    status=$?
    command=(vvp -n "$work/simulation")
    ;;
  verilator)
    # Verilator would otherwise inline every engine, and compile eight copies of it.
    printf '`verilator_config\n' > "$work/blocks.vlt"
    [ "$level" = bagworm_spec ] && printf 'no_inline -module "zoom_engine"\n' >> "$work/blocks.vlt"
    timeout "$limit" verilator --binary -j 2 --timing --x-initial unique --top-module scan_shift_bench \
      -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -I"$work" --Mdir "$work/verilator" "$work/blocks.vlt" \
      "${files[@]}" > "$work/compile.log" 2>&1
    status=$?
    command=("$work/verilator/Vscan_shift_bench" +verilator+rand+reset+2 +verilator+seed+1)
    ;;
esac
[ $status -eq 124 ] && fail "$simulator ran out of $limit s while building"
[ $status -eq 0 ] || { grep -v 'sorry: ifnone' "$work/compile.log" | tail -20; fail "$simulator stopped with status $status"; }
# Icarus only says sorry for the conditional paths in the flop models' specify blocks.
warnings=$(grep -i -E 'warning|error' "$work/compile.log" | grep -v 'sorry: ifnone')
[ -z "$warnings" ] || { echo "$warnings" | head -20; fail "$simulator warned while building (see $work/compile.log)"; }
echo "built with $simulator in $((SECONDS - started)) s"
timeout "$limit" "${command[@]}" > "$work/simulation.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the simulation ran out of $limit s"
[ $status -eq 0 ] || { tail -20 "$work/simulation.log"; fail "the simulation stopped with status $status"; }

# VERDICT
python3 "$here/scan_shift.py" judge --trace "$work/trace.txt" --report "$report" "${block_reports[@]}" \
  --log "$work/simulation.log"
status=$?
echo "time $((SECONDS - started)) s"
exit $status
