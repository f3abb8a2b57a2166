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
OpenROAD flow. Routed, it has about 287,000 cells (eight engines of 30,855
and a top of 40,521, taps included) and 40 SRAMs, five per engine.

![Placed engine](runs/pictures/zoom_engine_place.png)

The design is **not signed off**. Both levels have been routed to GDS and
judged by every check of `signoff`, the engine in one whole run and the top
in several. The engine (run R8) passes every check but `slack`, where three
input paths miss setup by up to 1.1 ps. The top (run R7, routed without its
ECO) misses timing, clock and slew checks, its IR drop was not judged, and
its GDS holds the engine layout of an earlier run (R4). Every miss stands in
`signoff/pending` and in the table below.

## RTL freeze and outline

The RTL is frozen at commit a888d32, the last one that changes `rtl/`. Since
commit 89f097a, from which every database in `runs/` was built, only the
arming of three assertion blocks has changed, which synthesis drops.
Synthesis of the frozen RTL gives the same flops, and ABC maps the logic a
little differently (engine 27,825 cells against 27,742, top 32,041 against
32,012), so the next build from the checkout differs in detail from the runs
recorded here. Later changes to the design go through the ECO flow.

The top outline is 380.16 x 495.72 um (188,453 um2), 1.30 high to 1 wide. It
follows from the engine's 183.00 x 109.89 um at 53% utilization, two columns
of four engines around the 12 um spine, row gaps of 6.2 um and the 35 um
south band. The specification's section Floorplan derives it.

## Targets and results

Figures name the run that gave them; `runs/runs.rst` lists the runs and their
records. Figures on SRAM paths rest on the kit's typical-only SRAM views and
are estimates, as are the power and IR figures, which rest on the SRAMs'
stated power. Flat figures come from the project's own scripts (`make
own-checks`) on the top of run R7 with the engine of run R4.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, engine | 888.9 ps, slack >= 0 | -1.1 ps on 3 input paths (sign-off) | R8 |
| Core clock, hold at FF, engine | slack >= 0 | +9.3 ps (sign-off) | R8 |
| Core clock, setup and hold, top (engines by their views) | slack >= 0 | setup -77.1 ps, output setup -40.7 ps, hold -31.5 ps (sign-off) | R7 |
| Flat timing across both levels, SS and FF, `func` and `shift` | slack >= 0 | setup -77.1 ps, hold -31.5 ps | R7 + R4 |
| Core skew over flops and SRAM clock pins, both levels | <= 100 ps | 153.5 ps | R7 + R4 |
| Insertion delay | <= 595 ps | 570.4 ps | R7 + R4 |
| Engine latency within 25 ps of its budget, every slot | budget 201 ps (R8) | 202.7 to 203.1 ps; the top of R7 was built to the earlier budget of 240 ps | R7 + R4 |
| Clock slew at clock-tree pins (only if the SDC limits it) | no limit in the SDC | not judged; sign-off's clock-pin slew at TT: engine 16 ps, top 154.5 ps (limit 60) | R8, R7 |
| Fine channels per 1,000 cycles, integration length 1 | >= 500 | 500 | top bench, run workload |
| Bin select to corner-turn write | 4 cycles, equal in all engines | 4 registers on all 128 paths of every engine (`make sample-latency`) | R7 + R4 netlists |
| Engine utilization | 53% | 52.64% | R4 |
| Channels between engines | <= 12 um | spine 12.000 um, row gaps 6.206 um | R7 |
| SLVT share | <= 35% | engine 28.0%, top 15.4% | R4, R7 |
| Hold buffers | < 10% of cell area | engine 4.0%, top 8.1% | R4, R7 |
| Static IR drop per rail, both levels together | <= 3% (engine share 1%) | engine 0.50% (VDD), 0.42% (VSS); top not judged | R8 |
| Global route overflow | 0 | engine 0, top 0 | R8, G5 |
| DRC (kit deck, stock-block classes aside) and LVS | clean | engine 0 and clean; top 0 in the deck's 390 windows and LVS clean, but its GDS holds an older engine layout | R8, R7 |
| Coverage, lines and branches | >= 90% each level | engine 99.7/99.5%, top 99.4/99.1% | CI |
| Four-state simulation, control outputs after reset | no unknown | both final netlists pass | R7 + R4 |
| Scan shift through every chain | every chain | the engine's final database (R4) and the top's with its engines (R7 with R5) pass | R4, R7 |
| Cells at synthesis | about 25,000 per engine, 17,000 top | 27,737 per engine, 32,004 top | P10, P5 |

## What is closed and what is open

Closed in this state:

- Specification, interface, design review (R1 to R15), the bit-true model with
  its tests, and the RTL of both levels, frozen.
- Benches of both levels with coverage in CI; mutants as recorded in
  `runs/verification.rst`.
- Scan chains stitched by location at both levels, the scan shift check, the
  four-state check, the sample-latency check on netlists.
- Engine: one level of clock gating, a scripted tree of 201 ps mean latency
  (skew 51 ps at the engine), routing, a scripted ECO stage, fill, GDS and
  the hand-off views (LEF, Liberty at SS, TT and FF, netlist, DEF, SDC, SPEF).
- Top: the readout and read-data buses shared per spine column (R15), a
  global route with no overflow, a placed clock trunk with per-slot engine
  budgets (`flow/bagworm_spec/budgets`), routing and GDS with the engines'
  layout.
- The project's own checks for every target that `signoff` does not measure
  (`make own-checks`), each seen to fail on a bad input (`make
  own-checks-selftest`, `make sample-latency-selftest`), and `make signoff`.

Open, in `signoff/pending` or below:

- Engine: three input paths miss setup at SS by up to 1.1 ps.
- Top: no ECO was run on the routed top. Setup misses by 77.1 ps on the column
  merge into the collector's FIFO and hold by 31.5 ps at FF, both after 80 ps
  of clock skew that the extraction showed; three registers in the spine have
  154.5 ps of clock slew; 14 long sample wires exceed the slew limit.
- The top's tree was built to an engine latency budget of 240 ps, from the
  engine tree's estimate. The budgets now hold the routed engine's 201 ps, and
  the top's tree must be built again to them, which also decides the skew
  over both levels (153.5 ps).
- The top's IR drop is not judged: the bump points lie on no M9 strap of the
  present grid. Its DRC deck found no violation in 390 windows (50 minutes on
  5 threads), but the GDS holds the engine layout of run R4, not R8's.
- The top's whole sign-off ran in parts (records in `runs/top_route.rst`),
  not in one piece, so `runs/signoff.csv` has no top row yet.
- The signoff command is named below as a tool the project needs; no item of
  `signoff/pending` is a fault of the command.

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
checks (`make own-checks sample-latency`). It takes several hours and fails
where any part fails. Stages also run one at a time with `make engine-synth`,
`engine-floorplan`, `engine-pdn`, `engine-scan`, `engine-place`,
`engine-cts`, `engine-route`, `engine-eco`, `engine-final`,
`engine-abstract` and the same with `top-`. A stage is redone when the
content of its inputs changes. `build/` may be a link to a cache folder.
