Top global route, clock trunk and route
=======================================

These runs take the top from the shared column buses (commit 89f097a) through
global route, its own clock tree and routing. Timing is at SS with the
``func`` constraints unless a line says otherwise. Figures from placement, the
clock tree and global route are estimates from the placement or the global
route's parasitics, and every figure that passes through an engine pin rests
on the engine's views, which in turn rest on the typical-only SRAM views.

Global route after the shared buses (G4, G5)
--------------------------------------------

We synthesized the new RTL (32,004 cells, 4,710 um2) and placed it with the
flow of run P4 unchanged (P5: WNS +11.7 ps, hold at ideal clocks +10.0 ps).
Its full global route (G4) was stopped after 17 minutes at extra iteration 29
of 50. A trial of three iterations on the same placement left 9,773 of
overflow (M3 7,420, M7 1,915, M5 363), against 29,945 for the same trial
before the change (G2). The spine itself held only 629 of it. The other 7,461
were vertical wires on blocked layers over ``u_engine0`` and ``u_engine4``,
each from the south band up to the first row gap. Global placement had drawn
about 6,300 cells of the south band's logic (the collector, the
``m_axis`` output registers, part of the channelizer) into the spine and the
row gaps beside the engines, and their wires to the south band could only run
over the engines.

Three floorplans failed before one worked.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Result
   * - P6
     - region holding every top cell but the stations' registers in the south
       band during global placement
     - 517,730 of overflow in a three-iteration trial: the inverters that
       synthesis puts between a station register and its engine pin were
       held in the band, so those nets ran down the spine and back
   * - P7
     - the same region, with the stations' gates and those inverters left
       free (found by connectivity, since flattening drops their module
       names)
     - stopped in global placement: once the band's region was placed, the
       free cells' own placement diverged (HPWL from 0.48 to 1.7 million um)
   * - P8c
     - the band region and a second region over the spine for the free cells
     - stopped at WNS -1,463 ps before repair
   * - P8b
     - no region; soft placement blockages over the row gaps beside the
       engines, leaving the spine open
     - no overflow

The soft blockages keep global placement out of the row gaps, while
legalization may still put repair buffers there. P8b was a scratch run on the
engine's new outline (183 x 109.89 um, from its placement P11), which makes
the top 380.16 x 495.72 um. G5 repeated it through ``make top-groute`` with
the engine's first routed views.

.. list-table::
   :header-rows: 1

   * - Figure
     - G3 (before the change)
     - G5
   * - top cells, of which flops
     - 32,126; 7,224
     - 32,362; 7,224
   * - overflow, total
     - 6,844
     - 0
   * - M2, M3 usage
     - 28.3%, 28.1%
     - 16.0%, 22.5%
   * - WNS, TNS on global-route parasitics
     - -2,713.8 ps, -919,324 ps
     - -0.3 ps, -0.3 ps
   * - global route time on 4 threads
     - 1 h 13 min
     - 1 min 8 s

The congestion map is ``pictures/bagworm_spec_congestion.png``. The spine's
fullest layer is used 80 to 100% along its whole length, and the row gaps are
nearly empty.

Engine budgets and the top's clock tree (C7)
--------------------------------------------

Each engine slot has a budget file in ``flow/bagworm_spec/budgets``, which the
floorplan reads for the engine's place and orientation and the clock-tree
stage for its targets. The specification's section Engine budgets lists
them. The plan's 200 ps from the ``clk`` port to the engine pins does not
fit the distance at SS: the farthest pin is about 440 um from the ``clk`` pin
and each buffer stage costs about 30 ps, so the budget is 270 ps. The engine
latency is budgeted at 240 ps, from the engine's tree C6 (mean 239 ps); the
top's own registers are padded to 511 ps.

``flow/bagworm_spec/cts.tcl`` builds the tree in this order:

* the engine pins leave the clock net;
* a root buffer beside the ``clk`` pin, two trunk buffers up the middle of the
  spine to the middle of the engine pins (about 130 um apart, BUFx16f), one
  buffer for each half of the column at the middle of its two rows, and a
  ``BUFx2_ASAP7_75t_SL`` leaf beside each engine pin, so that every pin has
  the same wire and buffer count;
* taps for the registers: one for the south band's free registers, one for
  all clock gates, and one at each engine row, driven by that row's half
  buffer, for the stations and the other registers above the band;
* ``clock_tree_synthesis -clk_nets`` on the taps' nets and the nets behind the
  gates only, so that the trunk stays as placed;
* SLVT delay buffers ahead of each tap, and ahead of each clock gate, until the
  mean arrival of its registers is within half a buffer of the engine pin
  arrival plus the budgeted engine latency. The four row taps take the same
  number;
* the SDC read again with the tree built, setup repair, then hold repair with
  both corners loaded.

The tree builder leaves the trees behind the gates unbalanced with
``-clk_nets``, and their depths differ (two to four levels), which is why each
gate takes its own delay buffers. A first version with one tap for all gates
and the band's registers grouped by name put the gated registers 90 to 120 ps
after the free ones at FF, and hold repair then ran out of buffers (RSZ-0060 at
7,630).

.. list-table::
   :header-rows: 1

   * - Figure (C7, SS, placement parasitics)
     - Value
     - Budget or limit
   * - engine pin arrival, eight pins
     - 269.4 to 269.8 ps
     - 270 ps, within 15 ps
   * - engine pin slew
     - 24.7 to 25.1 ps
     -
   * - core flops, min, max, mean
     - 498.5, 543.4, 511.0 ps
     - mean 511.0 ps, within 40 ps
   * - stations and spine, south band free, gated (mean)
     - 515.7, 506.3, 517.0 ps
     -
   * - fabric flops
     - 152.4 to 177.2 ps
     -
   * - delay buffers: band, each row, all gates
     - 11, 7, 349
     -
   * - WNS, worst hold (SS and FF)
     - 0 (+6.3 ps), +3.6 ps
     -
   * - hold buffers
     - 6,229, 454 um2, 7.5% of the top's 6,018 um2
     - under 10%

The insertion delay at an engine register is the pin arrival plus the
engine's own latency: with the engine's R2 views (150 to 245 ps at SS) that
is 420 to 515 ps, under the 595 ps limit. Hold at the boundary is repaired on
the top's side: the worst hold slack into an engine pin is +33 ps and out of
one +5 ps. The fabric clock's tree reaches 73 um, above the south band
(36 um): global placement put the eight overrun synchronizers and part of
``gain_rdata`` in the spine beside the stations whose toggles they sample.

Route (R6) and final (R7)
-------------------------

``make top-route`` routed C7 with the level's generic route stage (M2 to M7,
clock nets from M4). Global route again found no overflow (40,851 nets, M3
used 23.8%). Design repair on the global route's parasitics added 183
buffers, hold repair 517, and the detailed router ended clean after eight
passes::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 8345 violations.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 100% with 1373 violations.
    ...
    [INFO DRT-0195] Start 7th stubborn tiles iteration.
        Completing 100% with 0 violations.

It took 74 minutes on four threads and 12.8 GB, most of it in the first two
passes. On the global route's parasitics setup was at -7.6 ps (TNS -21.8 ps)
and hold at +1.6 ps, with no antenna violation (the kit has no antenna rules).

We did not run the ECO. The ECO stage removes the wires of every signal net
whenever it repairs anything and routes again, which at the top takes about as
long as R6, and it would not have ended before sign-off had to start. The
final stage therefore ran on R6's routed database (``FINAL_SOURCE=7_route``),
through the top's own copy of the final stage, which adds the engine's
final layout to the GDS. By then the engine's run R4 (18:08) had replaced
R2 in ``build/zoom_engine/final`` and ``abstract``, so R7 holds R4's layout
and its reports use R4's views. R4's LEF equals R2's. Its clock latency at SS
runs from 165 to 244 ps, against 150 to 245 ps for R2; placement, the tree
and the route used R2's views. The generic final stage streams the kit's
cells only and stops on the empty ``zoom_engine`` cell. R7 wrote the
database, DEF, netlist, SDC, GDS (191 cells, 20 of them vias) and the SPEF of
the three corners in 74 seconds.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - C7 (placement estimate)
     - R6 (global-route estimate)
     - R7 (extracted, flow)
   * - top cells
     - 39,813
     - 40,521
     - 40,521
   * - cell area
     - 6,018 um2
     - 6,074 um2
     - 6,074 um2
   * - WNS, TNS
     - 0 (+6.3), 0
     - -7.6, -21.8 ps
     - -77.1, -4,914 ps
   * - worst hold (SS and FF)
     - +3.6 ps
     - +1.6 ps
     - -31.5 ps
   * - hold buffers
     - 6,229
     - 6,746
     - 6,746, 492 um2, 8.1% of the cell area (``reports/hold_buffers.txt``)
   * - router markers
     -
     - 0
     - 0

The extracted clock differs from the placement estimate. The worst setup path
runs from ``u_station2.rdo_valid_out_reg`` through the column merge of stations
1 and 0 into the collector's FIFO (844 ps of data path), launched at 536 ps and
captured at 456 ps. After extraction the collector's gated registers arrive 55
ps before the target and the spine's registers 25 ps after it. The merged
column bus itself is three AO21 stages and the collector's write logic in one
cycle, which leaves no margin for that skew.

Sign-off of R7
--------------

``signoff/bagworm_spec.toml`` now names ``build/bagworm_spec/9_final.odb``
and ``build/bagworm_spec/final/bagworm_spec.gds``, and the engine's final LEF,
Liberty views and GDS in ``build/zoom_engine/final`` (the engine's run R4).
We ran it in three parts, all with ``-j 4``::

    signoff run -j 4 signoff/bagworm_spec.toml --out build/signoff/top_full \
      --only placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,size
    signoff run -j 4 signoff/bagworm_spec.toml --out build/signoff/top_full_logic \
      --only structure,crossings,equiv,lvs,power,ir
    signoff run -j 4 signoff/bagworm_spec.toml --out build/signoff/top_full_drc --only drc

The first took 4 min 45 s and the second 5 min 50 s. The third splits the GDS
into 390 windows and checks four at a time, about 40 s each. We stopped it
after 15 minutes and 47 windows, since the whole deck would take about two
hours, so DRC is not judged here. Fourteen checks passed every item but one,
which is a row of ``signoff/pending`` that no longer has anything under it
(size, placement, macros, grid, routing, antenna, corners, parasitics, sdc,
constrained, exceptions, crossings, power, lvs). Sign-off's timing agreed with
the flow's extracted figures. The misses are:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - slack setup/func/SS
     - -77.1 ps, 152 of 15,030 endpoints, 4.9 ns in all
     - the column merge from ``u_station2`` into the collector's FIFO, with
       80 ps of clock skew after extraction; no ECO was run
   * - slack output_setup/func/SS
     - -40.7 ps at ``m_axis_tuser[4]``
     - the output register's clock arrives at 522 ps, 37 ps after the mean
       (485 ps over 6,864 flops) that the port budget counts from
   * - slack hold/func/FF and hold/shift/FF
     - -31.5 ps, 200 of 14,849 endpoints, 1.6 ns in all
     - registers of the band's gated and free groups and the spine drift
       apart at FF after extraction; hold was repaired on estimates only
   * - slack hold/func/TT and hold/shift/TT
     - -3.2 ps, 2 endpoints
     - as above
   * - clocks slew/func/TT and slew/shift/TT
     - 154.5 ps against 60 at ``u_gain_core.engine[0..2]_reg/CLK``
     - three registers of one clock gate stand in the spine (y = 127 to
       184 um) and are driven over a long wire by their gate's tree
   * - clocks port_skew/func/TT and FF
     - 47.7 ps and 51.8 ps against 44.4, 22 and 24 of 122 port registers
     - the collector's gated port registers arrive late against the mean
       (``read_select[6]`` at 526 ps at SS, against 485)
   * - electrical slew/func/SS and shift/SS
     - 357 ps against 320, 14 pins, worst ``u_station4.smp_data_out[3]_reg/D``
     - long sample wires up the spine; no ECO was run
   * - electrical port_buffers
     - ``scan_in[8]``
     - the chain of the fabric clock starts on the port with no buffer; the
       scan stage stitches it where the RTL leaves the port unread
   * - structure unread_input
     - ``htrans[0]``
     - the RTL reads only ``htrans[1]``; not listed under ``[[allow]]``
   * - equiv macros
     - 64 of 608 engine inputs differ from synthesis
     - the engines' ``scan_in`` pins, which the chains reach only after
       synthesis; ``[[inserted]]`` lists the top's scan ports only
   * - ir drop/VDD and drop/VSS
     - not run: the first bump point lies on no M9 wire
     - the bump list is placed for the 370 um outline; the die is now
       380.16 x 495.72 um and its M9 straps moved with it
   * - levels
     - open
     - the engine has no whole sign-off run of its own on this GDS yet

Not run: lock, design, bench, coverage, mutants, gatesim, rtl, frozen, rebuilt,
goals, faults and record (the function and project groups, which the layout
does not change except gatesim and rtl on the final netlist).

After R7: logic checks again
----------------------------

Three items of the table above were configuration, not layout. The top's
sign-off configuration now lists ``htrans[0]`` as an unread input with its
reason, holds the engines' ``scan_in`` pins at 0 in the comparison (they are
tied low in the RTL and reach the chains only after synthesis), and lists the
arrays whose flops synthesis renames when it packs four elements into one word
(``[[retimed]]``: bin select's ``captured_*``, ``entries`` and ``*_position``,
the coarse rotators' ``digits_*``). With them ``equiv`` (``--only equiv``) and
``rtl`` (``--only rtl``, 7,404 of 7,404 registers proved) pass on R7, and
``structure`` passes but for the stale row of the pending list.

``gatesim`` on R7's netlists and on the synthesized one failed from random
starts, for two reasons. The bench judged the stream before the reset had
passed the four-stage reset pipeline and reached the output registers; the
interface now states that the outputs are undefined until ``rst_n`` has been
sampled low at five rising edges, and the bench starts its stream monitor
after them. And the engines' RTL assertions (in the sequencer, the corner
turn and the collector) were enabled by a registered reset that starts at a
random value, so they judged random state at the first edges; they now start
after the first reset. With both changes ``gatesim`` (``--only gatesim``,
the synthesized and R7's final netlist, the engines as RTL) passes all 22
runs from three random starts and from all ones.

The whole DRC deck then ran on R7's GDS (``--only drc -j 5``, 50 minutes on
390 of the die's 1,950 windows). It found no violation; 178,141 markers lie in
18 rules that stock blocks break too and are not judged. The item
``gds/cells`` fails, since the top's GDS holds the engine's layout of R4 and
the engine's final GDS is by then R8's.

Flat timing across both levels
------------------------------

``make own-checks`` ran on R7 with the engine's R4 outputs (flat netlists and
SPEF of both levels, log ``build/own_checks/make_own_checks.log``). Its
figures at SS, ``func``:

.. list-table::
   :header-rows: 1

   * - Figure
     - R7 with engine R4
     - Budget or limit
   * - arrival at the engines' clock pins (late, from the ``clk`` port)
     - 284.6 to 308.0 ps, rows 0 and 1 about 20 ps after rows 2 and 3
     - 270 ps, within 15 ps
   * - engine latency, pin to the mean of its flops and SRAM clock pins
     - 202.7 to 203.1 ps in every slot
     - 240 ps, within 25 ps (missed by 37 ps)
   * - insertion delay, latest sink
     - 570.4 ps
     - 595 ps
   * - skew over the flops and SRAM clock pins of both levels
     - 153.5 ps (late ``u_gain_core.engine[1]_reg``, early a flop of
       ``u_engine7``)
     - 100 ps
   * - setup, hold (FF)
     - -77.1 ps, -31.5 ps
     - 0

The engine's extracted latency came out 36 ps below the 239 ps of its tree
C6's estimate, on which the budget rests, and the two halves of the top's
trunk lost their balance in routing. The budget should follow the engine's
routed figure (about 205 ps), and the delay buffers should then be tuned
again on the routed top.

Open points
-----------

* The ECO stage was not run on R6. Its repair on extracted parasitics is what
  the setup, hold and slew misses above need, and its full reroute takes
  about 75 minutes at the top.
* The fabric clock's tree leaves the south band because the overrun
  synchronizers sit in the spine. Holding the fabric clock's registers in the
  band during global placement would keep it there; it was not tried.
* The extracted arrival of the gated and spine groups moved 25 to 55 ps away
  from the placement estimate the delay buffers were tuned on. Tuning them
  again on the routed database, or at both corners, is the next step for the
  tree.
* The delay buffers were tuned on placement estimates. Flat extracted timing
  misses the engine latency budget by 37 ps, the pin window by 8 ps and the
  skew limit by 54 ps, as the table above shows.
* The generic final stage streams the kit's cells only. The top's copy,
  ``flow/bagworm_spec/final.tcl``, adds the engine's layout and can start
  from the routed database (``FINAL_SOURCE=7_route``). It was run by hand::

      FLOW_DIR=flow PLATFORM_LIB_DIR=build/platform/lib DESIGN=bagworm_spec \
        LEVEL_DIR=build/bagworm_spec THREADS=4 SDC_FILE=constraints/bagworm_spec_func.sdc \
        ENGINE_ABSTRACT_DIR=build/zoom_engine/abstract FINAL_SOURCE=7_route \
        openroad -no_init -no_splash -threads 4 -exit flow/bagworm_spec/final.tcl

Rebuild from the frozen RTL
---------------------------

The top was built again by ``make top-final THREADS=8`` from the frozen RTL
(32,041 cells at synthesis), with the engine of run R10 in
``build/zoom_engine/abstract`` and three changes to the top's scripts made
before it:

* The M8 and M9 mesh follows the bump rows and columns of ``[power]``. On
  R7's grid none of the 399 feed points lay on an M9 strap of its net; on
  the new grid all do (an odb query over the pdn stage's database), and
  ``check_power_grid`` finds both nets connected.
* The tree gives a buffer of its own to any group of sinks more than 40 um
  from its leaf buffer. On R7, one leaf behind a clock gate reached 120 um to
  three ``u_gain_core.engine`` registers in the spine, which sign-off read at
  154.5 ps of clock slew at TT (limit 60). A trial of the tree on the placed
  top took the worst flop clock slew from 121.5 to 41.1 ps at SS (estimates).
* Every non-clock input that drives anything but a single buffer gets a port
  buffer after the tree. The floorplan buffers the ports before scan
  stitching, when the scan inputs drive nothing, so ``scan_in[8]`` reached a
  flop directly in R7.

Tree (C8)
~~~~~~~~~

The first tree on the new placement left 41 registers of the router's
configuration 125 ps early (flop spread 145.9 ps at SS). The tree builder had
cloned their clock gate, since its registers lie both in the band and in the
spine, and the padding step took its gates from a list made before the tree,
so the clone got no delay buffers. The step now finds the gates after the
tree. C8 then gave, at SS from placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - C8
     - Budget or limit
   * - engine clock pins
     - 265.4 to 266.2 ps
     - 270 ps, within 15 ps
   * - top's flops, mean and range
     - 473.7 ps, 457.1 to 493.0 ps
     - 471 ps (pin plus 204), within 40 ps
   * - spread over the top's flops and the engines' registers
     - 35.9 ps
     - 100 ps (with variation)
   * - worst flop clock slew
     - 30.6 ps
     - 60 ps at sign-off
   * - hold buffers at the tree
     - 4,087
     -

Global route in the route stage (G6, G7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route stage's global routing on C8 (G6) did not converge. It ran 100
rounds, dropped the tree's double spacing on one net, and started again, four
times in 80 minutes::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__25550_
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__25562_

We stopped it and compared trials of global routing alone (2 threads):

.. list-table::
   :header-rows: 1

   * - Trial
     - Rounds
     - Wire (um)
     - Overflow
   * - placement of R6 (pre-freeze netlist) with the new grid
     - 19
     - 397,983
     - 0
   * - placement of the frozen netlist
     - 39
     - 419,991
     - 0
   * - R6's tree, route stage's settings
     - 19
     - 422,536
     - 0
   * - C8 without the double-spaced roots
     - 48 (18.5 min)
     - 499,626
     - 0
   * - C8 without them, 15% of tracks held back instead of 25%
     - 38 (4.4 min)
     - 434,724
     - 0

The grid is not the cause: R6's placement with the new grid routes as it
did. The placement of the frozen netlist, with the engine views of R10 in
its timing-driven placement, needs twice the rounds in the spine, which
carries the trunk and every bus between the band and the stations, and the
double-spaced roots of the tree there were too much for it. The tree's roots
now lose their non-default rule after the tree is built, and the top holds
back 15% of the tracks at global routing. The route stage then converged
(G7)::

    [INFO GRT-0303] Global routing runtime = 00:04:58
    Total          4799599        636429           13.26%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 441923 um

In the trials, global routing still put a few long nets of the collector's
FIFO count on the thin lower layers, which read -1,292 ps of setup before
repair.

The route stage then repaired slew and load on the global route's parasitics.
After 25 minutes it was still in its first pass; a stack trace of the process
showed each new repeater's wire parasitics being updated by a maze route of
the changed nets (``EstimateParasitics::ensureWireParasitic`` in
``GlobalRouter::updateDirtyRoutes``), which in the spine took about ten
minutes between legalization rounds. We stopped it. The top now has a route
script of its own (``flow/bagworm_spec/route.tcl``) that repairs slew, load,
setup and hold on placement parasitics before the global route, and leaves
what extraction shows to the ECO stage. The engine keeps the generic stage.

Route and sign-off (R11)
~~~~~~~~~~~~~~~~~~~~~~~~

With the top's own route script, repair on placement parasitics added 213
buffers and 9 hold buffers, global routing converged after 7 min 40 s with no
overflow (456,092 um), and the detailed router ended clean after eight passes
(41 minutes for the stage on 8 threads)::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 12747.
    ...
    [INFO DRT-0195] Start 7th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

The final stage streamed the routed database without the ECO (``make
top-final top_FINAL_SOURCE=7_route``), with the engine's R10 layout. The whole
sign-off (``signoff run -j 10 signoff/bagworm_spec.toml --record --out
build/signoff/top_full``) ended::

    SIGNOFF FAIL bagworm_spec (not signed off): 23 passed; failed: drc, levels, record; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: R11 at sign-off
   :header-rows: 1

   * - Check
     - R11
     - Limit
   * - setup at SS, ``func``
     - -1,223 ps, 282 of 15,031 endpoints
       (``router_cfg_wdata[13]_reg`` to ``u_station3.cfg_wdata_out[13]_reg``)
     - 0
   * - hold at FF
     - -75.2 ps, 1,005 endpoints, mostly scan paths into the
       ``m_axis_tdata`` registers
     - 0
   * - slew, capacitance at SS
     - 227 pins up to 2.79 ns, 32 pins up to 121 fF
     - 320 ps, 92 fF
   * - port skew at SS, TT, FF
     - 62.2, 64.9, 66.5 ps (``m_axis_tdata`` registers late)
     - 44.4 ps
   * - clock-pin slew
     - pass
     - 60 ps
   * - static IR drop, VDD and VSS
     - 3.57% and 3.29%, worst at ``u_engine3`` and ``u_engine7``, the top row
     - 2% (the top's share)
   * - DRC
     - 0 violations in the 390 of 1,950 windows that the deck drew (175,353
       markers in 17 rules that stock blocks break, not judged); GDS and
       database agree
     - 0
   * - equiv, rtl, structure, crossings, LVS, power, gatesim (22 runs),
       bench, coverage, mutants
     - pass
     -

``drc``, ``levels`` and ``record`` failed only because their pending rows,
written for R7, no longer matched a miss (``nothing fails under the pending
row bagworm_spec:drc: remove the row``); those rows are removed. The deck
found no violation, and ``levels`` accepted the engine's whole run of R10.
The run took 34 minutes on 10 threads, 33 of them in the deck.
With those rows removed, the same database was judged again in a whole run
(``--record --out build/signoff/top_full_r11b``, 8 threads), which wrote the
same figures and ended::

    SIGNOFF OPEN bagworm_spec (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The setup and slew misses lie on about 45 nets of more than 50 fF (the
extracted SPEF has 26 over 100 fF), single buffered wires from the band up
the spine, such as the configuration write data to station 3 and the
overrun toggles to their synchronizers. Placement parasitics, on which the
top's route stage now repairs, priced them at their straight length; global
routing detoured them through the crowded spine on the thin lower layers.
The IR drop is now measured for the first time at the top: the engines draw
31.5 mW each through the M7 straps over them, and the drop at the top row's
engine pins is 25 mV.

ECO trial on R11 (R12, not kept)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's ECO stage (``flow/eco.tcl``, 4 threads) ran by hand on a copy of
R11's routed database in a scratch folder, alongside the sign-off. On the
flow's extraction it read::

    before  setup_ps -1223.0  hold_ps -75.2  electrical 259

It gave 98 buffers the SLVT flavour, inserted 140 buffers on 152 nets for
slew and load, took setup to -626 ps on the repair's estimate (the worst
endpoint ``u_station3.cfg_wdata_out[22]_reg``), and added 3,652 hold
buffers. Repair warned ``makeBufferedNet failed for driver _35107_/Y`` many
times, on one of the long spine nets. The full reroute started from 16,996
markers and needed more than 60 passes, ending its last hour at three to
seven markers; it had not finished when this record was written, so R12
has no extracted figures and is not in the signed-off database. The ECO does
not reach the cause of the top's misses, the long wires that global routing
detours in the spine, and its hold buffers would raise the top's share from
5.1% toward the 10% limit.

Causes of R11's misses
----------------------

Detours in the spine
~~~~~~~~~~~~~~~~~~~~

The worst setup path of R11 (``router_cfg_wdata[13]_reg`` to
``u_station3.cfg_wdata_out[13]_reg``, -1,223 ps) loses 1.47 ns on one
net, ``net2769``, from the buffer ``place2769`` in the band to the inverter
``_35116_`` at the spine's foot. An odb query of R11's routed database over
the nets of the slew report gave:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins' half-perimeter (um)
     - Routed (um)
     - Routed on M2 and M3 (um)
   * - ``net2769``
     - 100.4
     - 525.7
     - 503
   * - ``smp_unity[1]``
     - 85.1
     - 526.6
     - 527
   * - ``net2759``
     - 89.4
     - 529.4
     - 502
   * - ``net2983``
     - 118.7
     - 496.4
     - 68
   * - ``clknet_0_clk_gates_clk`` (clock)
     - 267.9
     - 316.4
     - 0

The wire of ``smp_unity[1]`` runs west along the band's top edge to the
die's edge at x = 1 um, north along it to the row gap at y = 147 um, east
along the gap to the spine and down the spine to y = 62 um. The spine
between the band and the first row gap has no vertical track left, so the
global router sends what does not fit around the first engine, on the thin
layers where the detour starts. Placement repair priced these nets at their
half-perimeter and gave them one buffer.

Global-route trials on R11's placement (G8, scratch, 3 threads each) routed
R11's repaired placement again with every wire removed:

.. list-table::
   :header-rows: 1

   * - ``global_route`` option
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Slew or load misses
     - Wire (um)
   * - none (as R11)
     - -1,174.9
     - -159,545
     - -36.9
     - 225
     - 456,752
   * - ``-critical_nets_percentage 10``
     - -1,174.9
     - -159,545
     - -36.9
     - 225
     - 456,752
   * - ``-resistance_aware``
     - -274.5
     - -7,032
     - -21.4
     - 70
     - 448,454

All three ended without overflow, in 441 to 512 s. The figures are the
global route's estimates at SS (hold at FF). The route stage and the top's
ECO now route with ``-resistance_aware``. What remains at the top of the
list are the clock-domain crossings to the fabric clock (``max_delay`` of
888.9 ps), whose single buffered nets still run about 500 um.

The gates' clock tap
~~~~~~~~~~~~~~~~~~~~

R11's hold misses at FF (1,005 endpoints, worst -75.2 ps) are the gated
registers clocked late: ``m_axis_tdata[26]_reg`` took its clock at 420 ps
against 279 ps at the band's register that launches into it. One tap
served all 34 gates on the core clock, from the band to the stations 190 um
up the spine. The tree builder rooted that net's tree at the middle of the
gates' span and moved the tap there, to (186.2, 107.5) um, so the band's
gates were reached back down over 316 um of M4 to M7 (147 ps at FF through
``clk_reach3``). Wire delay is the same at FF as at SS, while the band's
own registers are reached through 11 delay buffers that speed up at FF.

The tree now gives the gates above the spine's foot (more than 20 um above
the band: four of them) a tap of their own. A tree stage on R11's placement
(C9, ``make top-cts``) put the band's gate tap at (180.7, 31.6) um, in the
band, with these estimates at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - C8 (R11)
     - C9
   * - engine clock pins
     - 265.4 to 266.2 ps
     - 268.8 to 269.6 ps
   * - top's flops, mean and range
     - 473.7 ps, 457.1 to 493.0 ps
     - 476.0 ps, 464.2 to 497.2 ps
   * - spread over the top's flops and the engines' registers
     - 35.9 ps
     - 32.9 ps
   * - delay buffers at the gates
     - 193
     - 311

ECO with the untouched wires kept (E3, scratch)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A top ECO that kept the wires of every net whose pins did not change ran on
a copy of R11's routed database (4 threads). Its repair took 90 seconds: 140
buffers for slew and load, 829 cells resized for setup (-1,037.8 to -626.3 ps
on extracted parasitics; ``makeBufferedNet`` failed on the detoured nets),
and 2,575 hold buffers, where it stopped at its share of 6% of the cells
(RSZ-0060) with hold at -40.4 ps. Legalization moved 2,900 cells, at most
24 um. The router's first pass then reported 868,725 markers at 70% of the
die, and the trial was stopped. The top's ECO therefore routes every net
again, from a new resistance-aware global route.

ECO with a new global route (E4, scratch)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's ECO as committed (``flow/bagworm_spec/eco.tcl``) ran on another
copy of R11's routed database, with 6 threads beside other runs. Its repair
was E3's. It then removed every signal wire, routed globally with
``-resistance_aware`` (no overflow, 9 minutes, 459,231 um) and routed in
detail from 13,669 markers to none in 30 passes. The whole stage took 54
minutes. Its own figures, on the flow's extraction at SS (hold at FF):

.. list-table::
   :header-rows: 1

   * - Figure
     - R11 routed
     - E4 after the ECO
   * - setup WNS
     - -1,223.0 ps
     - -704.7 ps
   * - setup TNS
     - -189,584 ps
     - -12,371 ps
   * - hold WNS
     - -75.2 ps
     - -42.4 ps
   * - slew, load and fanout misses
     - 259
     - 86
   * - router markers
     - 0
     - 0

It changed 2,900 cells and added 2,575 hold buffers. The worst setup path
is again a configuration write to station 3: the ECO's new buffer
``wire8593`` drives 139.7 fF, since its net was detoured once more in the new
route. Repair places a buffer between the pins, not along the route that the
net will take, so a net that the spine cannot hold comes back long. E4 was
made on R11's tree and is not kept; R13 runs this ECO on the new tree.

Both levels from an empty build (R13)
-------------------------------------

``make signoff THREADS=8`` ran in a fresh clone of commit a7a1358 whose
``build/`` began empty. It built the engine (36 minutes, to its views), the
top from synthesis to GDS (1 hour 43 minutes, of which route 38 and ECO 54),
ran the whole sign-off of each level (51 minutes together) and then the
project's own checks. The engine came out as R10 did: its ECO report is the
same line for line, and its sign-off says ``SIGNOFF PASS zoom_engine: 27
passed``.

The top's tree (as C9) and the route stage's resistance-aware global route
(no overflow, 8 minutes 50 seconds, 454,136 um) gave at the route stage's
own estimate on the global route's parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R13
   * - setup WNS
     - -1,389.1 ps
     - -211.7 ps
   * - setup TNS
     - -173,733 ps
     - -6,878 ps
   * - hold WNS (FF)
     - -59.9 ps
     - -26.6 ps
   * - router markers
     - 0
     - 0

On the ECO stage's extraction the routed top read setup -565.0 ps, hold
-20.2 ps and 175 slew, load or fanout misses. The ECO's repair reached
-104.9 ps on its estimate (360 cells resized, 128 buffers for slew and load)
and fixed hold with 478 buffers, to +5.0 ps. After its new global and
detailed route (no overflow; 3 markers left when the router stopped at its
60th pass) it read setup -617.1 ps, hold -27.9 ps and 176 misses. The new
route detoured other nets: the worst path now runs through ``_30068_``
(AND3x1), whose output net grew to 93.1 fF. The ECO stage as written trades
one set of detoured nets for another and does not close the top.

Sign-off of R13
~~~~~~~~~~~~~~~

``signoff run signoff/bagworm_spec.toml`` (within ``make signoff``) ended::

    SIGNOFF FAIL bagworm_spec (not signed off): 23 passed; failed: routing, clocks, record; open: ir, slack, electrical

``clocks`` failed only because nothing failed under its pending row any
more, and ``record`` because the recorded slacks were R11's. A second whole
run with the pending list brought to R13 and ``--record`` is in the next
section.

.. list-table::
   :header-rows: 1

   * - Check
     - R11
     - R13
   * - setup, func SS
     - -1,222.9 ps on 282 endpoints
     - -617.1 ps on 186 endpoints
   * - setup, shift SS
     - -196 ps
     - -286.1 ps
   * - hold, FF
     - -75.2 ps on 1,005 endpoints
     - -27.9 ps on 22 endpoints
   * - slew, SS
     - 227 pins, up to 2.79 ns
     - 151 pins, up to 2.54 ns
   * - load, SS
     - 32 pins, up to 121 fF
     - 20 pins, up to 133 fF
   * - port skew, clk (SS, TT, FF)
     - 62.2, 64.9, 66.5 ps
     - 20.9, 29.1, 34.5 ps (limit 44.4), pass
   * - clock skew
     -
     - 63.6 ps
   * - router markers
     - 0
     - 3 (M4 spacing at ``u_engine4``'s west edge)
   * - DRC, 390 windows
     - 0
     - 0
   * - IR drop, VDD and VSS
     - 3.57%, 3.29%
     - 3.57%, 3.29%
   * - cells, cell area
     - 37,964, 5,887.5 um2
     - 39,088, 5,984.9 um2

A scratch trial on R13's ECO database (E5) removed the wires of the two
nets with markers and routed again with the other wires kept. The router's
first pass found 101 markers, and when it stopped at its 60th pass (29
minutes) one marker was left on ``net2120`` at the same edge. It is not kept.

Both levels on a new machine (R14)
----------------------------------

The build folder of R13 was lost with its machine, so both levels were built
again from commit 5f6c330 with an empty ``build/``: the engine by ``make
engine-abstract THREADS=8``, as in R13, and the top by ``make top-final
THREADS=14``, since this machine routes about half as fast as R13's and
8 threads would not have left time for sign-off. The top's stages before
routing gave the same figures as R13's (its tree's report equals C9's line
for line); from the route stage on the router's results depend on the
thread count, so R14's top differs from R13's in its wires.

The engine came out as in R10 and R13: its ECO report is the same, and
``signoff run -j 4 signoff/zoom_engine.toml --record`` ended ``SIGNOFF PASS
zoom_engine: 27 passed`` with setup +3.1 ps and hold +8.2 ps, and left
``runs/signoff.csv`` unchanged.

Where the top's setup misses come from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scratch session read R14's routed top before its ECO (``7_route.odb``),
extracted it as the ECO stage does, and for each of the 115 endpoints with
negative setup slack listed every net of the worst path with its pins'
half-perimeter, its routed length (``report_wire_length -detailed_route``) and
the extent of its global-route guides. The worst slack was -583.5 ps, the
ECO stage's own figure. Of the 115 endpoints, 86 are the stations'
``cfg_wdata_out`` registers, ten or eleven in each station. Fifteen nets on
these paths run 466 to 517 um for a half-perimeter of 86 to 171 um:

.. list-table::
   :header-rows: 1

   * - Net (examples)
     - Half-perimeter (um)
     - Routed (um)
     - Guides (um)
   * - ``net2759`` (``cfg_wdata`` toward station 3)
     - 89.5
     - 509.6
     - 522.1
   * - ``net2761``
     - 86.0
     - 517.3
     - 523.8
   * - ``net2775``
     - 100.3
     - 507.6
     - 519.3
   * - ``net2981``
     - 114.7
     - 481.8
     - 501.0
   * - ``net3522``
     - 161.2
     - 476.1
     - 486.2

Each routed length is within 4% of its guides' extent, so the detailed
router follows the global route and the detour is the global router's.
Resistance-aware assignment puts most of the detour on M6 and M7 (the
guides of ``net2759`` hold 10 boxes on M6 and 3 on M7), yet each of these
nets is a ``BUFx2`` or ``BUFx3`` (LVT) from placement repair driving a single
load over 500 um: on ``cfg_wdata[22]`` toward
station 3 the arrival grows by 958 ps from the driver of ``net2759`` to the
next one. The route stage's own estimate on the global route's parasitics
read -196.2 ps for the same wires, a third of what extraction reads. Repair
at the route stage, which prices such wires at their half-perimeter or at the
global route's layer resistance, cannot see the miss; the ECO sees it and
buffers between the pins, and its new route detours again. A fix has to give
the configuration bus (32 data bits, address, write and valids, shared by all
eight stations) its own vertical tracks between the band and the first row
gap, or place its repeaters along the path that the spine can hold.

The top's route and ECO stages (R14)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route stage added 228 cells on placement parasitics (17 hold buffers),
routed globally with no overflow (453,442 um, 18 minutes 31 seconds on this
machine) and in detail to no marker after 21 stubborn-tile passes. Its
estimate on the global route's parasitics read setup -196.2 ps (TNS -6,163
ps) and hold -26.8 ps, against -211.7 ps and -26.6 ps in R13. The ECO stage
then read, repaired and routed again:

.. list-table::
   :header-rows: 1

   * - ECO stage (flow's extraction, SS; hold at FF)
     - R13
     - R14
   * - before: setup, hold, slew/load/fanout misses
     - -565.0 ps, -20.2 ps, 175
     - -583.5 ps, -6.2 ps, 147
   * - changed cells, hold buffers added
     - 966 (360 resized, 128 buffers, 478 hold buffers)
     - 422 changed, 776 nets touched, 181 hold buffers
   * - new global route
     - no overflow, 454,136 um
     - no overflow, 456,514 um (21 minutes)
   * - after: setup, hold, misses, router markers
     - -617.1 ps, -27.9 ps, 176, 3
     - -520.2 ps, -32.7 ps, 104, 1

As in R13, the reroute undoes part of the repair: hold was repaired to the
margin on extracted parasitics and reads -32.7 ps after the new route. The
one marker lies at the same edge as R13's three: M4 spacing between
``net2095`` and the west edge of ``u_engine4`` at (196.05, 56.46) um.

Sign-off of R14
~~~~~~~~~~~~~~~

``signoff run -j 12 signoff/bagworm_spec.toml --record --out
build/signoff/top_full`` ran on the final database, beside ``make
own-checks`` for the first hour.

.. list-table::
   :header-rows: 1

   * - Check
     - R13
     - R14
   * - setup, func SS
     - -617.1 ps on 186 endpoints
     - -520.2 ps on 115 endpoints (``router_cfg_wdata[18]_reg`` to
       ``u_station7.cfg_wdata_out[18]_reg``); TT -201.7 ps on 61; FF
       -88.3 ps on 7 (``m_axis_tready`` to ``u_collector.count[1]_reg``)
   * - setup, shift SS
     - -286.1 ps
     - passes
   * - hold, FF
     - -27.9 ps on 22 endpoints
     - -32.7 ps on 134 endpoints (``u_gain_core.engine[0]_reg`` to the scan
       input of ``u_channelizer.u_bin_select.staging[0][7]_reg``); TT -14.4
       ps on 9
   * - slew, SS
     - 151 pins, up to 2.54 ns
     - 93 pins, up to 2.61 ns
   * - load, SS
     - 20 pins, up to 133 fF
     - 8 pins, up to 131 fF
   * - router markers
     - 3
     - 1
   * - IR drop, VDD and VSS
     - 3.57%, 3.29%
     - 3.57%, 3.29% (25 mV at ``u_engine3``, 23 mV at ``u_engine7``)
   * - cell area (taps and fill aside)
     - 5,984.9 um2
     - 5,963.0 um2 in 38,802 cells
   * - port skew, worst corner
     - 34.5 ps
     - 37.0 ps (limit 44.4)
   * - DRC, 390 windows
     - 0
     - 0 (180,510 markers in 17 rules that stock blocks break, not judged)
   * - power
     - 283.1 mW
     - 283.0 mW

It ended after 68 minutes on this machine, most of them in the deck's 390
windows (3,994 s, beside the other checks)::

    SIGNOFF OPEN bagworm_spec (not signed off): 25 passed; open: routing, ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

and wrote R14's figures to ``runs/signoff.csv``. Every open item has its row
in ``signoff/pending``, brought to R14.

Why the global router went around the engines (D2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R14's routed top before its ECO uses M7 over the engines for almost nothing.
Wire length per layer, summed over the region between the band and the first
row gap and divided by its height, gives the tracks in use:

.. list-table::
   :header-rows: 1

   * - Region (R14, ``7_route.odb``)
     - M3
     - M5
     - M7
   * - spine, 12 um
     - 218 of 333
     - 152 of 250
     - 99 of 187
   * - over engine 0, 183 um
     - 3
     - 1
     - 1.1 of 2,860
   * - die margin west of engine 0, 1.08 um
     - 6 of 30
     - 5 of 22
     - 13.9 of 16.9

A global route of R14's placed and clock-treed top (``6_cts.odb``) with the
flow's settings put no guide on M7 over any engine, among 39,272 nets, and
sent nets such as ``net2751`` (a ``BUFx3`` in the band at (112.1, 33.2) um to
an inverter in the spine at (186.2, 58.1) um, 99 um apart) west along the
band, up the die's edge on M3 and back east along the first row gap, about
500 um. The router's own grid, saved with ``saveCongestion``, shows why: in
every gcell over an engine each layer from M2 to M7 has capacity equal to its
usage (M7: 9 of 9), that is, blocked. A probe net from (100, 34.6) to (100,
148.8) um, straight over engine 0, was routed 85 um east to the spine, up it
and back. In a copy of the database with every other net removed, the same
held with the engine's obstructions deleted and with the M7 straps deleted,
so it is not the abstract's layers or the grid. With M8 added to the
router's layer range (``set_routing_layers -signal M2-M8``) M7 over the
engines reads 6 of 9 in use (the straps), and the probe routes straight up
on M7. With M8's adjustment at 1.0 the router puts nothing on M8.

The router's choice of path is the other half of it. With M7 opened over
the engines, a new global route of R14's ``6_cts.odb`` used M7 over the
engines for only 20 track-lengths at the foot and still sent nets along the
die's edge, because both ends of those nets lie in the spine's foot, which
holds 500 of its 608 tracks with them. The foot's demand has to fall too.

.. list-table::
   :header-rows: 1

   * - Global route of R14's ``6_cts.odb``, tracks in use between band and
       first gap
     - spine (M3, M5, M7)
     - over engines 0 and 4 (M7)
     - die edges
     - wire length
   * - flow's settings (top layer M7)
     - 256, 164, 93
     - 0
     - 31
     - 440,109 um
   * - M8 in range, fully held back
     - 246, 158, 95
     - 20
     - 25
     - 437,806 um

The route stage of R14's ``6_cts.odb`` with M8 held back (trial T1, 5
threads) read 438,771 um of global route against R14's 453,442 um, with no
overflow. Its detailed route stopped at once, because ``detailed_route
-top_routing_layer`` is refused in this version (DRT-0510); the stage now sets
the routing layers back to M2 to M7 before detailed routing.

Planned spine routes (T2)
~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan now plans the sample and configuration nets of the stations
above the first row gap (the specification, section Spine track budget): 202
nets with 694 ``BUFx4_ASAP7_75t_L`` repeaters in the band's top rows and the
row gaps, under an M7 trunk 20 um from the spine on each side. Trial T2 ran
the floorplan, grid, scan and placement stages of this state from R14's
netlist (placement at 4 threads) and a global route with M8 held back, and
compared it with the same global route of R14's ``6_cts.odb``:

.. list-table::
   :header-rows: 1

   * - Global route, between band and first gap
     - R14's ``6_cts.odb``, flow's settings
     - R14's ``6_cts.odb``, M8 held back
     - T2's ``5_place.odb``, M8 held back
   * - spine tracks in use (M3, M5, M7)
     - 513 (256, 164, 93)
     - 500 (246, 158, 95)
     - 424 (214, 142, 69)
   * - M7 over engines 0 and 4
     - 0
     - 20
     - 180
   * - tracks along the die's edges
     - 31
     - 25
     - 0
   * - nets of 50 um or more between pins, with guides over twice that
     - 34 of 1,793
     - 38 of 1,793
     - 15 of 2,164
   * - longest such net
     - 100 um of pins, 528 um of guides
     - 99 um, 523 um
     - 54 um, 180 um (a net of many sinks)
   * - overflow, run time
     - none, 6 min 21 s
     - none, 17 min 5 s
     - none, 1 min 19 s

The longest guides left belong to nets of many sinks, whose Steiner trees are
longer than their bounding box. At placement T2 read setup -20.5 ps with ideal
clocks (``m_axis_tready`` to ``u_collector.count[0]_reg``), where R14's placement
stage read -156.1 ps at the same step.

A first version of the plan also carried the stations' status nets
(``rdo_pending``, ``rdo_valid``, ``cfg_done``, ``cfg_refused`` and
``sts_overrun``) to the band over the trunk. The collector's arbitration
follows them in the same cycle, and on placement parasitics, which price the
trunk's M7 as the kit's average signal wire, the four repeaters of station 7's
path took 380 ps and the path read -461.7 ps. Those nets are now left to the
router, 30 nets more in the spine's foot. Two attempts before that stopped in
the tools. ``insert_buffer`` refused to buffer the single load of a status
register's output, the inverter after its QN (RSZ-3017), also with
``-location`` given; we did not find why, and the status nets left the plan
afterwards. Scan insertion cannot reconnect a register on a ``dont_touch``
net (ODB-0372), so the route stage, not the floorplan, keeps the planned
nets out of repair.
