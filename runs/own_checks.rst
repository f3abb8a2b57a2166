Own checks on the final outputs
===============================

Sign-off times each level by itself and leaves several targets of the
specification unmeasured: flat timing across both levels, skew and insertion
delay over all sinks of both levels, the engines' budgeted clock latency,
engine utilization and the channels between engines, the SLVT share and hold
buffer area, the IR drop of both levels together, and clock slew where the SDC
limits it. The scripts below measure these. ``make own-checks`` runs all of
them, with the four-state simulation of the final netlists and the scan shift
simulation of the final databases, and fails at the end if any one failed.
``make own-checks-selftest`` runs each of them on a bad case under
``tests/cases`` and fails unless each of them fails there for the reasons
that the case was written for.

Every script fails where it cannot run: a missing tool, file or report
section, an unread line, a tool that stops or runs out of time. None of these
gives a pass or a zero.

Flat timing
-----------

``checks/flat_timing/run.sh`` runs one OpenSTA session per mode (``func``,
``shift``) and corner (SS, FF), two at a time. Each session reads:

* the kit's Liberty for the corner, at all three threshold voltages, and the
  typical views of both SRAMs;
* the engine's final netlist and the top's, linked with every engine slot as
  an instance of the engine's netlist (a Liberty view of the engine is
  refused, and the eight instances are counted);
* the top's SPEF, the engine's SPEF once per instance (``read_spef -path``),
  and a third SPEF of the nets that cross an engine's ports (below);
* the top's SDC of the mode with ``clock_tree_built`` set, so that clocks are
  propagated and the port budgets count from the built tree.

The specification's derates are set again after the SDC: 5% early and late
on cells and nets, and 10% on the SRAMs, whose views are typical only.
Figures that rest on the SRAM views are estimates.

We found that ``read_spef -path`` keeps each level's piece of a crossing net
apart. On the placed top all 1,473 nets that cross an engine port were
reported as partly annotated, and the loads on the far side of the port got
no wire delay. ``stitch_spef.py`` therefore joins the top's piece and each
engine's piece of every crossing net at the engine pin into one network,
under the top's net name (the one that OpenSTA looks parasitics up by), and
the session reads it after the levels' own files. With it the same design
reports no partly annotated net.

In ``shift``, where ``scan_en`` is held at 1, OpenSTA disables the clock
gate's unconditional CLK to GCLK arc ("constant SE=1" in
``report_disabled_edges``) and passes only the falling edge. On the placed
top this left 28,460 of 38,840 flop and SRAM clock pins without a rising
clock, and 28,457 scan inputs unconstrained. The same happens on a netlist of
one gate and one flop. The gate passes its clock unchanged while SE is 1, so
each session makes the SE pins that are held at 1 don't-care
(``set_logic_dc``) and disables their gating checks, which a held pin never
exercises. Their number is recorded as ``held_clock_gates``, and those SE pins
are not counted as unconstrained endpoints. After this every sink on the
placed top has a rising clock in ``shift``.

The verdict (``flat_timing.py``) fails on:

* negative setup slack at SS, and negative hold slack at SS and FF;
* any loaded net without parasitics, or with parasitics on only part of it
  (a driver that drives nothing, such as an unused input, is listed and not
  judged);
* any unconstrained endpoint or register clock pin without a clock, as
  ``check_setup`` reports them;
* an error in the session's log, or a warning that something was not found,
  not connected or not annotated.

It prints the worst setup and hold slack and their TNS for each mode and
corner. Setup at FF is shown and not judged.

Clock skew and insertion delay
------------------------------

Each flat session also traces every clock from its source, pin by pin
through buffers and clock gates, to the flop and SRAM clock pins, with the
early and late arrival of the rising edge and the slew at every pin.
``checks/clock_skew/run.sh`` reads this for the core clock ``clk`` and
gives, for each mode and corner:

* the insertion delay, the latest late arrival at any flop or SRAM clock pin
  of either level (limit 595 ps);
* the skew, the largest late arrival at one sink less the earliest early
  arrival at another, less the variation on the pins that both paths share
  (late less early arrival at their last common pin). This counts the 5%
  variation on the unshared part of the paths, as the specification's skew
  budget does (limit 100 ps);
* the spread of late arrivals, for comparison with the flow's own reports.

Both limits are judged at SS, where the specification states them. Every
sink of ``clk`` in the session must lie on the traced tree.

Engine clock latency against the budgets
----------------------------------------

``checks/latency_budget/run.sh`` reads the per-slot budget files
(``flow/bagworm_spec/budgets/slot*.tcl``) with ``tclsh``, as the top's flow
does, and takes ``engine_latency_ps`` of each slot. The flat value of an
engine is the mean late arrival at its flops and SRAM clock pins less the late
arrival at the top's cell that drives its clock pin. A hierarchical pin has
no arrival of its own in OpenSTA, so the wire from that driver to the pin
counts into the engine's latency. The check fails where the two differ by
more than 25 ps at SS, where a slot has no budget, and where a budget names
an instance that the netlist does not have. The pin arrival is printed beside
the budget's ``pin_arrival_ps`` and is not judged. So is the latency counted
from the input of the top's driver, which is how the engine's own constraints
count it, from the input of their driving cell on ``clk``.

Clock slew
----------

``checks/clock_slew/run.sh`` reads each mode's SDC and the files that it
sources, and lists every ``set_max_transition -clock_path``. The flat session
also records the limits as the SDC's commands ran. Where no limit is set, the
check says so plainly and prints the largest clock-tree slew without judging
it. Where one is set, every traced pin of the limited clocks (buffers, gates
and clock pins) is held to it at every corner and mode. The check fails if
the SDC text and the session disagree on the limits. The project's SDCs set
none today.

Utilization and channels
------------------------

``checks/utilization/run.sh`` reads the engine's final database in OpenROAD
and divides the area of cells, taps and macros (no fill or decap) by the core
area. The target is 53%, and we take 52.5 to 53.5% as meeting it. From the
top's final database it takes the outline of every engine instance and the
gap from each engine to its nearest neighbour to the east and to the north,
which are the spine and the row gaps. Each must be at most 12 um.

SLVT share and hold buffers
---------------------------

``checks/cell_mix/run.sh`` reads each level's final database and the hold
buffers that its flow lists in ``build/LEVEL/reports/hold_buffers.txt``.
Cells exclude taps, fill, decap and macros. SLVT cells must be at most 35%
of the cells, and the hold buffers' area under 10% of the cell area, at each
level. A listed hold buffer that the database does not have fails the check.

IR drop
-------

``checks/ir_drop/run.sh`` reads the ``report.json`` of the whole sign-off runs
of both levels (``build/signoff/engine_full`` and ``build/signoff/top_full``).
The ir check writes the worst static drop of each supply net there as an item
``drop/NET``, for example ``0.48271 % (at most 1), 3.38 mV at place1495``, and
each node's voltage in ``ir/NET.voltage.csv``. The script takes the items,
checks that each report is a run of the level it stands for, adds the two
levels' drops of each rail and fails above 3%, or where a rail has a drop at
one level only. An error item in the ir check means that it did not run, which
fails too.

We found the format with ``signoff run --only ir`` on a scratch copy of the
engine (an older global route, detail-routed for the purpose): 0.48% on VDD and
0.45% on VSS at the typical corner. That database is not the design's and the
figures serve only to show the format.

Results on R14
--------------

``make own-checks`` and ``make sample-latency`` ran from 13:04 on the final
outputs of run R14, the engine's of 09:27 and the top's of 12:59, both built
from an empty build folder on a new machine, beside the top's sign-off. The
IR check ran again by itself once that sign-off had written its report
(``checks/ir_drop/run.sh`` with the same settings). ``make own-checks`` failed and ``make sample-latency`` passed. The
flat figures rest on the typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Target
   * - setup slack, ``func`` and ``shift`` at SS
     - -520.2 ps (TNS -25,467 ps), +132.8 ps; fail
     - 0
   * - hold slack at SS and FF
     - +1.9 ps at SS, -32.7 ps (TNS -747 ps) at FF; fail
     - 0
   * - insertion delay at SS
     - 527.4 ps, pass
     - at most 595 ps
   * - skew at SS with variation (spread of late arrivals)
     - 120.6 ps (69.4 ps), fail
     - at most 100 ps
   * - engine latency at SS, every slot
     - 204.5 to 205.1 ps against 204 ps, pass
     - within 25 ps
   * - engine clock pins at SS (not judged)
     - 276.4 to 290.2 ps against the budget's 270 ps
     -
   * - clock slew
     - no limit in the SDCs, not judged (largest 137.2 ps at ``clk_trunk1/A``)
     -
   * - engine utilization
     - 52.78%, pass
     - 53% (52.5 to 53.5%)
   * - widest channel between engines
     - 12.000 um (spine), 6.206 um (rows); pass
     - at most 12 um
   * - SLVT share, engine and top
     - 26.64%, 15.31%; pass
     - at most 35%
   * - hold buffers, engine and top
     - 4.46%, 5.71% of cell area; pass
     - under 10%
   * - IR drop over both levels
     - VDD 4.09% (0.52 + 3.57), VSS 3.95% (0.65 + 3.29); fail
     - at most 3% together
   * - four-state simulation, both final netlists
     - pass
     -
   * - scan shift, engine and top final databases
     - pass (engine 8 chains, 3,947 flops; top 9 chains, 38,800 flops
       through the engines)
     -
   * - sample latency in the final netlists
     - 4 registers on every path of all 8 engines, pass
     - 4 cycles

In ``make own-checks`` the IR check failed for want of the top's sign-off
report, which the sign-off running beside it had not written yet, as the
check is meant to. The skew's worst pair at SS is an SRAM clock pin of engine
0 (late) against a register of bin select's control (early).

Results on R13
--------------

``make signoff`` ran the checks from about 07:28 on the final outputs of run
R13, the engine's of 04:55 and the top's of 06:39, all built by it from an
empty build folder. ``make own-checks`` failed and ``make sample-latency``
passed. The flat figures rest on the typical-only SRAM views and are
estimates.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Target
   * - setup slack, ``func`` and ``shift`` at SS
     - -617.1 ps (TNS -39,886 ps), -286.1 ps; fail
     - 0
   * - hold slack at SS and FF
     - -4.6 ps at SS, -27.9 ps (TNS -162 ps) at FF; fail
     - 0
   * - insertion delay at SS
     - 529.5 ps, pass
     - at most 595 ps
   * - skew at SS with variation (spread of late arrivals)
     - 120.2 ps (70.7 ps), fail
     - at most 100 ps
   * - engine latency at SS, every slot
     - 204.5 to 205.0 ps against 204 ps, pass
     - within 25 ps
   * - engine clock pins at SS (not judged)
     - 287.5 to 292.3 ps against the budget's 270 ps
     -
   * - clock slew
     - no limit in the SDCs, not judged (largest 144.5 ps at ``clk_trunk1/A``)
     -
   * - engine utilization
     - 52.78%, pass
     - 53% (52.5 to 53.5%)
   * - widest channel between engines
     - 12.000 um (spine), 6.206 um (rows); pass
     - at most 12 um
   * - SLVT share, engine and top
     - 26.64%, 15.22%; pass
     - at most 35%
   * - hold buffers, engine and top
     - 4.46%, 6.05% of cell area; pass
     - under 10%
   * - IR drop over both levels
     - VDD 4.09% (0.52 + 3.57), VSS 3.95% (0.65 + 3.29); fail
     - at most 3% together
   * - four-state simulation, both final netlists
     - pass
     -
   * - scan shift, engine and top final databases
     - pass (engine 8 chains, 3,947 flops; top 9 chains, 38,800 flops
       through the engines)
     -
   * - sample latency in the final netlists
     - 4 registers on every path of all 8 engines, pass
     - 4 cycles

The skew's worst pair at SS is an SRAM clock pin of engine 6 (late) against
a register of the channelizer's rotator (early); the gated registers, which
set R11's 165.7 ps, no longer do. The engines' clock pins arrive 18 to 22 ps
later than the budget's 270 ps once extracted (52 ps in R11).

Results on R11 with the engine of R10
-------------------------------------

``make own-checks`` ran at 01:42 on the top's final outputs of run R11
(01:02) and the engine's of run R10 (21:08), both built by ``make`` from the
frozen RTL, and failed; ``make sample-latency`` then passed. The flat figures
rest on the typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Target
   * - setup slack, ``func`` and ``shift`` at SS
     - -1,223.0 ps (TNS -189,584 ps), -196.0 ps; fail
     - 0
   * - hold slack at SS and FF
     - -7.9 ps at SS, -75.2 ps (TNS -29,947 ps) at FF; fail
     - 0
   * - insertion delay at SS
     - 581.8 ps, pass
     - at most 595 ps
   * - skew at SS with variation (spread of late arrivals)
     - 165.7 ps (115.1 ps), fail
     - at most 100 ps
   * - engine latency at SS, every slot
     - 204.6 to 205.2 ps against 204 ps, pass
     - within 25 ps
   * - engine clock pins at SS (not judged)
     - 319.8 to 325.2 ps against the budget's 270 ps
     -
   * - clock slew
     - no limit in the SDCs, not judged (largest 367.1 ps at ``clk_reach3/A``)
     -
   * - engine utilization
     - 52.78%, pass
     - 53% (52.5 to 53.5%)
   * - widest channel between engines
     - 12.000 um (spine), 6.206 um (rows); pass
     - at most 12 um
   * - SLVT share, engine and top
     - 26.64%, 15.10%; pass
     - at most 35%
   * - hold buffers, engine and top
     - 4.46%, 5.07% of cell area; pass
     - under 10%
   * - IR drop over both levels
     - VDD 4.09% (0.52 + 3.57), VSS 3.95% (0.65 + 3.29); fail
     - at most 3% together
   * - four-state simulation, both final netlists
     - pass
     -
   * - scan shift, engine and top final databases
     - pass (engine 8 chains, 3,947 flops; top 9 chains, 38,800 flops
       through the engines)
     -
   * - sample latency in the final netlists
     - 4 registers on every path of all 8 engines, pass
     - 4 cycles

The setup, hold and IR misses are those of the top's sign-off (see the
record of the top's route). The skew's worst pair at SS is
``u_collector.entries[2][26]_reg`` (late, 581.8 ps) against a register of the
channelizer's rotator (early, 466.7 ps): the collector's gated registers stand
about 50 ps after the estimate that the tree's delay buffers were tuned on.
The engines' clock pins arrive about 52 ps later than the budget's 270 ps
once extracted, all within 5.4 ps of each other; since the engines'
registers and the top's own move together, the latency and the skew inside
the engines are unaffected. The top's scan shift, which stopped on R7 for
want of fill-cell models, now passes.

Results on R7 with the engine of R4
-----------------------------------

``make own-checks`` ran at 18:34 on the top's final outputs of 18:13 and the
engine's of 18:08 (its route R4), and failed. The figures of the flat
sessions rest on the typical-only SRAM views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Target
   * - setup slack, ``func`` and ``shift`` at SS
     - -77.1 ps (TNS -4,947.8 ps), 207.4 ps; fail
     - 0
   * - hold slack, ``func`` and ``shift`` at SS and FF
     - 19.6 ps, 16.9 ps at SS; -31.5 ps (TNS -1,645.6 ps) at FF; fail
     - 0
   * - nets without parasitics, unconstrained endpoints
     - none, none
     - none
   * - insertion delay at SS
     - 570.4 ps, pass
     - at most 595 ps
   * - skew at SS with variation (spread of late arrivals)
     - 153.5 ps (97.9 ps), fail
     - at most 100 ps
   * - engine latency at SS, every slot
     - 202.7 to 203.1 ps against 240 ps, fail
     - within 25 ps
   * - clock slew
     - no limit in the SDCs, not judged (largest 217.8 ps)
     -
   * - engine utilization
     - 52.64%, pass
     - 53% (52.5 to 53.5%)
   * - widest channel between engines
     - 12.000 um (spine), 6.206 um (rows); pass
     - at most 12 um
   * - SLVT share, engine and top
     - 27.95%, 15.42%; pass
     - at most 35%
   * - hold buffers, engine and top
     - 3.96%, 8.10% of cell area; pass
     - under 10%
   * - IR drop, engine (``engine_full``) and top
     - VDD 0.495%, VSS 0.415%; the top's run had no ir check; fail
     - at most 3% together
   * - four-state simulation, both final netlists
     - pass
     -
   * - scan shift, engine and top final databases
     - engine pass (8 chains, 3,947 flops); top stopped in Verilator
     -

The worst setup path runs from ``u_station2.rdo_valid_out_reg`` in the spine
to ``u_collector.entries[0][50]_reg`` in the south band, and the worst hold
path at FF from ``u_channelizer.u_bin_select.entries[1][106]_reg`` to
``u_station0.cfg_unity_out_reg``. Both lie in the top. The skew's worst pair
is ``u_gain_core.engine[1]_reg`` (late) and a register of ``u_engine7``
(early).

The top's IR drop is not measured. The whole run ``top_full`` left the ir
check out, and our own ``signoff run --only ir`` on the top's final database
stopped on both rails: "power.sources: ['M9', 22.5, 9.5] lies on no wire of
VDD". The bump points in the top's sign-off configuration miss its M9 straps.

The engine latency misses its budget by about 37 ps in every slot because of
what the budget counts (see the last of the faults below). The top's scan
shift stops because the check's Verilator branch reads no models of the fill
cells (``FILLER_ASAP7_75t_R``) that the final netlist now holds.

An earlier run at 18:16 paired the same top with the engine's route R3
(copied at 17:45). Its worst slacks, skew, insertion delay and engine
latencies agree with these within 0.2 ps.

Before the final outputs existed, we tried the scripts on four scratch
builds:

* run F1: netlists written at 14:33 from the placed top (``5_place.odb``, no
  clock tree yet) and the engine after clock-tree synthesis (``6_cts.odb``),
  with parasitics estimated from placement (the layout checks read the
  databases that stood there at 14:42);
* run F2: the same top with the routed engine (``7_route.odb`` of 15:33) and
  its parasitics extracted by OpenRCX;
* run F3: the top after clock-tree synthesis (``6_cts.odb`` of 16:51,
  parasitics estimated from placement) with the engine's final netlist and
  SPEF of 16:38 (its route R2);
* run F4: the same top with the engine's final netlist and SPEF of route R3.

.. list-table::
   :header-rows: 1

   * - Check
     - F1
     - F2
     - F3
     - F4
   * - flat timing, time for four sessions, two at a time
     - 274 s
     - 341 s
     - 396 s
     - 340 s
   * - crossing nets stitched
     - 1,473
     - 1,473
     - 1,480
     - 1,480
   * - partly annotated nets
     - 0
     - 280
     - 40
     - 0
   * - clock gates held open in ``shift``
     - 354
     - 130
     - 130
     - 130
   * - setup slack, ``func`` SS
     -
     -
     - -50.2 ps
     - -50.2 ps
   * - hold slack, ``func`` SS and FF
     -
     -
     - -33.6 ps, -89.6 ps
     - -33.6 ps, -89.6 ps
   * - insertion delay at SS
     -
     -
     - 650.0 ps
     - 650.0 ps
   * - skew at SS, with variation (spread of late arrivals)
     -
     -
     - 182.7 ps (125.2 ps)
     - 182.7 ps (125.2 ps)
   * - engine latency at SS against the budget of 240 ps
     -
     -
     - 203.2 ps in every slot (-36.8 ps)
     - 203.1 ps in every slot (-36.9 ps)
   * - engine utilization
     - 52.83% (``6_cts.odb``)
     - 52.83% (``7_route.odb``)
     - 52.56% (R2 ``9_final.odb``)
     - 52.66% (R3)
   * - engine SLVT share, hold buffers
     - 27.1%, 5.1% of cell area
     - 27.4%, 5.2% of cell area
     - 28.1%, 4.0% of cell area
     - 27.9%, 4.0% of cell area
   * - widest channel between engines
     - 12.010 um (spine)
     -
     -
     -

The worst hold path of F4 runs from ``distribution_reset_n_reg`` to
``u_station0.engine_reset_n_reg``, both in the top, whose hold is not yet
repaired at that stage.

Slack, skew and latency figures of F1 and F2 mean nothing with the top's
clock unbuilt, and are not given. Those of F3 and F4 rest on placement
estimates at the top and on the typical-only SRAM views, so they are
estimates. Several faults turned up all the same:

* In run F1 the spine between the engine columns was 12.010 um, over the
  specification's 12 um, because the top's core width was rounded up to
  whole sites. The floorplan now rounds it down.
* In run F2 a net and an instance of the routed engine share each of 35 names
  (``clock_gate_pad2196`` and so on). OpenSTA then reads the SPEF node
  ``clock_gate_pad2220:19`` as a pin of the instance, warns 7,744 times that
  it is not found, and leaves those 35 nets in every engine partly
  annotated. Sign-off's own run on that database stops in Yosys for the same
  reason ("Cannot add cell ``clock_gate_pad2196`` because a signal with the
  same name was already created"). The final netlist of route R2 had the
  same clash on the five nets ``sram_clock_tap_*``, which stopped the
  four-state and scan shift simulations in Icarus and left 40 nets partly
  annotated in F3. Route R3 renamed those nets, and F4 and the final run
  show no partly annotated net.
* The engine's budget of 240 ps equals the mean latency that the engine's own
  clock-tree report gives (238.9 ps), which counts from the input of the
  ``BUFx2_ASAP7_75t_R`` driving cell that the engine's SDC puts on ``clk``.
  The budget file and the specification define the latency from the engine's
  pin, and the check measures it so (203.2 ps in F3, 202.7 to 203.1 ps on the
  final outputs). Counted from the input of the top's last clock buffer it is
  234.4 ps in F3 and 231.7 to 234.2 ps on the final outputs. The check prints
  both, and judges the first.

What the checks leave out
-------------------------

* Timing is at SS and FF only, with the one set of extraction rules that the
  kit has, and the SRAMs' typical views at both corners.
* The clock trace follows rising edges from each clock's source. A clock
  inverted on its way is timed by its rising edge at every pin.
* The engine pin's arrival is taken at the top's driver of the pin, not at
  the pin.
* The checks do not repeat what sign-off judges: per-level slack, port
  budgets, clock slew against Liberty, placement legality, routing and the
  per-level IR limits.
* In ``shift`` the gating checks on the SE pins of clock gates held open are
  disabled, as described under Flat timing.
* The utilization and cell counts come from the databases, and the hold
  buffers from the flow's own list; a hold buffer that the list leaves out is
  not counted.
