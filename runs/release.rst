Release 1.0 (run R16)
=====================

Run R16 built both levels from a clean clone with an empty build folder, at
each level's pinned thread count (engine 8, top 12), and judged them with the
whole of ``signoff --record`` and the project's own checks. It is the run of
release 1.0. The design is **not signed off**: the engine passes, the top
ends ``SIGNOFF OPEN``.

Run R21 later wrote ``runs/flat_timing.rst`` and ``runs/handoff/`` anew.
The release's flat timing summary is kept as ``runs/flat_timing_r16.rst``
(a copy of the generated file), and its hand-off tables and manifest are
``runs/handoff/`` at commit 274bec6; the paths below name the files as they
were in the release.

How it ran
----------

The clone lay in a folder of its own with its ``build/`` a link to an empty
folder, and the machine's sign-off lock folder linked beside it, as beside
the project's checkout, so that ``signoff`` compared the lock. Times are UTC
of 26 and 27 December 2026; the machine has 15 cores and 48 GB.

.. list-table::
   :header-rows: 1

   * - Commit
     - Command
     - Time
   * - dd5a461
     - ``make -j2 THREADS=8 engine-abstract top-synth``
     - 22:59 to 00:27: engine synthesis 1 min, floorplan to clock tree 13 min,
       route 40 min, ECO 31 min, final and views 4 min; the top's synthesis
       beside it
   * - 583043c
     - ``make -j2 THREADS=12 ENGINE_SIGNOFF_THREADS=3 SIGNOFF_FLAGS=--record
       top-route signoff-engine``
     - 00:31 to 03:20: the top's floorplan to clock tree 30 min, route stage
       2 h 19 min (detailed route 0 markers); the engine's sign-off in it was
       stopped at once, since the lock folder was not yet linked and
       ``signoff`` reported the lock as not compared, and ran again by
       ``make signoff-engine`` (00:32 to 01:04, ``SIGNOFF PASS``)
   * - 274bec6
     - ``make -j3 signoff top_FINAL_SOURCE=7_route THREADS=12
       ENGINE_SIGNOFF_THREADS=3 SIGNOFF_FLAGS=--record``
     - 03:22 to 04:37: the top's final stage and views 4 min, the engine's
       sign-off again (03:23 to 04:00), the top's sign-off beside it (03:27 to
       04:37, 70 min), the own checks and the sample-latency check beside
       them, the IR check last
   * - 274bec6
     - ``make handoff RUN=R16 THREADS=2 FLAT_SESSIONS=1``
     - 03:34 to 04:34, beside the sign-off (six flat sessions, one at a
       time, about 10 minutes each)

The commits between dd5a461 and 274bec6 changed the Makefile's ``signoff``
target, the top's ECO script (not run, see below), a script for it and
records; no make invocation reported a changed stamp for any stage of the
engine or for the top's stages up to the route. The route stage shared the
machine with ECO trial E8c until 02:23. The top was streamed from its routed
database without the ECO stage (``top_FINAL_SOURCE=7_route``), because the
incremental ECO has not yet been seen to route to the end (``runs/eco.rst``).

Engine
------

The engine was rebuilt from synthesis. Its synthesized netlist and every
database from placement to the final one, and its LEF and Liberty views,
are byte-identical to those of the previous build at the same thread count,
whose routed database equalled R14's: the engine repeats exactly. Both of
its sign-off runs in R16 gave::

    SIGNOFF PASS zoom_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +3.1 ps at SS and hold +8.2 ps at FF, as in R14 (``runs/signoff.csv``).

Top
---

The top's synthesized netlist and its databases to the power grid and scan
equal R15's; its detailed placement mirrored 12,301 cells against R15's
12,303, so it differs from R15 from placement on. The route stage's global
route estimated setup at -46.9 ps and hold at -1.6 ps, and the detailed
route ended with no marker after 42 passes. The whole sign-off gave::

    SIGNOFF FAIL bagworm_spec (not signed off): 25 passed; failed: routing, levels; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Two of its failures were faults of the run, not of the layout, and were
judged again on the same outputs:

- ``routing`` failed only because ``signoff/pending`` still held R15's row
  for a router marker, and R16 has none ("nothing fails under the pending
  row"). With the row removed, ``signoff run --only levels,routing --out
  build/signoff/top_levels_routing`` passed both (routing 5 of 5).
- ``levels`` failed because the top's sign-off started while the engine's
  second sign-off of the same make invocation was rewriting its run folder,
  so the top found no engine run that had judged the engine's GDS. The
  Makefile now starts the top's sign-off after the engine's. The same
  fault left the engines out of the top's power figure: 30.2 mW in the full
  run, the top's own logic only. ``signoff run --record --only levels,power
  --out build/signoff/top_levels_power`` on the same outputs passed both and
  gave 282.6 mW with the engines (R15: 282.6 mW), which is the figure in
  ``runs/signoff.csv``; it is an estimate, since the SRAMs' power rests on
  their stated figures.

What stays open at the top:

.. list-table::
   :header-rows: 1

   * - Check
     - R15
     - R16
   * - setup, func SS
     - -99.4 ps on 94 endpoints
     - -88.3 ps on 141 (the collector's entry select on 112, worst -79.1 ps;
       configuration writes to stations 3 and 7, worst -88.3 ps)
   * - setup, func TT and FF; shift SS
     - +108.1, +160.7; +359.6 ps
     - +90.7, +162.3; +357.9 ps
   * - hold, SS and FF
     - -8.5 ps on 4, -13.8 ps on 25
     - -11.1 ps on 7 (scan inputs of the router's configuration registers),
       -6.9 ps on 10 (station 5's and the band's sample registers); TT +3.5
   * - slew, SS
     - 55 pins, up to 1.01 ns
     - 69 pins, up to 0.87 ns, 30 at planned spine repeaters; 17 nets of
       50 um or more run over twice their pins' distance, 3 of them planned
       segments (``spine_route232``, ``spine_route258``, ``spine_route573``)
   * - router markers
     - 1
     - 0
   * - IR drop, VDD and VSS
     - 1.02%, 0.76%
     - 0.99%, 0.62%
   * - DRC, LVS
     - clean
     - DRC 0 in the deck's 390 windows of 1,950 (353,366 markers in 18 rules
       that stock blocks break, not judged); LVS clean, the engines traced to
       their pins

Own checks
----------

On R16's final outputs of both levels (``make signoff``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - fails: setup -88.3 ps at SS (func), hold -11.1 ps at SS and -6.9 ps
       at FF (``runs/flat_timing.rst``)
   * - clock skew
     - fails: 127.3 ps at SS (limit 100), from the router's configuration
       registers behind ``_50377_`` (529.7 ps) to the stream's output
       registers (453.1 ps); insertion 529.7 ps passes (limit 595)
   * - clock slew
     - not judged, since the constraints set no clock slew limit (largest
       364.5 ps at ``clk_reach7/A``)
   * - latency budget
     - passes: every slot's engine latency 204.5 to 204.9 ps at SS against
       204.0
   * - utilization and channels
     - pass: engine 52.78%, spine 12.000 um, row gaps 6.206 um
   * - cell mix
     - passes: SLVT engine 26.64%, top 14.85%; hold buffers engine 4.46%,
       top 6.86% of cell area
   * - IR drop, both levels
     - passes: VDD 1.513%, VSS 1.273% (engine 0.524% and 0.655%, top 0.989%
       and 0.618%)
   * - four-state, scan shift
     - pass: both final netlists; engine 8 chains, top 9 chains
   * - sample latency
     - passes: 4 registers on every path of all 8 engines

Hand-off
--------

``make handoff RUN=R16`` collected both levels' databases, GDS, LEF,
Liberty at SS, TT and FF, netlists, DEF, SPEF and the SDC of both modes into
``build/handoff``, with the per-slot budgets, the boundary tables and the
flat timing summary. Its manifest (``runs/handoff/MANIFEST.txt``) names
274bec6 for both levels, as the newest commit that matches all their stamped
inputs (43 for the engine, 80 for the top). The tables are committed as
generated: ``runs/flat_timing.rst``, ``runs/handoff/budgets/slotN.rst`` and
``runs/handoff/boundary/slotN.rst``.

The budget tables put every slot's engine latency and mean register arrival
within 25 ps of the budget, and two items off it in every slot:

- the spread of the engine's register arrivals, 50.2 ps against the
  budget's 40 ps;
- the driver of the engine's ``clk`` pin, ``BUFx2_ASAP7_75t_SL`` in the
  layout against the ``BUFx2_ASAP7_75t_R`` that the budget and the engine's
  constraints assume (26.3 ps of slew at its output in slot 0).

The boundary tables show no failing boundary path in any slot: the closest
is the engine's readout and read-data outputs, with 3.3 ps of hold at FF in
slot 0.

After the run
-------------

- In R16 the flat timing summary was written by ``make handoff``. ``make
  signoff`` now writes it (target ``signoff-flat``, from the same flat
  sessions, which ``make handoff`` reuses). Run in the release clone on R16's
  sessions, it wrote a ``runs/flat_timing.rst`` equal to the committed one.
- A first try of that target in the clone was started without
  ``top_FINAL_SOURCE=7_route``, so make began the top's ECO stage; it was
  stopped after 15 minutes. It rewrote the clone's final-stage stamp and
  wrote ECO reports into the clone's build folder, after the hand-off had been
  collected; no released file was touched.
