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
30,821 and a top of 42,601 in run R23, taps and fill aside) and 40 SRAMs, five per engine.

![Top level, final GDS of run R23 (M5 to M7)](runs/pictures/bagworm_spec_gds.png)

The present layout is run R23 (`runs/eco.rst`, R23; `runs/runs.rst`):
both levels built by `make -j3 signoff` from an empty build folder, from
the RTL of commit 2232bcd. The build began at e091b45; the top's ECO stage
was run again at 6eb4bd2, whose slew step buffers a driver whose own pin
is over the limit, and the final stages, views and the whole sign-off of
both levels ran at 6eb4bd2. `make handoff RUN=R23` collected the hand-off
(`runs/handoff/`, the integration guide).

- Engine: `SIGNOFF PASS zoom_engine` (28 passed; setup +5.2 ps at SS, hold
  +0.07 ps at FF).
- Top: `SIGNOFF PASS bagworm_spec` (29 passed; setup +10.5 ps at SS, hold
  +0.05 ps at FF; drc on 258 rules, lvs, routing with no marker, the
  benches, coverage and mutants among them).
- The project's own checks: flat timing across both levels passes at every
  mode and corner (setup +10.5 ps at SS, hold 0.0 ps at FF), and so do the
  latency budget, clock slew, utilization, cell mix, sample latency, scan
  shift, four-state and static IR over both levels (VDD 1.64%, VSS 1.44%, estimates).
  The skew over both levels is 121.4 ps at SS against the specification's
  100 ps, the one target missed, so `make signoff` ends with an error on
  that own check.

Release 1.0 (commit 274bec6, run R16, below) was built from the RTL before
the mend and is not signed off. Runs R16 to R20, their trials and what
each changed are recorded in `runs/runs.rst`, `runs/eco.rst`,
`runs/top_clock.rst`, `runs/engine_cts.rst` and `runs/release.rst`.

Every miss stands in `signoff/pending` and in the list below, with its
cause as far as we found it.

## RTL freeze and outline

The RTL was frozen at commit a888d32, from which runs R13 to R20 were built.
Commits e310224 and 2232bcd changed the top's settings crossing; run R21
built both levels from the first, and run R23 both levels from the second
(the engine's RTL is the same at all three):

- APPLIED [8] is set by COMMIT, by the core-in-reset flag and by `hresetn`,
  and stays set until the core applies the set that the fabric sent last
  (reset value 0x00000100). Each set carries a 4-bit tag, and a load of the
  committed copy gives it a new tag only once the old tag has gone out with
  a request. Loads that send nothing (a train of `hresetn` pulses, a COMMIT
  cut by `hresetn`) therefore never give a newer set the tag of a set still
  pending in the core.
- `hresetn` does not load the committed copy on the edge that drops the
  settings request. The copy takes the reset values after the release, once
  the request has been low for two `hclk` cycles and the acknowledge is low,
  and the set is sent again after that.

The top bench's `settings_resets` run covers both (Interface, Registers and
Crossings), with an assertion in the core side of the crossing that fails a
run when the committed set changes while the request or its synchronizer is
high. Its `commit_fabric_reset` run, which is the sweep half of
`settings_resets` and is not among the twelve runs that sign-off allows,
fires that assertion on the RTL before the mend (`runs/verification.rst`,
Settings across resets). The top's earlier ECO scripts stay in the tree and
out of the default build and CI: `flow/bagworm_spec/eco.tcl` (every wire
off, last run in trials E12 and D3 at commit 240c507) and
`flow/bagworm_spec/eco_vt.tcl` (threshold-voltage swaps only, trial E17c at
commit 90f04eb). Either can be named with `top_ECO_SCRIPT`; R23's layout
needs neither.

The top outline is 380.16 x 495.72 um (188,453 um2), 1.30 high to 1 wide. It
follows from the engine's 183.00 x 109.89 um at 53% utilization, two columns
of four engines around the 12 um spine, row gaps of 6.2 um and the 35 um
south band. The specification's section Floorplan derives it, and its
section Spine track budget the tracks that the spine needs.

## Targets and results

Figures name the run that gave them; `runs/runs.rst` lists the runs and
their records. R23 is described above (both levels from an empty build
folder at 2232bcd, the flow of 6eb4bd2). Figures on SRAM paths rest on the kit's
typical-only SRAM views and are estimates, as are the power and IR figures,
which rest on the SRAMs' stated power. Flat figures come from the project's
own scripts (`make own-checks`, run by `make signoff`) on R23's final
outputs of both levels.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, engine | 888.9 ps, slack >= 0 | +5.2 ps (sign-off) | R23 |
| Core clock, hold at FF, engine | slack >= 0 | +0.07 ps (sign-off) | R23 |
| Core clock, setup and hold, top (engines by their views) | slack >= 0 | setup +10.5 ps at SS (TT +121.4, FF +166.1), hold +8.1 ps at SS, +6.6 ps at TT, +0.05 ps at FF (sign-off) | R23 |
| Flat timing across both levels, SS, TT and FF, `func` and `shift` | slack >= 0 | setup +10.5 ps (`func`), +421.6 ps (`shift`) at SS; hold +7.5 ps at SS, +5.9 ps at TT, 0.0 ps at FF (`runs/flat_timing.rst`) | R23 |
| Core skew over flops and SRAM clock pins, both levels | <= 100 ps | **121.4 ps** (open; R21 130.8 ps, R22 123.9 ps) | R23 |
| Insertion delay | <= 595 ps | 526.2 ps | R23 |
| Engine latency within 25 ps of its budget, every slot | budget 210.5 ps | 211.4 to 211.7 ps | R23 |
| Clock slew at clock-tree pins (only if the SDC limits it) | no limit in the SDC | not judged (largest 121.9 ps, at `clk_trunk1/A`) | R23 |
| Port skew (sign-off) | <= 44.4 ps | engine 15.1 ps (SS), top 29.9 ps, worst corner of each | R23 |
| Fine channels per 1,000 cycles, integration length 1 | >= 500 | 500 | top bench, run workload |
| Bin select to corner-turn write | 4 cycles, equal in all engines | 4 registers on all paths of every engine (`make sample-latency`) | R23 netlists |
| Engine utilization | 53% | 52.60% | R23 |
| Channels between engines | <= 12 um | spine 12.000 um, row gaps 6.206 um | R23 |
| SLVT share | <= 35% | engine 27.1%, top 14.0% | R23 |
| Hold buffers | < 10% of cell area | engine 3.7%, top 8.6% (263 scan delay cells among them) | R23 |
| Static IR drop per rail, both levels together | <= 3% (engine share 1%, top 2%) | VDD 1.64%, VSS 1.44% (engine 0.58% and 0.53%, top 1.06% and 0.92%) | R23 |
| Global route overflow | 0 | engine 0, top 0 | R23 |
| DRC (kit deck, stock-block classes aside) and LVS | clean | engine 0 and clean; top 0 outside the stock-block classes (258 rules) and clean; no router marker at either level | R23 |
| Coverage, lines and branches | >= 90% each level | engine 99.7/99.5%, top 99.4/99.1% | R23 |
| Mutants, all and control | >= 85% and 70% | engine 30/30, 18/20; top 29/30, 16/20 with one proved equivalent (`runs/verification.rst`) | R23 |
| Four-state simulation, control outputs after reset | no unknown | both final netlists pass | R23 |
| Scan shift through every chain | every chain | engine 8 chains, top 9 chains through the engines, pass | R23 |
| Power of the sign-off workload at TT (the grid's load) | sized for 283.0 mW | 282.7 mW, the eight engines counted at their own run's 31.47 mW each (sign-off, estimate) | R23 |
| Cells | plan: about 25,000 per engine, 17,000 top | synthesis 27,820 per engine, 32,141 top; routed 30,821 per engine, 42,601 top, taps and fill aside | R23 |

## What is closed and what is open

Closed in this state:

- Specification, interface, design review, the bit-true model with its
  tests, and the RTL of both levels (frozen at a888d32, with the
  settings-crossing mends of e310224 and 2232bcd).
- Benches of both levels with coverage in CI; mutants as recorded in
  `runs/verification.rst`.
- Scan chains stitched by location at both levels, the scan shift check, the
  four-state check, the sample-latency check on netlists.
- Both levels built by `make signoff` from an empty build folder from the
  RTL of 2232bcd (R23): synthesis, floorplan, power grid, scan, placement,
  clock tree with its trim, route (the top's spine planned on M7 trunks with
  station taps), the scripted ECO stage, fill, GDS and the hand-off views
  (LEF, Liberty at SS, TT and FF written one corner a session, netlist, DEF,
  SDC, SPEF). The whole sign-off of both levels passes.
- The top's ECO stage changes few cells and routes only the nets that it
  touches, with a check of their area by the router's checker
  (`runs/eco.rst`, E18 to R18).
- Each level's thread count is pinned in its settings (engine 8, top 12).
- `make handoff RUN=...` collects the views of both levels with a manifest,
  and writes the per-slot budget, boundary timing and flat timing tables.

Open, in `signoff/pending` or below:

- **Skew over both levels: 121.4 ps at SS against 100 ps (R23; R21
  130.8 ps, R22 123.9 ps).** The late end is the top's bin select
  (`u_channelizer.u_bin_select.captured_low[0][90]_reg` at 526.2 ps), the
  early end the engine's earliest registers
  (`u_engine4/u_butterfly.u_multiplier.imaginary_high[18]_reg` at
  459.0 ps). The late arrivals spread over 67.1 ps (the engine's own spread
  over its flops and SRAM clock pins is 44.3 ps of it, flat, R21's
  hand-off), and the constraints' 5% derate on both sides adds the other
  54.3 ps of the skew. Balancing the eight engine pins (6.3 ps apart in
  R23) and trimming the core flops round their target did not bring it
  down: at this derate the late arrivals would have to lie within about
  45 ps. Attempts and figures are in the pending row.
- The top meets hold at FF with almost no margin: +0.05 ps at sign-off and
  0.0 ps flat, on the scan input of
  `u_channelizer.u_bin_select.captured_high[1][57]_reg`, which R22 missed
  by 0.9 ps. The ECO's flavour swaps closed it; its delay-cell step found
  no endpoint under 0 ps. Since the top's placement does not repeat
  exactly, another build may leave such an endpoint to that step.
- Against the slot budgets (`runs/handoff/budgets`, R23's hand-off): each
  engine's register arrivals spread 44.3 ps against the budget's 40 ps, and
  the top drives each engine's `clk` pin with a `BUFx2_ASAP7_75t_SL` where
  the budget and the engine's constraints assume `BUFx2_ASAP7_75t_R`. Every
  other budget item is met, and no boundary path fails in any slot
  (`runs/handoff/boundary`).
- The engine passes sign-off with little margin: hold +0.07 ps at FF, and on
  the flow's own extraction its ECO ended at setup -0.1 ps on
  `rdo_data[28]` (sign-off reads +5.2 ps). The trim put a delay buffer ahead
  of the readout gate, whose output registers then clock 22 ps after the
  mean; a subtree with an output register should take none (not written).
- The top's trim cannot skip buffers: skipping the delay buffers of its
  register arrival broke the timer's state in three trials (signal 11 or
  STA-0511, cause not found), and skipping the tree builder's buffers
  overloaded the clock gates.
- The incremental ECO's routing session holds every other net as special
  wiring, and its router does not judge corner spacing against that wiring
  (R17: 5 such markers at sign-off). Check rounds with the router's checker
  stand in for it. The rounds route again only the nets that markers name:
  nine nets went to 0 markers in three rounds in R22a, and R23's slew
  buffer (five nets) in one. With a delay cell at each endpoint under 2 ps
  (a trial on R22a) they did not converge (42 markers after six rounds),
  so the ECO adds delay cells only where hold is still under 0 ps after its
  swaps; R23 needed none, and that step has not yet inserted a cell in any
  run. The ECO's guards (no old cell moved or resized, every other wire
  unchanged, no untouched net left to route) have not been seen to fail.
- The top's detailed placement does not repeat exactly from identical
  inputs (12,301 mirrored cells in R16 against 12,303 in R15), and the
  member order of one placement group in the engine's floorplan database
  differs from run to run; the engine's later stages repeated byte for byte
  in R16.
- Settings crossing, by reasoning and shown by no run: an applied event for
  an older set could clear APPLIED [8] only once the tag had come round,
  which needs 15 sends after that set's own. A send takes at least five
  `hclk` cycles, and an applied event reaches the register file about 12
  `hclk` cycles after its set is applied at the rated clocks, so no legal
  sequence of COMMITs and resets brings the tag round in time. The margin
  rests on the ratio of the two clocks, and only the four-pulse train of
  `settings_resets` is simulated. The interface bounds a GAIN access at
  12 wait states and a COMMIT's wait at 12 `hclk` cycles (counted along the
  pipeline at about 9, plus 2 after `hresetn`), but the top bench fails a
  transfer only past 600 wait cycles, so it does not check those bounds. On
  a netlist the bench cannot see the settings request, and the sweep of
  `hresetn` across it rests on the COMMIT's fixed distance to the request
  (`runs/verification.rst`, Settings across resets).
- The signoff command is named below as a tool the project needs; no item of
  `signoff/pending` is a fault of the command.

## Release 1.0

Release 1.0 is commit 274bec6, built and judged by run R16 (26 and 27
December 2026): `make signoff` from a clean clone with an empty build folder
at the pinned thread counts, then `make handoff RUN=R16`. Its record is
`runs/release.rst`, its flat timing `runs/flat_timing_r16.rst` and its GDS
picture `runs/pictures/bagworm_spec_gds_r16.png`; its per-slot budgets,
boundary timing and manifest are `runs/handoff/` at commit 274bec6. It is
**not signed off**: the engine gave `SIGNOFF PASS`, the top did not (setup
-88.3 ps at SS on 141 endpoints, hold -11.1 ps at SS and -6.9 ps at FF, 69
slew pins, skew over both levels 127.3 ps), so `signoff run --release` was
not run. The top was streamed from its routed database without the ECO
stage. It predates the settings-crossing mend of e310224, so its APPLIED
register and its settings crossing behave as the mend's commit message
describes, not as the interface now says. No release has been cut since,
while the skew item is open.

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
from an empty build folder on this machine; CI's runs took 34 minutes
(2,066 s) at release 1.0 and 32 minutes (1,904 s) at commit c20ba58, over
the 20 minutes that CI aims at and within its three-hour limit.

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
machine with a trial for part of it. In R21 the engine took 45 minutes from
synthesis to its views, and the top 53 minutes from synthesis to its views
(its detailed route 23 minutes, against 2 h 55 min in R19); each level's
sign-off then took 15 minutes (engine, 4 jobs) and 65 minutes (top, 8
jobs) in R21s. In R23 the engine took 1 h 35 min from synthesis to its
views, beside the top's synthesis, and the top ran from its floorplan
(09:40 UTC) to its views (12:17) with its ECO stage run twice, 1 h 32 min
of it in the detailed route (which
stood at 4 markers from its 5th to its 40th iteration); the top's
sign-off took about 90 minutes (10 jobs), most of it in drc.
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
