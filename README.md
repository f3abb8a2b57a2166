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
OpenROAD flow. Routed, it has about 290,000 cells (eight engines of
31,267 and a top of 40,242, taps and fill aside) and 40 SRAMs, five per engine.

![Top level, final GDS of run R15 (M5 to M7)](runs/pictures/bagworm_spec_gds.png)

The design is **not signed off**. Run R15 rebuilt the top from the frozen RTL
with the spine's long nets planned at the floorplan, a global route that can
use M7 over the engines, a new power grid and the top's thread count pinned
at 12 (`make top-route`, then `make top-final top_FINAL_SOURCE=7_route`),
and judged it with the whole of `signoff --record`. The engine is that of
R14, built at 8 threads, the count its settings now pin.

- The engine passes: `SIGNOFF PASS zoom_engine` (R14).
- The top ends `SIGNOFF OPEN` on R15. Setup misses by 99.4 ps at SS on 94
  endpoints (R14: 520.2 ps on 115) and passes at TT and FF; hold misses by
  13.8 ps at FF on 25 endpoints (R14: 32.7 ps on 134) and passes at TT; 55
  pins break the slew limit, most at the planned repeaters whose band segment
  the router still sent along the die's edge; the router left one short at
  engine 3's spine edge. The top's IR drop now passes its 2% share (1.02%).
  `SIGNOFF OPEN bagworm_spec`: 26 items pass, among them DRC, LVS,
  equivalence, IR, port skew, the benches and gate-level simulation; routing,
  slack and electrical are open.
- R15 has no ECO stage: the incremental ECO of this state did not converge
  on R14's top in its trial (E6).

Every miss stands in `signoff/pending` and in the table below, with its
cause as far as we found it.

## RTL freeze and outline

The RTL is frozen at commit a888d32, the last one that changes `rtl/`. Runs
R13 to R15 were built from it. Later changes to the design go through the
ECO flow.

The top outline is 380.16 x 495.72 um (188,453 um2), 1.30 high to 1 wide. It
follows from the engine's 183.00 x 109.89 um at 53% utilization, two columns
of four engines around the 12 um spine, row gaps of 6.2 um and the 35 um
south band. The specification's section Floorplan derives it, and its
section Spine track budget the tracks that the spine needs.

## Targets and results

Figures name the run that gave them and the commit whose flow made it;
`runs/runs.rst` lists the runs and their records. Figures on SRAM paths rest
on the kit's typical-only SRAM views and are estimates, as are the power and
IR figures, which rest on the SRAMs' stated power. Flat figures come from the
project's own scripts (`make own-checks`) on R15's top with R14's engine.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS, engine | 888.9 ps, slack >= 0 | +3.1 ps (sign-off) | R14, 5f6c330 |
| Core clock, hold at FF, engine | slack >= 0 | +8.2 ps (sign-off) | R14, 5f6c330 |
| Core clock, setup and hold, top (engines by their views) | slack >= 0 | setup -99.4 ps at SS (TT +108.1, FF +160.7), hold -13.8 ps at FF (TT +2.3) (sign-off) | R15, 257f1b9 |
| Flat timing across both levels, SS and FF, `func` and `shift` | slack >= 0 | setup -99.4 ps (`func`), +359.6 ps (`shift`); hold -13.8 ps | R15, 257f1b9 |
| Core skew over flops and SRAM clock pins, both levels | <= 100 ps | 124.0 ps | R15, 257f1b9 |
| Insertion delay | <= 595 ps | 525.7 ps | R15, 257f1b9 |
| Engine latency within 25 ps of its budget, every slot | budget 204 ps | 204.5 to 204.9 ps | R15, 257f1b9 |
| Clock slew at clock-tree pins (only if the SDC limits it) | no limit in the SDC | not judged (largest 360.8 ps, at a reach buffer of the top's tree) | R15, 257f1b9 |
| Port skew (sign-off) | <= 44.4 ps | engine 30.3 ps (R14), top 28.9 ps (R15) | R14, R15 |
| Fine channels per 1,000 cycles, integration length 1 | >= 500 | 500 | top bench, run workload |
| Bin select to corner-turn write | 4 cycles, equal in all engines | 4 registers on all paths of every engine (`make sample-latency`) | R15 netlists |
| Engine utilization | 53% | 52.78% | R14, 5f6c330 |
| Channels between engines | <= 12 um | spine 12.000 um, row gaps 6.206 um | R15, 257f1b9 |
| SLVT share | <= 35% | engine 26.6%, top 14.9% | R14, R15 |
| Hold buffers | < 10% of cell area | engine 4.5%, top 6.9% (515 scan delay cells among them) | R14, R15 |
| Static IR drop per rail, both levels together | <= 3% (engine share 1%, top 2%) | VDD 1.54%, VSS 1.41% (engine 0.52% and 0.65%, top 1.02% and 0.76%) | R14, R15 |
| Global route overflow | 0 | engine 0, top 0 | R14, R15 |
| DRC (kit deck, stock-block classes aside) and LVS | clean | engine 0 and clean; top 0 in the deck's 390 windows and clean (the router's own check left 1 short) | R14, R15 |
| Coverage, lines and branches | >= 90% each level | engine 99.7/99.5%, top 99.4/99.1% | R14 |
| Mutants, all and control | >= 85% and 70% | engine 30/30, 18/20; top 30/30, 16/20 | R14 |
| Four-state simulation, control outputs after reset | no unknown | both final netlists pass | R15 top, R14 engine |
| Scan shift through every chain | every chain | engine 8 chains, top 9 chains through the engines, pass | R15 top, R14 engine |
| Cells | plan: about 25,000 per engine, 17,000 top | synthesis 27,820 per engine, 32,033 top; routed 31,267 per engine (R14), 40,242 top (R15), taps and fill aside | R14, R15 |

## What is closed and what is open

Closed in this state:

- Specification, interface, design review (R1 to R15), the bit-true model with
  its tests, and the RTL of both levels, frozen.
- Benches of both levels with coverage in CI; mutants as recorded in
  `runs/verification.rst`.
- Scan chains stitched by location at both levels, the scan shift check, the
  four-state check, the sample-latency check on netlists.
- Engine: built by `make signoff` from the frozen RTL, with one level of clock
  gating, a scripted tree, routing, the scripted ECO stage, fill, GDS and the
  hand-off views (LEF, Liberty at SS, TT and FF written one corner a session,
  netlist, DEF, SDC, SPEF). Its whole sign-off passes.
- Top: the readout and read-data buses shared per spine column, per-slot
  engine budgets, a placed trunk with padded clock gates, the spine's sample
  and configuration nets planned on M7 trunks over the engines with 694
  repeaters in the band and the row gaps, a global route that sees M7 over
  the engines (M8 in its range, held back), wire RC fitted to extraction, scan
  delay cells at scan inputs behind the trunk, a power grid that meets the
  top's IR share, and GDS with the engines' layout.
- Each level's thread count is pinned in its settings (engine 8, top 12), so
  that a stage repeats whatever make is given.
- `make handoff RUN=...` collects the views of both levels with a manifest,
  and writes the per-slot budget, boundary timing and flat timing tables; it
  was tried on copies of R14's outputs. The release has not been made.

Open, in `signoff/pending` or below:

- Top setup, -99.4 ps at SS on 94 endpoints, and 55 slew pins. The worst
  paths are configuration writes to station 3 and station 7 whose planned
  segment from the band to the first row gap the router still sent along the
  die's edge (419 um for 128 um of pins), after 42 rounds of overflow removal
  in the route stage's global route. Those nets are kept out of repair, so
  nothing buffers them.
- Top hold, -13.8 ps at FF on 25 endpoints, with no ECO after routing.
- The incremental ECO: it keeps every untouched wire and its extraction no
  longer breaks them, but on R14's top (E6) its detailed route had not
  converged after 2 h 14 min. A trial on R15 (E7) was stopped in pin access
  to leave memory to sign-off.
- Routing: one M6 short between a planned net and engine 3 at its spine edge.
- Skew over both levels, 124.0 ps against 100. The engine's own spread over
  its flops and SRAM clock pins is 50.3 ps against the plan's 40 (R14), and
  the top's gated registers spread 65.5 ps at the clock-tree stage of R15.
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
views), runs the whole sign-off of each level and the project's own checks
(`make own-checks sample-latency`), and fails where any part fails. Under
`make -j3` the engine's sign-off runs beside the top's flow and the own
checks beside the top's sign-off; the release ran
`make -j3 signoff THREADS=12 ENGINE_SIGNOFF_THREADS=3 SIGNOFF_FLAGS=--record`.
`THREADS` sets the sign-off's jobs; the flow's stages run on the thread count
that each level's settings pin (engine 8, top 12), whatever make is given,
because routing and repair depend on it. At those counts the engine repeats
byte for byte from an empty build (its routed and final databases and views
equalled the previous build's in the release run); the top does not quite:
from identical inputs its detailed placement mirrored 12,301 cells in the
release run against 12,303 in R15, so the top's later stages differ a
little from run to run. `make handoff RUN=R<n>` then collects both levels'
views, the engine budgets and the timing tables with a manifest (about 30
minutes, most of it flat timing). Stages also run one at a time with `make engine-synth`,
`engine-floorplan`, `engine-pdn`, `engine-scan`, `engine-place`,
`engine-cts`, `engine-route`, `engine-eco`, `engine-final`,
`engine-abstract` and the same with `top-`. A stage is redone when the
content of its inputs changes. `make top-final top_FINAL_SOURCE=7_route` streams
the top's routed database without its ECO stage, as run R11 was, and `make
gds-pictures` draws both levels' final GDS into `runs/pictures`. `build/` may be a link to a cache folder.
