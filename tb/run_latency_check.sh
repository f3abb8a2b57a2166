#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

CHECK=${1:-tb/latency_check.sv}
BUILD=build/latency_check
THREADS=${THREADS:-2}
KIT_VERILOG=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog

for tool in verilator python3; do
  command -v "$tool" >/dev/null || { echo "FAIL: missing tool $tool"; exit 1; }
done
[ -f "$CHECK" ] || { echo "FAIL: no check file $CHECK"; exit 1; }
rm -rf "$BUILD"
mkdir -p "$BUILD/models"

# MEMORY AND CLOCK GATE MODELS
# The kit's SRAM models OR the write data into the old word, so the copies here store it plainly.
for macro in fakeram_256x128 fakeram7_256x32; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$KIT_VERILOG/$macro.v" > "$BUILD/models/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$BUILD/models/$macro.v" \
    || { echo "FAIL: write of $macro not found in the kit's model"; exit 1; }
done

# The kit's clock gate is a primitive that Verilator does not take.
cat > "$BUILD/models/clock_gate_cell.v" <<'EOF'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# BUILD
FILES=$(python3 scripts/design_files.py design.json)
[ -n "$FILES" ] || { echo "FAIL: no RTL files in design.json"; exit 1; }
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-UNOPTFLAT --output-split 20000 --output-split-cfuncs 1000 \
  --top-module bagworm_spec_tb -Mdir "$BUILD/obj" -j "$THREADS" \
  $FILES "$BUILD"/models/*.v tb/bagworm_spec_tb.sv "$CHECK" > "$BUILD/build.log" 2>&1 \
  || { tail -20 "$BUILD/build.log"; echo "FAIL: build"; exit 1; }

# RUN
status=0
"$BUILD/obj/Vbagworm_spec_tb" +test=workload +period_ns=0.8889 > "$BUILD/run.log" 2>&1 || status=$?
grep -E "LATENCY|BENCH|Assertion|%Error" "$BUILD/run.log" | head -40

# VERDICT
if [ "$status" -ne 0 ] || grep -q -E "Assertion failed|%Error" "$BUILD/run.log"; then
  echo "FAIL: latency check failed (exit $status)"
  exit 1
fi
grep -q "^BENCH PASS" "$BUILD/run.log" || { echo "FAIL: workload run did not pass"; exit 1; }
for engine in 0 1 2 3 4 5 6 7; do
  words=$(sed -n "s/^LATENCY engine $engine: \([0-9]*\) words.*/\1/p" "$BUILD/run.log")
  if [ -z "$words" ] || [ "$words" -lt 1 ]; then
    echo "FAIL: the check never fired for engine $engine"
    exit 1
  fi
done
echo "PASS: every completed word of all eight engines written 4 cycles after bin select"
