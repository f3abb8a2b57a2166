# Bagworm-SPEC

Bagworm-SPEC is the zoom spectrometer of a radio-telescope backend ASIC. It
takes two 8-bit ADC samples per cycle of a 1.125 GHz core clock, splits the
band into 16 coarse channels of 70.3 MHz, and sends any eight of them to eight
copies of the hardened partition `zoom_engine`. Each engine turns its channel
into 512 fine channels of 137 kHz with a 1,024-point FFT, integrates their
power in one of two banks and reads the finished bank out through a per-bin
gain. A collector merges the eight spectra onto a 64-bit AXI4-Stream output,
and an AHB-Lite slave on a 250 MHz fabric clock holds the settings and gain
tables. The block is built in ASAP7 from SystemVerilog with our own Yosys and
OpenROAD flow. It has about 226,000 cells and 40 SRAMs (five per engine).

![Placed engine](runs/pictures/zoom_engine_place.png)

The design is **not signed off**. This is the trial netlist: both levels are
synthesized and placed on designed floorplans; clock trees, routing, GDS and
the full sign-off run come next.

## Targets and results

Figures are from the runs named in the last column, which the table of runs in
`runs/` lists, made from the tree of commit 532495e.
Figures that depend on the SRAM timing rest on the kit's typical-only SRAM
views and are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed WNS within about 5% of the period | 888.9 ps, WNS >= -45 ps | engine 0 ps (worst +5.2); top -15.1 ps | P2, P4 |
| Fine channels per 1,000 cycles, integration length 1 | >= 500 | 500 | top bench, run workload |
| Bin select to corner-turn write | 4 cycles, equal in all engines | 4 cycles in all eight engines (RTL) | `tb/run_latency_check.sh` |
| Engine utilization | 53% | 51.3% placed, 53.3% predicted after tree and hold buffers | P2 |
| Channels between engines | <= 12 um | 12 um spine, 6 um row gaps (floorplan) | P4 |
| SLVT share | <= 35% | engine 30.4%, top 18.9% (placed) | P2, P4 |
| Engine global route (R7) | no overflow | 0 | G1 |
| Top global route (R10) | no overflow | 6,844 after 50 iterations: spine congestion, WNS -2.7 ns with the detours | G3 |
| Core skew, insertion delay | <= 100 ps, <= 595 ps | not measured: no clock tree yet | |
| Hold buffers | < 10% of cell area | not measured: no hold repair yet | |
| Static IR drop | <= 3% per rail | not measured | |
| Engine latency against its budget | within 25 ps | not measured | |
| Cells (synthesis) | about 25,000 per engine, 17,000 top | 24,245 per engine, 31,863 top | S1 |

## What is closed and what is open

Closed in this state:

- Specification, interface and design review (R1 to R14), the bit-true model
  with its tests, and generated test cases.
- Full RTL of both levels. Benches of both levels pass under `signoff`
  (`--only lock,design,bench`): eleven top runs and nine engine runs.
- Coverage: engine 99.7% of lines and 99.5% of branches, top 99.4% and 99.1%.
  Mutants: engine 30 of 30 and 18 of 20 in control logic, top 30 of 30 and 16
  of 20 (the run record *Benches, coverage and mutants* lists the survivors).
- Both levels synthesized, floorplanned, with power grid and scan flops,
  placed and within 45 ps of the period at SS. `signoff run --early` passes at
  both levels.
- Our own checks: the floorplan and scan check, the four-state check and the
  scan shift simulation at both levels (`make fourstate scan-shift`).

Open, in `signoff/pending` or below:

- Clock trees, hold repair, routing, GDS and the full sign-off run at both
  levels. No item of the full run is met yet.
- The top's global route overflows in the spine (R10): 6,844 after 50
  iterations, and the detours cost 2.7 ns. The readout and configuration read
  buses of the eight stations all run down the spine; the next step shares
  them per column.
- The engine's first clock tree (run C1) has twice the budgeted latency,
  because of nested clock gates, and misses hold on its port inputs.
- The two collector count paths from `m_axis_tready` (-15.1 ps) are within the
  placement target but not fixed.
- The top's own logic is 31,863 cells against the estimate of 17,000; the
  coarse transform's rotators are most of it.
- The scripts for flat timing, skew and insertion, engine latency against its
  budget, IR drop, hold-buffer area, utilization and channels after routing,
  and the 4-cycle latency in the final netlist are not written yet.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbenches of both levels and the latency check |
| `model/` | the bit-true Python reference model and its tests; `make_cases.py` writes `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and per-level settings and floorplans |
| `checks/` | our own checks for targets that `signoff` does not measure |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `runs/` | the table of runs, run records and layout pictures |

## Tools

The flow needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with numpy and pytest, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. The project's sign-off is the
`signoff` command installed on the machine: only its SIGNOFF PASS counts as
signed off, and `signoff/pending` lists every item that is not met yet.

## Building and testing

The test command, which CI runs:

```
make ci
```

It runs the benches of both levels under `signoff` (`--only lock,design,bench`)
and their mutants, the model's tests, the engine flow through placement with
its constraint, macro, supply, floorplan and scan checks, `signoff run --early`
at both levels, the engine's scan shift simulation and the four-state check at
both levels. It takes about 25 minutes on 4 threads from an empty build
folder.

Stages run one at a time with `make engine-synth`, `engine-floorplan`,
`engine-pdn`, `engine-scan`, `engine-place` and the same with `top-`. A stage
is redone when the content of its inputs changes. `build/` may be a link to a
cache folder.
