#!/bin/bash
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"

usage() {
  cat << EOF
usage: checks/flat_timing/run.sh
Times both levels flat in one sta session per mode and corner, then judges slack,
annotation and constraints. Inputs, as variables (CORNER and MODE are replaced):
  TOP_NETLIST     default build/bagworm_spec/final/bagworm_spec.v
  ENGINE_NETLIST  default build/zoom_engine/final/zoom_engine.v
  TOP_SPEF        default build/bagworm_spec/final/bagworm_spec_CORNER.spef
  ENGINE_SPEF     default build/zoom_engine/final/zoom_engine_CORNER.spef
  SDC             default constraints/bagworm_spec_MODE.sdc
  MODES, CORNERS  default "func shift", "SS FF"
  TOP_DESIGN, ENGINE_DESIGN, ENGINE_COUNT, ENGINE_CLOCK
                  default bagworm_spec, zoom_engine, 8, clk
  OUT             default build/own_checks/flat_timing
  THREADS         sessions at a time, default 2
  SESSION_SECONDS time limit of a session, default 5400
EOF
  exit 2
}
[ $# -eq 0 ] || usage

fail() {
  echo "FAIL $*"
  exit 1
}

build=${BUILD:-build}
top_netlist=${TOP_NETLIST:-$build/bagworm_spec/final/bagworm_spec.v}
engine_netlist=${ENGINE_NETLIST:-$build/zoom_engine/final/zoom_engine.v}
top_spef=${TOP_SPEF:-$build/bagworm_spec/final/bagworm_spec_CORNER.spef}
engine_spef=${ENGINE_SPEF:-$build/zoom_engine/final/zoom_engine_CORNER.spef}
sdc=${SDC:-constraints/bagworm_spec_MODE.sdc}
modes=${MODES:-func shift}
corners=${CORNERS:-SS FF}
out=${OUT:-$build/own_checks/flat_timing}
threads=${THREADS:-2}
limit=${SESSION_SECONDS:-5400}
lib_dir=${PLATFORM_LIB_DIR:-$root/build/platform/lib}

# TOOLS AND FILES
for tool in sta python3 timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
physical_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v
sram_cells="fakeram_256x128 fakeram7_256x32"
sram_liberty="$lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib"

cell_liberty() {
  local corner=$1 vt
  for vt in LVT RVT SLVT; do
    echo "$lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib" \
      "$lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib" \
      "$lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib" \
      "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib" \
      "$lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib"
  done
}

# Old sessions go first, so that the checks that read them never see a stale one.
rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"

missing=0
for file in "$top_netlist" "$engine_netlist" "$physical_cells" $sram_liberty; do
  [ -f "$file" ] || { echo "FAIL missing $file"; missing=1; }
done
for corner in $corners; do
  for file in ${top_spef//CORNER/$corner} ${engine_spef//CORNER/$corner} $(cell_liberty $corner); do
    [ -f "$file" ] || { echo "FAIL missing $file"; missing=1; }
  done
done
for mode in $modes; do
  [ -f "${sdc//MODE/$mode}" ] || { echo "FAIL missing ${sdc//MODE/$mode}"; missing=1; }
done
[ $missing = 0 ] || fail "flat timing cannot run"

for file in "$top_netlist" "$engine_netlist"; do
  echo "netlist $file ($(date -r "$file" '+%Y-%m-%d %H:%M'))"
done

# PHYSICAL CELLS
# The kit's empty modules of taps, fill and decap name the RVT cells only, and the final
# netlists hold fill of every threshold voltage.
for vt in R L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$physical_cells" || fail "cannot read $physical_cells"
done > "$out/physical_cells.v"

# CROSSING NETS
for corner in $corners; do
  python3 "$here/stitch_spef.py" --top "${top_spef//CORNER/$corner}" --block "${engine_spef//CORNER/$corner}" \
    --netlist "$top_netlist" --design "${ENGINE_DESIGN:-zoom_engine}" --output "$out/crossing_$corner.spef" ||
    fail "the crossing nets of $corner could not be stitched"
done

# SESSIONS
# One sta session per mode and corner, THREADS of them at a time.
session() {
  local mode=$1 corner=$2 status=0
  local folder=$out/${mode}_$corner
  mkdir -p "$folder"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$folder \
    FLAT_CELL_LIBERTY="$(cell_liberty $corner)" FLAT_SRAM_LIBERTY="$sram_liberty" FLAT_SRAM_CELLS="$sram_cells" \
    FLAT_PHYSICAL_CELLS=$out/physical_cells.v FLAT_TOP_NETLIST=$top_netlist FLAT_ENGINE_NETLIST=$engine_netlist \
    FLAT_TOP_DESIGN=${TOP_DESIGN:-bagworm_spec} FLAT_ENGINE_DESIGN=${ENGINE_DESIGN:-zoom_engine} \
    FLAT_ENGINE_COUNT=${ENGINE_COUNT:-8} FLAT_ENGINE_CLOCK=${ENGINE_CLOCK:-clk} \
    FLAT_TOP_SPEF=${top_spef//CORNER/$corner} FLAT_ENGINE_SPEF=${engine_spef//CORNER/$corner} \
    FLAT_CROSSING_SPEF=$out/crossing_$corner.spef \
    FLAT_SDC=${sdc//MODE/$mode} \
    timeout "$limit" sta -no_splash -threads 1 -exit "$here/flat_timing.tcl" > "$folder/sta.log" 2>&1 || status=$?
  echo $status > "$folder/status"
}

started=$SECONDS
running=0
for mode in $modes; do
  for corner in $corners; do
    session $mode $corner &
    running=$((running + 1))
    if [ $running -ge "$threads" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait
echo "sessions took $((SECONDS - started)) s"

# VERDICT
python3 "$here/flat_timing.py" --sessions "$out" --modes "$modes" --corners "$corners"
