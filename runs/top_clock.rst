Hold, the stream's ready input and clock skew after R14
=========================================================

The core clock reaches the top's registers through three kinds of branch.
The band's registers hang on one tap (``clk_band``), and the clock gates
hang on two more (``clk_gates`` and ``clk_gates_far``). All three are driven
by the root buffer through chains of SLVT delay buffers. The engines and
the spine registers (the stations, and the bin select and collector
registers placed above the band) sit behind the placed trunk, which has
two ``BUFx16f`` stages 135 um apart on M7, then one branch buffer per pair
of rows, and then a leaf or a spine tap (``clk_spine0`` to ``clk_spine3``).
The cells in the first kind of branch speed up at FF. The trunk's wire
does not. We read R14's sign-off reports
(``signoff_top/timing``), its flat reports (``own_checks/flat_timing``),
and the route and ECO databases with the ECO's own SPEF before and after
its reroute. We also ran the clock-tree stage on a copy of R14's placement.

Hold at FF and TT
-----------------

Sign-off finds the same 134 endpoints at FF in ``func`` and ``shift``
(hold does not depend on the period). 133 of them are on ``clk`` and one
is on ``hclk``. Every ``clk`` miss launches from the band's tap or a gate's
tap and is captured behind the trunk: on the spine taps of rows 0 and 1,
or at ``u_engine0/scan_in``.

.. list-table:: R14, hold misses at FF (both modes)
   :header-rows: 1

   * - Kind
     - Launch tap
     - Capture
     - Endpoints
     - Worst (ps)
   * - scan
     - ``clk_gates``
     - ``clk_spine0``
     - 41
     - -13.4
   * - scan
     - ``clk_gates_far``
     - ``clk_spine1``
     - 16
     - -32.7
   * - scan
     - ``clk_gates_far``
     - ``clk_spine0``
     - 16
     - -9.0
   * - scan
     - ``clk_gates``
     - ``u_engine0/scan_in``
     - 1
     - -6.4
   * - scan
     - port ``scan_in[8]`` (``hclk``)
     - ``gain_engine[1]_reg/SI``
     - 1
     - -0.4
   * - functional
     - ``clk_gates_far``
     - ``clk_spine0``
     - 29
     - -21.3
   * - functional
     - ``clk_band``
     - ``clk_spine0``
     - 14
     - -14.1
   * - functional
     - ``clk_gates``
     - ``clk_spine0``
     - 14
     - -11.7
   * - functional
     - ``clk_gates_far``
     - ``clk_spine1``
     - 2
     - -2.9

The scan captures are the SI pins of bin select's ``entries``, ``staging``
and ``bin_low`` registers, of the coarse FFT's last stages, of
``u_collector.count`` and of ``u_gain_core.state``. They are fed by
``captured_high``/``captured_low``, ``u_collector.entries``,
``router_rdata``, ``smp_data`` and ``u_gain_core.engine``. The functional
captures are the inputs of stations 0 and 4 (``cfg_wdata_out``,
``cfg_addr_out``, ``cfg_write_out``, ``cfg_unity_out``, ``smp_*``,
``engine_reset_n``) and the D pins of bin select's ``entries`` registers.
At TT, 9 endpoints miss: one scan input (-14.4 ps, the same ``staging``
register) and eight ``cfg_wdata_out`` inputs of stations 0 and 4
(-11.2 ps at worst).

Why the route stage and the ECO leave them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We timed the 134 endpoints at FF on ``7_route.odb`` with the ECO's
``before.spef`` and on ``8_eco.odb`` with ``after.spef``. Before the
reroute, 133 of them passed and one stood at -1.7 ps. Afterwards all 134
failed. The reroute made two changes after the last hold repair.

* The trunk got slower, and the band did not. At FF the delay to
  ``clk_trunk2/Y`` went from 121.5 to 145.8 ps, to ``clk_spine0/Y`` from
  268.3 to 292.9 ps, and to the engine leaves by 15.5 to 24.5 ps. The band's
  and the gates' taps moved by 1.7 and 2.5 ps. At SS the engine pins went
  from 263.1 to 289.9 ps (row 0) and from 258.9 to 276.7 ps (row 3). The
  trunk's own wires kept their length and their layer (131 to 232 um each,
  on M7). Their neighbours changed. On ``clk_trunk1_clk`` the coupling
  capacitance rose from 17.8 to 25.5 fF, because the resistance-aware route
  lifted the spine's long nets to M6 and M7 beside the trunk.
* The detours of the station buses had hidden their hold. Before the
  reroute, ``cfg_wdata`` into station 0 had +400 to +560 ps of hold slack.
  The ECO's setup repair then upsized the bus drivers
  (``place2747`` to ``BUFx16f``, ``_35121_`` to ``INVx13``), and the new
  route took the direct path. The data now reach the D pin 69 ps
  after the launch clock, while the capture clock is 79 ps late (-21.3 ps).

The route stage repairs hold on placement parasitics before its global
route. In R14's estimate the engine pins at FF were 203.7 ps, and the
extraction before the ECO read 193.5 to 196.8 ps, so the route stage's
figures held until the ECO. The ECO repairs on extracted parasitics and
then removes and reroutes every net, clock nets included. Nothing repairs
after that reroute.

Even without the reroute, the margin is thin. On R14's clock-tree
estimate the spine taps are 6 ps earlier than the band at SS and 21 to 26
ps later at FF. In R14's flat timing the trunk has 117 ps of wire delay from the root to the
branch buffers at SS (45 ps per 135 um stage, 137 ps of slew at the trunk
inputs), and that wire delay stays nearly the same at FF.

Fix
~~~

* Scan hops (``flow/bagworm_spec/cts.tcl``, section ``SCAN HOPS``). After
  the register arrival is padded, we find every SI pin of a register behind
  the trunk, and every engine ``scan_in`` pin, whose chain predecessor is a
  register of the band or a gate. Each such scan input takes
  ``BUFx2_ASAP7_75t_L`` delay cells of its own (about 15.8 ps each at FF),
  one per round and at most six, until its hold slack is 25 ps. That
  covers most of the trunk's shift in R14's reroute. The functional paths into the
  same registers are left alone. The stitch order is not changed, because
  ``flow/stitch.tcl`` is shared with the signed-off engine.
* Functional boundary hold stays with hold repair on the top's side, as
  the plan has it. It needs a clock that does not move after the repair.
  The top's ECO in the working tree now reroutes only the nets it touches
  and keeps the other wires. With that change the trunk keeps its
  neighbours. The route stage in the working tree holds M8 back, so that
  the global router routes over the engines instead of detouring, and the
  station buses should keep the short paths they have in placement.
* Route stage: hold is repaired once more on the global route's
  parasitics (proposal at the end).

We tried shorter trunk stages (67.5 um) in a scratch tree (C10). They
moved the engine pins from 269.1 to 297.2 ps at SS, with 370 delay
buffers at the gates instead of 311. The latest register went to 540.5
ps, and the FF gap between the band and the spine stayed at 21 ps. We
did not keep them.

The stream's ready input (``m_axis_tready``)
--------------------------------------------

Sign-off reports ``m_axis_tready`` into ``u_collector.count[0..3]`` at FF
(-88.3 ps). These are four of the seven setup misses at FF, and the
other three are station inputs. The same path also fails at SS and TT. At SS, sign-off lists for each endpoint only its worst
path, which is ``count[0]`` into ``count[1]`` at -364.8 ps. Our session on
R14's final database and SPEF reads the ready path itself at -251.3 ps at
SS (``count[1]``), -241.5, -238.6 and -162.4 ps for the other three bits.

.. list-table:: ``m_axis_tready`` to ``u_collector.count[1]_reg/D``, R14 final
   :header-rows: 1

   * - Step
     - SS (ps)
     - FF (ps)
   * - reference register clock (late) plus 440
     - 917.6
     - 758.5
   * - pin to ``place2647/Y`` (``BUFx24``, 84.7 fF)
     - 152.2
     - 90.9
   * - wire ``net2647`` into ``_35632_`` and the ``NAND2x2`` (714 ps input slew at SS)
     - 364.0
     - 349.1
   * - the rest to D
     - 100.8
     - 58.1
   * - slack
     - -251.3
     - -88.3

The pin is at (357.1, 0.0) um, and the ready logic and ``place2647`` are
in the band at about (300, 33) um. The four ``count`` registers and their
next-state cells stand at the spine's foot, at (189 to 191, 66 to 69) um.
There they take ``clk_spine0`` and sit between the band and the stations,
whose ``rdo_ready`` they drive. The pins of ``net2647`` span 142 um, but
its 84.7 fF correspond to about 480 um of wire. It is one more net that
enters the spine's foot from the band and is detoured, like the station
buses. The input budget of 440 ps counts from the mean register arrival,
so the path has 424 ps (889 less 440 less the 25 ps uncertainty) at every
corner, less the setup time and plus the capture register's offset from
the mean. The wire delay does not scale with the corner, so at FF this
path is the worst one. No later capture clock
can cover 251 ps. Port skew was 37.0 ps in R14, against a limit of
44.4 ps.

We made no change for this path in the scripts that are ours. Two fixes
follow from the above, and neither was run:

* Placement: keep ``u_collector.count`` and its next-state logic in the
  band beside the FIFO's read side (``read_select`` is at (217, 26) um).
  The ready path then stays in the band, about 85 um long. The write side
  and ``rdo_ready`` come from the spine and already cross into the band
  for the FIFO's ``entries``.
* Routing: the working tree's held-back M8 (see above) attacks the same
  detour. The path should be read again at global route with it.

Skew over both levels
---------------------

The flat figure is the latest late arrival less the earliest early
arrival, less the variation on the shared path (5% each way). R14 gives
120.6 ps at SS between ``u_engine0/u_pp0.u_macro/clk`` (527.4 ps) and bin
select's ``u_control.early_unity[1]_reg`` (gated, 402.6 ps early).
Computed over subsets of the same sinks:

.. list-table:: R14 flat skew at SS over subsets (checks/clock_skew metric)
   :header-rows: 1

   * - Sinks
     - Skew (ps)
   * - both levels
     - 120.6
   * - the eight engines only
     - 100.8
   * - one engine alone
     - 72.6
   * - the top's registers only
     - 97.1

The engines alone already exceed the 100 ps limit. Rows 0 and 1 reach
their pins 13 ps after rows 2 and 3 (289.9 against 276.4 to 278.8 ps),
which is the trunk coupling above, and the credit for the shared path
falls from about 34 ps at an engine pin to 22 ps at ``clk_trunk2``. The top's own registers span 458.1 to 505.1 ps (late), and
most of that spread is in the gated trees, which the tree builder does not
balance. A what-if on the flat tree moved the engine rows into line and
the band and gates up by 0 to 25 ps. The best result was 106.6 ps (band
and gates +10 ps), limited from then on by the gated group's latest
registers against the engines' earliest. Padding the band to the engines'
register arrival cannot bring the flat skew under 100 ps by itself. Three
things must all happen:

* The trunk halves must stay equal after routing (see hold above).
* The gated trees must shrink their spread to about that of the band
  (458.6 to 479.2 ps in R14).
* The engine's own spread must not grow.

The engine's balance, measured from R14's flat reports and left as it is:

.. list-table:: ``u_engine0``, late arrival (ps), flat, R14
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - flops: min, mean, max
     - 477.2, 495.0, 525.1
     - 347.1, 357.0, 381.8
   * - SRAM clock pins
     - 495.2 to 527.4 (``u_gain`` to ``u_pp0``)
     - 352.1 to 378.9
   * - latest SRAM after the flop mean
     - 32.4
     - 21.9
   * - spread over flops and SRAM clock pins
     - 50.3 (plan 40)
     - 34.7
   * - latency from the top's pin driver, mean (budget 204.0)
     - 205.1
     - 136.0

The SRAM clock pins lie within 40 ps of the engine's flops. The spread
over the engine's flops and SRAM clock pins is 50.3 ps, which is outside
the plan's 40 ps. The flops alone span 47.9 ps. Every slot gives the same
figures within 0.5 ps.

Clock-tree trials (C10 to C12, scratch)
---------------------------------------

Each trial ran the top's clock-tree stage on a copy of R14's
``5_place.odb`` with R14's engine views, on 2 threads through a wrapper
that sets the thread count. Each took 14 to 15 minutes. C10 had trunk
steps of 67.5 um, C11 had two fixed delay cells at each scan hop, and C12
is the committed script. All figures are placement estimates. Hold is at
FF on the 134 endpoints of R14's sign-off list, timed alone at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - R14 (``6_cts``)
     - C10
     - C11
     - C12
   * - engine pins at SS
     - 268.8 to 269.6 ps
     - 296.9 to 297.7 ps
     - as R14
     - as R14
   * - core flops at SS: mean, latest
     - 476.0, 497.2 ps
     - 501.0, 540.5 ps
     - as R14
     - as R14
   * - spine taps against the band, SS and FF
     - -6 and +21 ps
     - +4 and +21 ps
     - as R14
     - as R14
   * - scan hops, delay cells
     -
     - 165, 330
     - 165, 330
     - 165 (160 delayed), 853
   * - hold buffers from repair
     - 4,475 (326.2 um2)
     - 4,383
     - 4,253
     - 4,055 (295.6 um2)
   * - hold cells in all, share of cell area
     - 5.5%
     -
     -
     - 6.0% (295.6 plus 62.2 um2 of 5,938.1)
   * - the 75 scan endpoints: worst, mean gain
     - +5.1 ps
     -
     - +5.6 ps, +8.2 ps
     - +8.8 ps, +17.7 ps
   * - the 59 functional endpoints: worst
     - +4.9 ps
     -
     - as R14
     - +4.6 ps
   * - setup WNS at SS
     - +3.2 ps
     - +4.7 ps
     - -1.4 ps
     - -3.5 ps

In C11, hold repair brought each hop back to its 5 ps margin anyway,
because the hops started up to 58 ps short. C12 adds cells until a hop
has 25 ps, at most six per input. The cap binds on most hops (853 cells
on 160 hops), and 39 of the 74 ``clk`` scan endpoints of R14 stay under
25 ps at FF (the worst at +12.1 ps). A longer chain or a slower cell
would close the rest. C12's setup miss of 3.5 ps at SS (``pair_slot[3]``
into ``entries[1][275]``, through a hold buffer) is left to the route
stage's setup repair, as in the other trials. C12's reports were not kept
in the repository.

Hold at global route (R15)
--------------------------

A repair of hold on the global route's parasitics, between the global route
and detailed routing, went into R15's route stage: ``global_route
-start_incremental``, ``estimate_parasitics -global_routing``, ``repair_timing
-hold``, ``detailed_placement``, ``global_route -end_incremental``. It stopped
the stage after 22 minutes of global routing::

    [ERROR EST-0104] inconsistent parasitics state

The estimate cannot be taken while an incremental global route is open. The
step was taken out again and the stage rerun, so hold after the route stage
is left to the ECO, which now keeps the wires it does not touch.

The clock gate's reach buffer and scan hold (C13, C14)
------------------------------------------------------

R16's sign-off put the late end of the skew (529.7 ps) and the launch of
the worst setup paths at the router's configuration registers behind the
clock gate ``_50377_``, an ``ICGx1`` whose output rose at 350 ps. A read of
R16's ``6_cts.odb`` found why: the clock-tree stage's long-leaf step had
hung the reach buffer ``clk_reach7`` on the gate's own output net, 95 um
from the gate, since its walk up a leaf's buffer chain went on through the
tree's root buffer to the net that the gate drives. Of the 20 reach buffers
it was the only one on a gate's net::

    clk_reach7 144234 31590 from _25568_ driver _50377_ ICGx1_ASAP7_75t_R 186192 84510 loads 3

The placement estimate did not see the gate's slow edge, so the gate's
group took only 3 delay buffers (mean 466.0 ps against a target of 474.8).

Two changes went into the clock-tree stage (commit 80c9c62):

- The walk stops at a net that no buffer drives, so a reach buffer hangs
  on a buffer's net only. ``clk_reach7`` now hangs on ``clknet_0__25568_``
  (28.9 ps from the leaf's output), and the gate's group takes 9 delay
  buffers (mean 479.9 ps).
- Scan inputs take their hold delay cells before the general hold repair
  (``flow/bagworm_spec/scan_hold.tcl``). The kit's scan flops have one
  output, so a scan input shares its net with the launching register's
  functional loads, and the hold repair had put buffers at the driver, ahead
  of both. In R16, ``router_cfg_wdata[0]_reg`` drove three hold buffers
  (``hold10097``, ``hold5335``, ``hold5316``) ahead of its scan branch and
  of its configuration path to station 7. Each scan input under the margin
  now takes ``BUFx2_ASAP7_75t_R`` cells of its own, at its register, one a
  round, until it meets the margin. The route stage does the same before
  its hold repair.

Both trials ran ``make top-cts`` on a copy of R16's build (the same
``5_place.odb``), at the pinned 12 threads, about 14 minutes each:

.. list-table::
   :header-rows: 1

   * - Figure (placement estimate)
     - R16
     - C13 (margin 15 ps)
     - C14 (margin 5 ps)
   * - scan inputs under the margin, delay cells
     - -
     - 4,746, 7,901
     - 1,913, 3,565
   * - hold endpoints left to the repair, its buffers
     - 2,804, 4,730
     - 849, 1,874
     - 849, 1,937
   * - hold buffers, share of cell area
     - 6.3%
     - 11.7%
     - 7.2%
   * - core flops: min, max, spread
     - 438.5, 503.9, 65.5 ps
     - 453.6, 503.8, 50.2 ps
     - 453.5, 504.1, 50.6 ps
   * - worst setup, worst hold
     - -5.5 ps, +3.3 ps
     - -5.6 ps, +2.4 ps
     - -5.6 ps, +2.2 ps

C13's margin took the hold buffers over the specification's 10% of cell
area, so the committed margin is the hold repair's own (5 ps); C13 was not
routed. The worst setup path of both trials is the stream's ready input
into the clock gate ``_50376_``'s enable, inside its 440 ps input budget, as in
R16 (``cts_timing.txt``).

Not checked
-----------

* No routing, ECO or sign-off ran on the new tree. The figures of C10 and
  C11 are placement estimates. The effect of the scan delay cells after
  routing is expected, not measured.
* C12 left the scan delay cells out of the hold-buffer list. The flow now
  lists them in ``hold_buffers_cts.txt``.
* The scan shift simulation did not run on the new netlist.
* We could not find the route stage's -26.8 ps hold path in
  ``route_timing.txt``. Its worst ``clk`` path at FF there is -11.5 ps.
* The what-if skew figures move sinks by hand on R14's flat tree (early
  arrivals scaled by 0.95/1.05). They are estimates, not timing runs.
* Every figure on an SRAM clock pin rests on the typical-only SRAM views
  and is an estimate.

Trim of the core flops (C20a to C20g)
-------------------------------------

In R19 (from an empty folder) the skew over both levels was 131.1 ps at SS,
between engine 1's SRAM clock pin (late) and the stream's output registers
(early), and the same registers failed flat hold at FF by 4.7 ps: the core
flops spread from 452.7 to 511.3 ps (flat, routed), the engines' registers
from 464.8 to 533.2 ps, engines 0, 1, 4 and 5 about 17 ps after the others.
Trials C20a to C20g ran the top's clock-tree stage alone on R19's placement
with R19's engine views (7 cores, 12 threads), so every figure below is an
estimate from placement, of the core flops' late arrivals at SS.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Core flops, ps (spread)
     - Outcome
   * - C20a
     - trim as the engine's, skipping the delay buffers of REGISTER
       ARRIVAL, buffers removed in the walk
     - 455.6-506.5 (50.9) to 462.9-576.0 (113.1)
     - signal 11 in the next timing update; a gate tree jumped 100 ps
   * - C20b
     - buffers removed after the walk
     - to 464.3-506.1 (41.9)
     - signal 11 in the scan hops' first hold search
   * - C20c
     - buffers removed by ``remove_buffers``
     - as C20b
     - STA-0511 in the same search
   * - C20d
     - no skipping, trim only (floor 12 ps under the target, ceiling
       14 ps over it)
     - to 464.6-506.1 (41.6)
     - ran to the end of the trim and the scan hops; the late end is the
       long-leaf buffers ``clk_reach*``
   * - C20e
     - skipping the tree builder's buffers where they keep other loads
     - gate trees to 580-600 ps
     - the skipped loads sat on the clock gates' outputs; stopped
   * - C20f
     - C20d with the target 13 ps later (see the section REGISTER ARRIVAL
       of the script)
     - 464.6-529.3 (64.7) to 477.4-529.3 (51.8)
     - kept
   * - C20g
     - C20f with the reach buffers hung again for the target (by their
       direct loads; now by the flops that they reach)
     - 461.7-526.2 (64.5) to 477.4-526.3 (48.9)
     - kept; the late end is gate ``_25576_``'s reach buffers and leaves,
       26 to 39 ps after the target

The ECO's balance of the engine clock pins was tried with our own timer on
R19's final database and SS SPEF (not through the ECO stage): it swapped
``clk_branch381`` to LVT and the leaves of engines 2, 3, 6 and 7 to LVT, and
the eight pins went from 278.9-296.7 ps (spread 17.8 ps) to 294.8-296.8 ps
(1.9 ps). The full stage with it runs first in R20.

Not checked: no trial was routed; the late end inside gate ``_25576_``'s tree
is not mended; the skipping of the balancing's buffers, which the engine
uses, fails here for a reason we did not find (the timer's state after the
removal).

R20's clock-tree stage (``make signoff`` at bc9e20c, on R20's engine views,
12 threads; estimates from placement): engine pins 268.7 to 269.0 ps; core
flop target 493.8 ps (pins, 210.5 ps of engine latency and 13 ps); the trim
took the core flops from 479.8-521.5 ps to 483.7-521.5 ps with one delay
buffer, and five reach buffers were hung again. After repair the core flops
lie from 481.6 to 522.7 ps (41.1 ps; R19's stage: 453.5 to 504.1 ps,
50.6 ps), their mean at 499.9 ps; setup +1.7 ps and hold +3.6 ps at this
stage (``cts_latency.txt``, ``cts_timing.txt``).
