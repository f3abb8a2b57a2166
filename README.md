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

![Top level, final GDS of release 1.0, run R16 (M5 to M7)](runs/pictures/bagworm_spec_gds.png)

The design is **not signed off**. Release 1.0 (commit 274bec6, run R16) was
built by `make signoff` from a clean clone with an empty build folder, at the
thread counts that each level pins (engine 8, top 12), and handed off by
`make handoff RUN=R16`; `runs/release.rst` records the run.

- The engine passes: `SIGNOFF PASS zoom_engine` (R16, setup +3.1 ps at SS,
  hold +8.2 ps at FF). It rebuilt byte for byte from an empty build.
- The top ends open. Setup misses by 88.3 ps at SS on 141 endpoints (the
  collector's entry select and configuration writes to stations 3 and 7) and
  passes at TT and FF; hold misses by 11.1 ps at SS on 7 endpoints and by
  6.9 ps at FF on 10 and passes at TT; 69 pins break the slew limit, 30 of
  them at planned spine repeaters whose segments the router sent along the
  die's edges. The router left no marker; DRC, LVS, equivalence, IR, port
  skew, the benches and gate-level simulation pass. The whole run read
  `SIGNOFF FAIL bagworm_spec` with routing and levels failed as well; both
  were faults of the run (a stale pending row, and the top's sign-off
  started while the engine's was rewriting its folder), and both pass when
  judged again on the same outputs.
- The top was released from its routed database without the ECO stage,
  since the ECO stage of that time rerouted every net and left the top
  worse (trial E12).
- After the release, the clock-tree and route stages were changed at the
  causes of the configuration-write misses (trials C14, D5 and D6,
  `runs/top_clock.rst`, `runs/eco.rst`): the clock gate's reach buffer
  hangs on a buffer's net, scan inputs take hold delay cells of their own,
  the route stage plans the spine's segments on M7 as guides, each station
  register on a planned segment gets a tap buffer in the row gap, and the
  stacks below M7 keep off every engine gcell. D6's route ended with no
  marker, and its whole sign-off left setup -20.9 ps at SS on 17
  endpoints, hold -0.9 ps at FF on 2 and 17 slew misses on one collector
  net.
- The top's ECO now changes few cells and routes only the nets that it
  touches (`flow/bagworm_spec/eco_incr.tcl`, trials E18 to E18c): faster
  threshold-voltage flavours on the setup paths, slower ones on the short
  hold paths, a buffer at the far loads of a net over the slew limit, and a
  detailed route of the touched nets in a session of its own with every
  other net held as fixed wiring, checked afterwards with the router's
  checker. On D6 it swapped 98 cells, added one buffer and routed 8 nets in
  three rounds; every other wire is unchanged.
- Run R18, `make signoff` at commit 802c628 in a checkout whose build folder
  held D6's build, so that make reran the top's ECO, final stage and views,
  both sign-offs and the own checks (it did not start from an empty
  folder): `SIGNOFF PASS zoom_engine` (28 passed) and `SIGNOFF PASS
  bagworm_spec` (29 passed; not applicable: frozen, antenna, rebuilt,
  faults, record, the last since the run wrote its figures to
  `runs/signoff.csv`). The top's slack passes at every corner, electrical
  has no slew, capacitance or fanout miss, routing no marker, and drc (390
  windows), lvs, ir, equivalence, gate-level simulation, benches, coverage
  and mutants pass. The project's own checks pass (flat timing: setup
  +11.1 ps at SS, hold +1.8 ps at FF; static IR over both levels VDD
  1.56%, VSS 1.41%, estimates) but for the skew over both levels, 122.2 ps
  against 100 (below), so `make signoff` ends with an error and the
  closure work stays open. R18's flat timing is in `runs/flat_timing_r18.rst` (generated
  by `make signoff`).
  R16 stays the release of record until a build from an empty folder
  repeats this.
- Run R19, `make signoff` from an empty build folder in a clean clone of
  ce025d2 (`runs/eco.rst`): `SIGNOFF PASS zoom_engine`; the top's sign-off
  printed a pass for every check but `routing` (5 corner-spacing markers
  that the ECO's check rounds did not clear in their four rounds) before
  the session ended in its last check, so it printed no verdict. Flat
  timing failed hold at FF by 4.7 ps on the stream's output registers, and
  the skew over both levels read 131.1 ps. So the from-empty build does not
  repeat R18.
- After R19 (commit bc9e20c): both clock-tree stages trim their trees
  (`flow/clock_trim.tcl`), the engine keeps its one-gate port registers in
  the pin band, the top aims its core flops 13 ps later and hangs its reach
  buffers again, and the top's ECO balances the eight engine clock pins by
  threshold-voltage flavours and routes again only the nets that its
  check's markers name (`runs/engine_cts.rst`, `runs/top_clock.rst`). R20's
  engine, built from its floorplan with them, spreads its sinks over 44.4 ps
  (R18: 50.3 ps) and gives `SIGNOFF PASS zoom_engine` (28 passed; setup
  +5.2 ps at SS, hold +0.07 ps at FF, sign-off's figures). R20's top, built
  from its floorplan on that engine, reached its clock-tree stage with the
  core flops at 481.6 to 522.7 ps (R19's stage: 453.5 to 504.1 ps,
  estimates from placement); its route, ECO and sign-off were still running
  when this state was written, so it has no routed figure here. The top's
  route stage takes about three hours at its 12 threads (R19: 2 h 55 min,
  beside the engine's sign-off; R20's spent its first hour in the steps
  before global routing, at about one core), so R20's top
  resumes from its route stage in the next session.
- Commit e310224 mends two faults of the settings crossing in the RTL
  (below), so every layout above, R16 to R20, was built from RTL that
  predates it. Run R21, `make -j3 signoff` from an empty build folder at
  e310224 with the flow of bc9e20c and 3d4a8f9, builds both levels anew.
  Its engine, whose RTL the mend does not touch, is described in
  `runs/runs.rst` (`SIGNOFF PASS zoom_engine`, the same figures as R20's).
  Its top was built again from its synthesis at 00dd53f, which adds the
  crossing's assertion, and was in its route stage when this state was
  written, so the mended top has no layout or sign-off figure yet. The same
  `make -j3 signoff SIGNOFF_FLAGS=--record THREADS=4
  ENGINE_SIGNOFF_THREADS=3` on that build folder resumes it from its route
  stage.

Every miss stands in `signoff/pending` and in the table below, with its
cause as far as we found it.

## RTL freeze and outline

The RTL was frozen at commit a888d32, from which runs R13 to R20 were built.
Commit e310224 changes the top's settings crossing, and the flow builds the
top anew from it (run R21), since no layout of the old RTL is kept:

- APPLIED [8] is now set by the core-in-reset flag and by `hresetn` as well
  as by COMMIT, so that it stays set until the set that the fabric sends
  again is applied (reset value 0x00000100). The reset set gets a new tag,
  so that a set from before `hresetn` still pending in the core cannot clear
  [8].
- `hresetn` no longer loads the committed copy on the edge that drops the
  settings request. The copy takes the reset values after the release, once
  the request has been low for two `hclk` cycles and the acknowledge is low,
  and the set is sent again after that.

The top bench's `settings_resets` run covers both (Interface, Registers and
Crossings), with an assertion in the core side of the crossing that fails a
run when the committed set changes while the request or its synchronizer is
high. Its `commit_fabric_reset` run, which is the sweep half of
`settings_resets` and is not among the twelve runs that sign-off allows,
fires that assertion on the RTL before the mend (`runs/verification.rst`,
Settings across resets). The top's earlier ECO scripts stay in the tree and out of the
default build: `flow/bagworm_spec/eco.tcl` (every wire off, last run in
trials E12 and D3 at commit 240c507) and `flow/bagworm_spec/eco_vt.tcl`
(threshold-voltage swaps only, trial E17c at commit 90f04eb). Either can be
named with `top_ECO_SCRIPT`.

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
project's own scripts (`make own-checks`, run by `make signoff`) on R16's
final outputs of both levels.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS, engine | 888.9 ps, slack >= 0 | +3.1 ps (sign-off) | R16, 274bec6 |
| Core clock, hold at FF, engine | slack >= 0 | +8.2 ps (sign-off) | R16, 274bec6 |
| Core clock, setup and hold, top (engines by their views) | slack >= 0 | setup -88.3 ps at SS (TT +90.7, FF +162.3), hold -11.1 ps at SS, -6.9 ps at FF (TT +3.5) (sign-off) | R16, 274bec6 |
| Flat timing across both levels, SS, TT and FF, `func` and `shift` | slack >= 0 | setup -88.3 ps (`func`), +357.9 ps (`shift`); hold -11.1 ps at SS, -6.9 ps at FF (`runs/flat_timing.rst`) | R16, 274bec6 |
| Core skew over flops and SRAM clock pins, both levels | <= 100 ps | 127.3 ps (R18 122.2 ps on D6's build, R19 131.1 ps from an empty folder at ce025d2) | R16, 274bec6 |
| Insertion delay | <= 595 ps | 529.7 ps | R16, 274bec6 |
| Engine latency within 25 ps of its budget, every slot | budget 204 ps | 204.5 to 204.9 ps | R16, 274bec6 |
| Clock slew at clock-tree pins (only if the SDC limits it) | no limit in the SDC | not judged (largest 364.5 ps, at a reach buffer of the top's tree) | R16, 274bec6 |
| Port skew (sign-off) | <= 44.4 ps | engine 30.3 ps, top 24.8 ps (worst corner, FF) | R16, 274bec6 |
| Fine channels per 1,000 cycles, integration length 1 | >= 500 | 500 | top bench, run workload |
| Bin select to corner-turn write | 4 cycles, equal in all engines | 4 registers on all paths of every engine (`make sample-latency`) | R16 netlists |
| Engine utilization | 53% | 52.78% | R16, 274bec6 |
| Channels between engines | <= 12 um | spine 12.000 um, row gaps 6.206 um | R16, 274bec6 |
| SLVT share | <= 35% | engine 26.6%, top 14.9% | R16, 274bec6 |
| Hold buffers | < 10% of cell area | engine 4.5%, top 6.9% (515 scan delay cells among them) | R16, 274bec6 |
| Static IR drop per rail, both levels together | <= 3% (engine share 1%, top 2%) | VDD 1.51%, VSS 1.27% (engine 0.52% and 0.65%, top 0.99% and 0.62%) | R16, 274bec6 |
| Global route overflow | 0 | engine 0, top 0 | R16, 274bec6 |
| DRC (kit deck, stock-block classes aside) and LVS | clean | engine 0 and clean; top 0 in the deck's 390 windows and clean; no router marker at either level | R16, 274bec6 |
| Coverage, lines and branches | >= 90% each level | engine 99.7/99.5%, top 99.4/99.1% | R16, 274bec6 |
| Mutants, all and control | >= 85% and 70% | engine 30/30, 18/20; top 30/30, 16/20 | R16, 274bec6 |
| Four-state simulation, control outputs after reset | no unknown | both final netlists pass | R16, 274bec6 |
| Scan shift through every chain | every chain | engine 8 chains, top 9 chains through the engines, pass | R16, 274bec6 |
| Cells | plan: about 25,000 per engine, 17,000 top | synthesis 27,820 per engine, 32,033 top; routed 31,267 per engine, 40,242 top, taps and fill aside | R16, 274bec6 |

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
- The top's ECO stage that changes few cells and routes only the nets it
  touches, with a check of their area by the router's checker
  (`runs/eco.rst`, E18 to R18).
- Top: the readout and read-data buses shared per spine column, per-slot
  engine budgets, a placed trunk with padded clock gates, the spine's sample
  and configuration nets planned on M7 trunks over the engines with 694
  repeaters in the band and the row gaps, a global route that sees M7 over
  the engines (M8 in its range, held back), wire RC fitted to extraction, scan
  delay cells at scan inputs behind the trunk, a power grid that meets the
  top's IR share, and GDS with the engines' layout.
- Each level's thread count is pinned in its settings (engine 8, top 12). The
  engine repeats byte for byte at its count; the top's detailed placement
  does not quite (two mirrored cells apart between R15 and R16).
- `make handoff RUN=...` collects the views of both levels with a manifest,
  and writes the per-slot budget, boundary timing and flat timing tables.
- Release 1.0 (below), with the hand-off of run R16.

Open, in `signoff/pending` or below:

- The settings-crossing mend of e310224 has no layout or sign-off at the
  top yet. Run R21 builds it from an empty folder; until it ends, the top
  has no routed figure on the present RTL, and the figures in the table
  above describe the RTL before the mend.

- Top setup, hold and slew, open in release 1.0 (R16: setup -88.3 ps at SS
  on 141 endpoints, hold -11.1 ps at SS and -6.9 ps at FF, 69 slew pins).
  Probe P1 found the causes of the setup misses (`runs/top_route.rst`);
  trials C14, D5 and D6 mended them in the clock-tree and route stages
  (D6: -20.9 ps on 17 endpoints, hold -0.9 ps, 17 slew pins), and the
  incremental ECO mends the rest: R18's sign-off passes slack at every corner and
  electrical with no slew pin, and flat timing passes (setup +11.1 ps at
  SS, hold +1.8 ps at FF). D6's tap rule also
  tapped a placement buffer on one configuration segment, which lengthens
  the worst path; taps should serve the station registers alone (not run).
- The incremental ECO's routing session holds every other net as special
  wiring, and its router does not judge corner spacing against that wiring
  (R17: 5 such markers at sign-off). The check rounds with the router's
  checker stand in for it, and only markers that name a touched net count
  there; sign-off judges the whole die. The ECO's guards (no old cell moved
  or resized, every other wire unchanged, no untouched net left to route)
  have not been seen to fail. Its hold step swapped 85 cells to slower
  flavours for a 5 ps margin, 74 of them scan flops.
- The done-when of the closure work (one `make signoff` from an empty
  folder with every check passing) is open: R19, from an empty folder at
  ce025d2, failed the top's routing (5 markers), flat hold at FF (-4.7 ps)
  and the skew (131.1 ps). No build from an empty folder has run with the
  flow of bc9e20c.
- R20's engine (bc9e20c) passes sign-off with little margin: its hold
  slack is +0.07 ps, and on the flow's own extraction its ECO ended at setup
  -0.1 ps on `rdo_data[28]` (sign-off reads +5.2 ps): the trim put a delay buffer ahead
  of the readout gate, whose output registers then clock 22 ps after the
  mean; a subtree with an output register should take none (not written).
  Its earliest sink is a single register on a mid-tree net of the transform
  gate (197.0 ps), which the trim leaves alone.
- The top's trim cannot skip buffers: skipping the delay buffers of its
  register arrival broke the timer's state in three trials (signal 11 or
  STA-0511, cause not found), and skipping the tree builder's buffers
  overloaded the clock gates. Its late end, gate `_25576_`'s reach buffers
  and leaves, stays 26 to 39 ps after the target (estimate).
- Skew over both levels, 127.3 ps against 100 (R16); D5 123.8 ps, D6
  122.2 ps, R17 and R18 122.3 ps, R19 (from an empty folder) 131.1 ps, with
  the engine pins of R19 at 278.1 to 295.9 ps. The text below describes R18;
  bc9e20c acts on each cause named (trim at both levels, the ECO's pin
  balance), with no routed top yet. The earliest top flops arrive at 452 ps
  at SS, and the engines' SRAM clock pins up to 524 ps. Engines 0, 1, 4
  and 5 get their clock 15 to 18 ps after engines 2, 3, 6 and 7, through a
  branch buffer that also drives the spine's chain; their drivers are SLVT
  already, and a larger driver gains at most 6 ps (timer estimate on E18's
  parasitics). Even with all eight at the earlier arrival the skew would
  be about 102 ps (estimate). The engine's own
  spread over its flops and SRAM clock pins is 50.2 ps against the
  budget's 40 ps, and the constraints' 5% derate on both sides adds about
  50 ps more. Meeting 100 ps needs the engine's SRAM clock pins balanced to
  its flops, which means a new engine build. The top also drives each
  engine's `clk` pin with a `BUFx2_ASAP7_75t_SL` where the budget and the
  engine's constraints assume `BUFx2_ASAP7_75t_R` (`runs/handoff/budgets`).
- Figures that bc9e20c rests on and that no routed top has tested: the
  budgets' engine latency of 210.5 ps takes R19's 14.5 ps between the
  engine's standalone and flat latency; the core flop target's 13 ps
  comes from R19's routed pin arrivals and R20's engine; the ECO's pin
  balance was timed on R19's parasitics alone, not on the boundary paths
  that it moves.
- The signoff command is named below as a tool the project needs; no item of
  `signoff/pending` is a fault of the command.

## Release 1.0

Release 1.0 is commit 274bec6, built and judged by run R16 (26 and 27
December 2026): `make signoff` from a clean clone with an empty build folder
at the pinned thread counts, then `make handoff RUN=R16`. Its figures are in
the table above and in `runs/release.rst`, its flat timing in
`runs/flat_timing.rst`, its per-slot budgets and boundary timing in
`runs/handoff/`, and the manifest of its views in `runs/handoff/MANIFEST.txt`.
It is **not signed off**: the engine gives `SIGNOFF PASS`, the top does not,
so `signoff run --release` was not run. The top was streamed from its routed
database without the ECO stage. Open in this release: the top's setup, hold
and slew misses, the skew over both levels, the engine's register spread and
clock-pin driver against its budget, and the ECO's convergence, as listed
above and in `signoff/pending`. It also predates the settings-crossing
mend of e310224.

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
from an empty build folder on this machine; CI's run of release 1.0 took
34 minutes (2,066 s), over the 20 minutes that CI aims at and within its
three-hour limit.

`make signoff` builds both levels from the checkout to GDS (synthesis,
floorplan, power grid, scan, placement, clock tree, route, ECO, final and
views), runs the whole sign-off of each level and the project's own checks
(`make own-checks sample-latency`), and fails where any part fails. Under
`make -j3` the engine's sign-off runs beside the top's flow, the top's
sign-off after it, and the own checks beside the top's sign-off. Release run
R16 made its build in three invocations from one clean clone, the last
`make -j3 signoff top_FINAL_SOURCE=7_route THREADS=12 ENGINE_SIGNOFF_THREADS=3
SIGNOFF_FLAGS=--record` (`runs/release.rst`): 5 hours 38 minutes from an
empty build folder to the end of sign-off, with the top's route sharing the
machine with a trial for part of it.
`THREADS` sets the sign-off's jobs; the flow's stages run on the thread count
that each level's settings pin (engine 8, top 12), whatever make is given,
because routing and repair depend on it. At those counts the engine repeats
byte for byte from an empty build (its routed and final databases and views
equalled the previous build's in the release run); the top does not quite:
from identical inputs its detailed placement mirrored 12,301 cells in the
release run against 12,303 in R15, so the top's later stages differ a
little from run to run. `make signoff RUN=R<n>` also times both levels flat at every
mode and corner and writes `runs/flat_timing.rst` (generated by
`checks/flat_timing/summary.py`); `make handoff RUN=R<n>` then reuses those
sessions and collects both levels' views, the engine budgets and the timing
tables with a manifest. Stages also run one at a time with `make engine-synth`,
`engine-floorplan`, `engine-pdn`, `engine-scan`, `engine-place`,
`engine-cts`, `engine-route`, `engine-eco`, `engine-final`,
`engine-abstract` and the same with `top-`. A stage is redone when the
content of its inputs changes. `make top-final top_FINAL_SOURCE=7_route` streams
the top's routed database without its ECO stage, as run R11 was, and `make
gds-pictures` draws both levels' final GDS into `runs/pictures`. `build/` may be a link to a cache folder.
