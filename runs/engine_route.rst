Engine route, ECO and final
===========================

The engine is routed on M2 to M6 in three stages after the clock tree:

* route (``make engine-route``): global route with the level's layer
  adjustment, design repair with a 20% slew and load margin, setup and hold
  repair on the global route's parasitics with incremental rerouting, an
  antenna check and detailed routing;
* ECO (``make engine-eco``): extraction with the kit's rules, a check for
  setup, hold, slew, load, fanout, antenna and router faults, and repair of
  those found. With no fault it writes the routed database unchanged;
* final (``make engine-final``): fill, the GDS streamed with KLayout and the
  kit's layer map, the netlist, DEF, SDC and SPEF, and the LEF abstract and the
  Liberty views, one session per corner with the clock port undriven.
  ``make engine-abstract`` copies the LEF and Liberty views to
  ``build/zoom_engine/abstract``, where the top reads them.

The SRAMs have no layout in the kit, so the GDS holds them as empty cells
that sign-off treats as black boxes. The kit has one set of extraction rules,
so the SPEF files of the three corners are the same extraction.

First routed engine (R1)
------------------------

R1 routed the tree C3. Global route found no overflow, and the detailed router
ended clean after four passes (a trial of the stage on C2 took 19 minutes on
six threads and 13 GB)::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 3837 violations.
    ...
    [INFO DRT-0195] Start 4th guides tiles iteration.
        Completing 100% with 0 violations.

Repair at global route added 613 hold buffers to the tree stage's 2,522. The
extracted database then showed setup at -2.9 ps, hold at -30.0 ps (inputs
``rst_n`` and ``scan_in`` and the sample data) and 74 pins over the 320 ps
slew limit, on two nets. One is a 117-pin net driven by a BUFx24, whose
extracted slew (415 ps) was well above the global route's estimate.

The first ECO kept the wires of unchanged nets and rerouted the changed ones.
The router took guides for every net and reported half a million shorts in
its first pass::

    Completing 60% with 516365 violations.

We stopped it. The ECO now removes the wires of every signal net and routes
again from the updated guides, which took 20 minutes and ended clean. It
resized 18 cells and added 126 hold buffers, for setup -1.5 ps and hold
-23.9 ps, and 48 slew pins were left. The ECO session then stopped on a fault
in the script before saving, so R1's views were written from its routed
database without the ECO.

Sign-off's timing and layout groups on R1 (``--only timing`` and the layout
checks but power and drop) agreed with the flow within about 10 ps::

    fail setup/func/SS: -0.012401 ns, cfg_wdata[3] to u_integrator.access_data[3]_reg/D; 6 of 8498 endpoints miss
    fail hold/func/SS: -0.02252 ns, rst_n to reset_n_reg/D; 17 of 8498 endpoints miss
    fail hold/func/FF: -0.017301 ns, rst_n to reset_n_reg/D; 67 of 8498 endpoints miss
    fail SS: 35 of 32012 loaded nets have no or partial parasitics: clock_gate_pad2196, ...
    fail slew/func/FF: 74 pins over; worst _39352_/A2 0.4154 ns (at most 0.32)

The nets without parasitics are those of C3's delay buffers, whose nets had
the names of their buffers, so that the SPEF reader took a node of the net for
a pin of the cell. The tree script now names them apart. Placement, macros,
grid, routing, antenna, clocks (port skew and clock slew) and the SDC checks
passed on R1, apart from the pending rows that the missing database had left.

Second routed engine (R2)
-------------------------

R2 routed the tree C6 through the whole flow (``make engine-abstract``).
Repair at global route added 161 hold buffers (R1: 613) and seven buffers on
five nets for slew, and the router ended clean after four passes. The ECO
found setup met and hold and slew short on the extracted database, repaired
them with 129 cells and routed the whole engine again, clean after three
passes. Its report (``reports/eco.txt``)::

    before                      after
      setup_ps         4.2        setup_ps         -10.0
      hold_ps          -38.2      hold_ps          -19.5
      electrical       33         electrical       50
    edits: changed_cells 129, rerouted_nets 257, hold_buffers 129

The views of R2 went to ``build/zoom_engine/abstract`` for the top.

Sign-off on R2 (``signoff run -j 4`` on a copy of the configuration that
names R2's files) failed three things that the flow causes:

* ``electrical``: the 117-pin net still reached 0.42 ns of slew at FF. Route
  and ECO now split nets of more than 32 loads (``set_max_fanout 32`` in the
  flow's session only), which R3 uses;
* ``electrical:port_buffers``: the eight ``scan_out`` ports are driven
  straight by the last flop of each chain, since the scan stitcher joins them
  after the floorplan buffered the ports. Route and ECO now give every output
  port that no buffer drives a BUFx2 of its own (``insert_buffer -load_pins``
  on the port, so that the flop's other loads keep their timing);
* ``parasitics`` and every check that reads the final netlist
  (``equiv``, ``rtl``, ``structure``, ``crossings``, ``gatesim``, ``power``
  and ``ir``): the SRAM tap buffers and their nets had the same names, which
  yosys refuses (``Cannot add cell `\sram_clock_tap_u_acc' because a signal
  with the same name was already created``). The nets are now named apart.

Input ports at SS and FF
------------------------

What is left in ``slack`` after R2 sits on inputs only: setup at SS on the
``cfg_wdata`` and ``cfg_addr`` registers (28 endpoints, worst -17.0 ps) and
hold at FF on ``rst_n``, ``smp_*``, ``scan_in`` and ``cfg_*`` (41 endpoints,
worst -13.2 ps). On these paths setup at SS and hold at FF can hardly both be
met. A cell added to the data path for hold at FF costs about 1.7 times its
delay in setup at SS, so it narrows the sum of the two slacks. Wire delay,
which the single set of RC rules makes equal at both corners, keeps the sum.
Only a delay on the register's clock widens it, by about half of that
delay at FF, and only as far as sign-off's port skew allows. The sum was
negative on most of the 40 input endpoints that we listed from R2's final
database (a ``find_timing_paths`` of its own over the final SPEF)::

    u_integrator.access_data[2]_reg/D     setupSS  -10.0  holdFF   5.2
    u_integrator.access_address[6]_reg/D  setupSS   -6.4  holdFF  -2.7
    sample_integ_reg/D                    setupSS    6.9  holdFF -10.7
    sample_data[10]_reg/D                 setupSS    8.4  holdFF  -9.6
    u_integrator.access_valid_reg/D       setupSS    8.1  holdFF  -8.8

The engine's 150 ps of each boundary path lose 25 ps to setup uncertainty,
10 ps to hold uncertainty, 20 to 30 ps to setup and hold times, and the 5%
derates on about 240 ps of latency at SS and 150 ps at FF on the register and
on the mean reference (whose clock paths share only the root), which leaves a
window of about 35 ps for the port, its buffer and the register's input. The
port's own delay under the BUFx2 driver is 20 to 46 ps at SS, since the pins
lie beyond ``u_acc`` and the input buffers stand 20 to 50 um away. Closing
these needs a wider window: a larger share of the boundary path for the
engine, less latency or uncertainty (the specification's budget), or, within
the flow, input registers clocked up to the port skew limit after the mean
with hold then repaired in steps finer than a BUFx2 (about 10 ps at FF). C6
pads only the registers that miss setup, and we have not tried the rest.

Third routed engine (R3)
------------------------

R3 is the flow's present state (``make engine-abstract`` from the tree C6,
with the SRAM tap nets renamed). Route gave the eight ``scan_out`` ports a
buffer each and split 125 nets of more than 32 loads with 157 buffers before
routing. The ECO found 21 pins still over the slew limit on extracted
parasitics and split 22 nets again with 45 buffers, and added 164 hold
buffers (35 of them in front of data pins, by the ECO's own loop). Both
detailed routes ended clean.

.. list-table:: Routed engines, SS for setup, worst corner for hold
   :header-rows: 1

   * - Figure
     - R1 (C3)
     - R2 (C6)
     - R3 (C6)
   * - global route overflow
     - 0
     - 0
     - 0
   * - router markers after route, after ECO
     - 0, none saved
     - 0, 0
     - 0, 0
   * - setup at global route (flow, ps)
     - -0.2
     - -0.9
     - +1.2
   * - setup, hold extracted before ECO (flow, ps)
     - -2.9, -30.0
     - +4.2, -38.2
     - +3.3, -37.2
   * - setup, hold after ECO (flow, ps)
     - -1.5, -23.9 (not saved)
     - -10.0, -19.5
     - -12.5, -14.1
   * - slew pins over the limit after ECO
     - 48
     - 50
     - 0
   * - hold buffers (tree, route, ECO)
     - 2,522, 613, none
     - 2,119, 161, 129
     - 2,119, 134, 164
   * - cells, cell area
     - 31,394, 4,411 um2
     - 30,688, 4,358 um2
     - 30,898, 4,376 um2
   * - SLVT share
     - 27.4%
     - 28.1%
     - 27.9%

In R3 the hold buffers take about 176 um2, 4.0% of the cell area, and SLVT
cells are 27.9% of all cells. Each full detailed route took 12 to 25 minutes
on six to eight threads and about 13 GB.

What was not run or not kept
----------------------------

* The ECO's branch for a database with no fault (it writes the routed
  database unchanged) has not run, since every routed engine had faults left.
* The routed picture target (``make engine-route-picture``) draws the cells
  and macros but no wires at this scale, so no picture was kept.
* The congestion picture in ``pictures/`` was redrawn by ``make
  engine-groute`` on P11 (no overflow on any layer, M2 at 26.6% and M3 at
  21.2%), and the placement picture by ``make engine-picture``.
* Timing at TT was read only by sign-off. The SRAM paths rest on the
  typical-only SRAM views with 10% derates and are estimates.

Sign-off of R3
--------------

``signoff run -j 8 signoff/zoom_engine.toml --out build/signoff/engine_full``
ran every check on R3's final database and GDS in about seven minutes. Apart
from the rows of the pending list that no longer match a failure, and the
``record`` check (``runs/signoff.csv`` has no row for the engine yet), only
``slack`` fails::

    fail setup/func/SS: -0.020926 ns, smp_valid to sample_valid_reg/D; 42 of 8498 endpoints miss, by 0.3434 ns in all
    fail hold/func/FF: -0.007161 ns, smp_data[3] to sample_data[3]_reg/D; 38 of 8498 endpoints miss, by 0.1191 ns in all

with the same figures in the ``shift`` mode, whose port budgets leave the
engine the same 150 ps. Hold at SS and TT and setup at TT and FF pass. A
search of our own on the flow's extraction found every miss on a path from an
input port (19 setup endpoints at SS and 59 hold endpoints at FF there), none
between registers or to an output. The section Input ports at SS and FF above
gives the cause.

.. list-table:: R3 at sign-off
   :header-rows: 1

   * - Figure
     - R3
     - Target
   * - setup WNS, TNS at SS
     - -20.9 ps, -343 ps (inputs only)
     - 0
   * - hold WNS, TNS at FF
     - -7.2 ps, -119 ps (inputs only)
     - 0, with about 10 ps of margin
   * - hold WNS at SS, TT
     - +9.3 ps, +1.0 ps
     - 0
   * - mean clock arrival at SS, TT, FF
     - 201, 155, 130 ps
     - about 200 ps at SS
   * - clock skew, port skew, clock pin slew
     - 51 ps, 37 ps, 19 ps
     - 40 ps, 30 ps (plan), 60 ps
   * - utilization
     - 52.7%
     - 53%
   * - cell area, placed cells
     - 4,376 um2, 30,898
     -
   * - hold buffers
     - 2,417, about 4.0% of cell area
     - under 10%
   * - SLVT share
     - 27.9%
     - at most 35%
   * - router markers, DRC violations
     - 0, 0 (12,396 markers of rules that stock blocks break, not judged)
     - 0
   * - power, static IR drop
     - 31.5 mW, 0.49%
     - drop at most 1.0%
   * - wire length, vias
     - 164,561 um, 290,378
     -

The power and drop rest on the SRAMs' stated 1.5 and 0.4 mW and are
estimates.

Shared input hold (R4)
----------------------

Every miss of R3 sits on an input port, where the engine's 150 ps cannot hold
both a hold delay that starts at 0 ps at FF and setup at SS. The plan has the
top insert the hold delay on its side of the boundary, so the budget now says
so: the engine's constraints give every input a minimum delay of 30 ps from
the mean clock arrival (``top_hold_delay`` in ``constraints/zoom_engine.sdc``,
and 0.030 ns as the first figure of ``input_ns`` in the engine's sign-off
configuration). The top must then deliver each engine input at least 30 ps
after that arrival, which its own hold repair against the engine's timing view
provides. The specification's section Boundary budgets states the split.

R4 is R3's routed database with the ECO run again under the new constraint
(the ECO stage alone, ``make engine-abstract`` after its stamp was cleared).
The ECO added 121 hold buffers where R3's had added 164, changed 166 cells and
routed the engine again, clean after three passes::

    before                      after
      setup_ps         3.3        setup_ps         2.2
      hold_ps          -7.2       hold_ps          7.8
      electrical       21         electrical       0

.. list-table:: R3 and R4, flow figures on the extracted database
   :header-rows: 1

   * - Figure
     - R3
     - R4
   * - setup, hold after ECO
     - -12.5, -14.1 ps
     - +2.2, +7.8 ps
   * - hold buffers
     - 2,417
     - 2,374
   * - cells, cell area
     - 30,898, 4,376 um2
     - 30,855, 4,373 um2
   * - SLVT share
     - 27.9%
     - 28.0%
   * - utilization
     - 52.7%
     - 53%

Note that R4 did not pass through the tree and route stages with the new
constraint. A build from a clean checkout repairs hold at those stages against
it too and will differ in detail. The sign-off of R4 is in the table of runs.

Sign-off of R4 and R5
---------------------

The whole sign-off of R4 (``signoff run -j 6 --record``) failed only
``slack``, on six input endpoints::

    fail setup/func/SS: -0.006119 ns (at least 0), cfg_valid to u_integrator.access_valid_reg/D; 6 of 8498 endpoints miss, by 0.015 ns in all

The flow had read the same paths at +2.2 ps, so its extraction is about 8 ps
more optimistic than sign-off's on these input paths. The ECO now counts a
setup slack below its repair margin (10 ps) as a fault, not only a negative
one. R5 is R4's routed database with the ECO run again on that rule. The flow
then read +4.2 ps of setup and +9.7 ps of hold, since repair could not reach
the margin on all inputs.

R5's whole sign-off (``signoff run -j 8 signoff/zoom_engine.toml --record
--out build/signoff/engine_full``, about seven minutes) passed 26 checks and
failed ``slack`` alone::

    fail setup/func/SS: -0.003686 ns (at least 0), cfg_wdata[9] to u_integrator.access_data[9]_reg/D; 7 of 8498 endpoints miss, by 0.01242 ns in all

The failing paths run from ``cfg_wdata`` through two hold buffers left by the
tree and route stages and the input buffer. We tried to find hold buffers on
paths short of setup whose hold at FF keeps the margin and a buffer's delay
without them, on R5's database; there were none, so the hold buffers are
needed and the last 3.7 ps stay open in ``signoff/pending``.

.. list-table:: R5 at sign-off
   :header-rows: 1

   * - Figure
     - R5
     - Target
   * - setup WNS, TNS at SS
     - -3.7 ps, -12.4 ps (7 input endpoints)
     - 0
   * - hold WNS at FF, SS, TT
     - +9.7, +22.3, +14.6 ps
     - 0
   * - mean clock arrival at SS, skew, port skew, clock-pin slew
     - 201 ps, 50 ps, 37 ps, 16 ps
     - about 200 ps, 100 ps (both levels), 44 ps, 60 ps
   * - router markers, DRC violations, LVS
     - 0, 0 (12,426 markers in rules that stock blocks break), clean
     - 0
   * - power, static IR drop
     - 31.5 mW (estimate), 0.50% VDD, 0.42% VSS
     - drop at most 1.0%
   * - cell area, SLVT share
     - 4,374 um2, 28.0%
     - at most 35%

``runs/signoff.csv`` holds R5's figures, written by ``--record``.

Faster flavours on short paths (R8)
-----------------------------------

Repair did not move the seven input paths of R5, whose cells are two hold
buffers and the port's input buffer. The ECO now gives the buffers on every
path short of the setup margin the SLVT flavour of their size, where the
path's hold at FF keeps the hold margin and 8 ps more. R8 is the ECO run again
that way on the routed database, with final and views, by hand with the flow's
scripts (``make`` would have synthesized again, since the RTL's assertions
had changed meanwhile). It swapped 19 buffers, changed 213 cells in all and
added 120 hold buffers; the flow read +4.8 ps of setup and +9.3 ps of hold.

The whole sign-off of R8 (``--record``) passed 26 checks and left slack open
on three endpoints of the same input paths::

    fail setup/func/SS: -0.001145 ns (at least 0), cfg_wdata[9] to u_integrator.access_data[9]_reg/D; 3 of 8498 endpoints miss, by 0.001894 ns in all

Hold at FF stayed at +9.3 ps, the clock at 201 ps mean with 50 ps of skew,
and DRC, LVS, IR drop (0.50%) and the rest passed as for R5.

A wider setup margin (R9)
-------------------------

R9 ran the same ECO with the engine's setup margin raised from 10 to 15 ps,
so that repair would aim past the 8 ps by which sign-off reads the input
paths slower than the flow. The flow read +5.2 ps of setup after it, but the
whole sign-off found setup at -3.1 ps on five endpoints (8.5 ps in all) of the
same input paths, worse than R8; the full reroute of the ECO moves these
paths by a few picoseconds either way. We kept R8: its database, GDS and views
were restored in ``build/zoom_engine`` and ``runs/signoff.csv``, and the
margin is back at 10 ps. Closing the last picosecond of these paths needs a
change that the reroute cannot undo, such as a later clock at their port
registers within the port-skew limit, which is not tried yet.

Rebuild from the frozen RTL (R10)
---------------------------------

R10 is the first engine built by ``make engine-abstract THREADS=8`` from the
frozen RTL in one go, from synthesis through placement, the scripted tree,
route, the ECO stage, fill, GDS and the views of each corner. It took 35
minutes. Synthesis gave 27,820 cells. The tree put the flops at 239.9 ps mean
from the clock port at SS with 55.8 ps of spread (estimate from placement),
and the five SRAM clock pins at 235.7 to 270.2 ps.

Unlike R3 to R9, the tree and route stages repaired hold against the 30 ps
minimum input delay from the start, so the input paths carry fewer hold
buffers. The route ended with no router marker and no overflow. The ECO read,
on the flow's extraction::

    before  setup_ps 6.6  hold_ps -4.8  electrical 19
    buffers swapped to SLVT: 3
    edits   changed_cells 280  rerouted_nets 531  hold_buffers 229
    after   setup_ps 8.5  hold_ps 8.2  electrical 0

The first whole sign-off (``signoff run -j 6 signoff/zoom_engine.toml
--record``) failed only because the pending row for the engine's slack no
longer matched a miss::

    fail pending/*: nothing fails under the pending row zoom_engine:slack: remove the row

With the row removed, the second whole run (``--record``, 9 minutes on 5
threads) ended::

    SIGNOFF PASS zoom_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: R10 at sign-off
   :header-rows: 1

   * - Figure
     - R8
     - R10
     - Target
   * - setup WNS at SS
     - -1.1 ps (3 input endpoints)
     - +3.1 ps (``smp_data[1]``)
     - 0
   * - hold WNS at FF
     - +9.3 ps
     - +8.2 ps (an SRAM input, estimate)
     - 0
   * - mean arrival at the port registers at SS, skew, port skew, clock-pin slew
     - 201 ps, 50 ps, 37 ps, 16 ps
     - 203.7 ps, 46.8 ps, 30.3 ps, 16.1 ps
     - 201 ps budget, 100 ps (both levels), 44.4 ps, 60 ps
   * - router markers, DRC, LVS
     - 0, 0, clean
     - 0, 0 (12,304 markers in rules that stock blocks break), clean
     - 0
   * - power, static IR drop
     - 31.5 mW, 0.50% VDD
     - 31.5 mW (estimate), 0.52% VDD, 0.65% VSS
     - drop at most 1.0%
   * - cells with taps, cell area, SLVT share
     - 30,855, 4,374 um2, 28.0%
     - 31,267, 4,400 um2, 26.6%
     - SLVT at most 35%
   * - mutants (all, control), coverage (lines, branches)
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20; 99.7%, 99.5%
     - 85%, 70%; 90%

The mean arrival at the port registers, 203.7 ps, is the engine latency that
the top's budgets now assume (204 ps). ``runs/signoff.csv`` holds R10's
figures.
