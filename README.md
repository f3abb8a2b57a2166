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
OpenROAD flow. Routed, it has about 289,000 cells (eight engines of
31,267 and a top of 38,802, taps and fill aside) and 40 SRAMs, five per engine.

![Top level, final GDS of run R14 (M5 to M7)](runs/pictures/bagworm_spec_gds.png)

The design is **not signed off**. Run R14 built both levels from the frozen
RTL and an empty build folder on a new machine (`make engine-abstract
top-final`), routed them to GDS through their ECO stages and judged each with
the whole of `signoff --record`. Run R13 had done the same by `make signoff`.

- The engine passes: `SIGNOFF PASS zoom_engine`.
- The top ends `SIGNOFF OPEN`. Setup misses by 520 ps and hold by 33 ps,
  93 pins break the slew limit on wires that global routing detours around
  the engines, the router left 1 spacing marker at an engine's edge, and
  the static IR drop is 3.6% against the top's share of 2%. DRC, LVS,
  equivalence, port skew, the benches, gate-level simulation and the other
  checks pass.

Every miss stands in `signoff/pending` and in the table below, with its
cause as far as we found it.

## RTL freeze and outline

The RTL is frozen at commit a888d32, the last one that changes `rtl/`. Both
levels of runs R13 and R14 were built from it. Later changes to the
design go through the ECO flow.

The top outline is 380.16 x 495.72 um (188,453 um2), 1.30 high to 1 wide. It
follows from the engine's 183.00 x 109.89 um at 53% utilization, two columns
of four engines around the 12 um spine, row gaps of 6.2 um and the 35 um
south band. The specification's section Floorplan derives it.

## Targets and results

Figures name the run that gave them; `runs/runs.rst` lists the runs and their
records. Figures on SRAM paths rest on the kit's typical-only SRAM views and
are estimates, as are the power and IR figures, which rest on the SRAMs'
stated power. Flat figures come from the project's own scripts (`make
own-checks`) on both levels of run R14. The engine of R14 is the same as
that of runs R10 and R13, figure for figure.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, engine | 888.9 ps, slack >= 0 | +3.1 ps (sign-off) | R14 |
| Core clock, hold at FF, engine | slack >= 0 | +8.2 ps (sign-off) | R14 |
| Core clock, setup and hold, top (engines by their views) | slack >= 0 | setup -520.2 ps, hold -32.7 ps (sign-off) | R14 |
| Flat timing across both levels, SS and FF, `func` and `shift` | slack >= 0 | setup -520.2 ps (`func`), +132.8 ps (`shift`); hold -32.7 ps | R14 |
| Core skew over flops and SRAM clock pins, both levels | <= 100 ps | 120.6 ps | R14 |
| Insertion delay | <= 595 ps | 527.4 ps | R14 |
| Engine latency within 25 ps of its budget, every slot | budget 204 ps | 204.5 to 205.1 ps | R14 |
| Clock slew at clock-tree pins (only if the SDC limits it) | no limit in the SDC | not judged (largest 137.2 ps); sign-off's clock-pin slew passes at both levels | R14 |
| Port skew (sign-off) | <= 44.4 ps | engine 30.3 ps, top 37.0 ps | R14 |
| Fine channels per 1,000 cycles, integration length 1 | >= 500 | 500 | top bench, run workload |
| Bin select to corner-turn write | 4 cycles, equal in all engines | 4 registers on all paths of every engine (`make sample-latency`) | R14 netlists |
| Engine utilization | 53% | 52.78% | R14 |
| Channels between engines | <= 12 um | spine 12.000 um, row gaps 6.206 um | R14 |
| SLVT share | <= 35% | engine 26.6%, top 15.3% | R14 |
| Hold buffers | < 10% of cell area | engine 4.5%, top 5.7% | R14 |
| Static IR drop per rail, both levels together | <= 3% (engine share 1%) | VDD 4.09%, VSS 3.95% (engine 0.52% and 0.65%, top 3.57% and 3.29%) | R14 |
| Global route overflow | 0 | engine 0, top 0 | R14 |
| DRC (kit deck, stock-block classes aside) and LVS | clean | engine 0 and clean; top 0 in the deck's 390 windows and clean (the router's own check left 1 marker) | R14 |
| Coverage, lines and branches | >= 90% each level | engine 99.7/99.5%, top 99.4/99.1% | R14 |
| Mutants, all and control | >= 85% and 70% | engine 30/30, 18/20; top 30/30, 16/20 | R14 |
| Four-state simulation, control outputs after reset | no unknown | both final netlists pass | R14 |
| Scan shift through every chain | every chain | engine 8 chains, top 9 chains through the engines (38,800 flops), pass | R14 |
| Cells at synthesis | about 25,000 per engine, 17,000 top | 27,820 per engine, 32,033 top | R14 |

## What is closed and what is open

Closed in this state:

- Specification, interface, design review (R1 to R15), the bit-true model with
  its tests, and the RTL of both levels, frozen.
- Benches of both levels with coverage in CI; mutants as recorded in
  `runs/verification.rst`.
- Scan chains stitched by location at both levels, the scan shift check, the
  four-state check, the sample-latency check on netlists.
- Engine: built by `make signoff` from the frozen RTL in 36 minutes, with one
  level of clock gating, a scripted tree (203.7 ps at its port registers, skew
  46.8 ps), routing, the scripted ECO stage, fill, GDS and the hand-off
  views (LEF, Liberty at SS, TT and FF written one corner a session,
  netlist, DEF, SDC, SPEF). Its whole sign-off passes.
- Top: the readout and read-data buses shared per spine column (R15), per-slot
  engine budgets (`flow/bagworm_spec/budgets`), a placed trunk with padded
  clock gates and a tap for the gates in the band, an M8 and M9 mesh under
  the bumps, resistance-aware global routing with no overflow, the top's own
  ECO stage, and GDS with the engines' layout. Port skew now passes.
- `make signoff` ran once from an empty build folder (run R13, 3 hours 20
  minutes on 8 threads). Run R14 built both levels again from an empty build
  folder on a new machine, which routes about half as fast: the engine on 8
  threads (1 hour 19 minutes, the same figures as R13) and the top on 14 (3
  hours 31 minutes), and gave the figures above. The project's own checks
  for every target that `signoff` does not measure (`make own-checks`) are
  each seen to fail on a bad input (`make own-checks-selftest`, `make
  sample-latency-selftest`).

Open, in `signoff/pending` or below:

- Top timing. The 12 um spine has no vertical track left between the band
  and the first row gap, so the global router sends what does not fit
  around the first engine, up to five times the pins' distance. Setup misses
  by 520 ps on 115 endpoints, and 93 pins break the slew limit, on such
  wires. On R14's routed top before its ECO, 86 of the 115 failing
  endpoints were the stations' configuration write data, and 15 nets on
  their paths ran 466 to 517 um for 86 to 171 um of pin distance, each from
  one `BUFx2` or `BUFx3`; the detailed router follows the global router's
  detour to within 4%.
  Resistance-aware layer assignment took setup at global route from -1,175
  to -275 ps on R11's placement (trial G8), but the ECO stage's full reroute
  detours nets again. Hold misses by 32.7 ps at FF on 134 endpoints, the
  worst at a scan input of bin select's staging registers.
- The ECO stage repairs on extracted parasitics and then routes every net
  again, since keeping the untouched wires made the router's first pass
  report 900,000 markers on R11. It ended with 1 spacing marker at the west
  edge of engine 4 (3 in R13 at the same edge). The kit's deck finds no
  violation there.
- Skew over both levels is 120.6 ps against 100, between engine 0's SRAM
  clock pins and bin select's earliest registers.
- IR drop: the top's own drop is 3.6%, at the engines of the top row, which
  draw their current through the M7 straps over them; with the engine's
  0.65% the sum is 4.1% against 3%.
- The signoff command is named below as a tool the project needs; no item of
  `signoff/pending` is a fault of the command.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration guide |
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

It runs the benches of both levels under `signoff` with their coverage
(`--only lock,design,bench,coverage`) and their mutants, the model's tests,
the engine flow through placement with its constraint, macro, supply,
floorplan and scan checks, timing views of the placed engine,
`signoff run --early` at both levels, the engine's scan shift simulation and
the four-state check at both levels. It takes about 25 minutes on 4 threads
from an empty build folder.

`make signoff` builds both levels from the checkout to GDS (synthesis,
floorplan, power grid, scan, placement, clock tree, route, ECO, final and
views), runs the whole sign-off of each level and then the project's own
checks (`make own-checks sample-latency`). From an empty build folder it took
3 hours 20 minutes on 8 threads (run R13), and it fails where any part
fails. Stages also run one at a time with `make engine-synth`,
`engine-floorplan`, `engine-pdn`, `engine-scan`, `engine-place`,
`engine-cts`, `engine-route`, `engine-eco`, `engine-final`,
`engine-abstract` and the same with `top-`. A stage is redone when the
content of its inputs changes. `make top-final top_FINAL_SOURCE=7_route` streams
the top's routed database without its ECO stage, as run R11 was, and `make
gds-pictures` draws both levels' final GDS into `runs/pictures`. `build/` may be a link to a cache folder.
