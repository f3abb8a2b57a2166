Engine clock tree, first attempt
================================

The clock-tree stage (``make engine-cts``) builds one tree from the engine's
``clk`` pin to its flops, then hangs the five SRAM clock pins on the register
tree through a buffer each, re-reads the ``func`` constraints with the tree
built, and repairs setup at SS and hold at SS and FF. Clock wires are priced
as M5. It ran in 62 s on the placement P2 (run C1, tree of commit 6566637
with the stage added). Parasitics are estimated from placement and the SRAM
delays rest on the typical-only views, so every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - C1
     - Target
   * - flop latency, min, max, mean
     - 362, 448, 388 ps
     - about 200 ps (plan)
   * - SRAM clock pins, min, max, mean
     - 384, 432, 406 ps
     - balanced to the flops
   * - spread over flops and SRAMs
     - 86 ps
     - 40 ps (plan); skew limit 100 ps over both levels
   * - setup WNS, TNS at SS
     - -20.0, -39.1 ps (``cfg_valid`` to ``access_valid_reg``)
     -
   * - worst hold
     - -88.6 ps at SS, -68.9 ps at FF, port inputs only
     - 0
   * - hold buffers
     - 3,564, 6.3% of cell area
     - under 10%
   * - SLVT share
     - 28.6%
     - at most 35%
   * - utilization
     - 53%
     - 53%

The latency is twice the budget, and that comes from the design: the clock
gates nest two deep (the transform, readout and accumulation gates in the
RTL, with gates from synthesis below them), and the tree builder pads the
ungated branch with about ten delay buffers to match the gated ones. With
the engine's 448 ps and the top's planned 200 ps, insertion would reach about
650 ps against the limit of 595.

The hold misses on ``scan_in`` and the sample inputs cannot be repaired
within their setup slack of 60 to 80 ps: the 5% derates on about 390 ps of
latency, with no common path to the constraints' mean reference, take up the
window. The port registers also stand about 50 ps from the mean arrival,
where sign-off allows 30 ps. Both call for a shorter tree.

Next steps, before the top's tree: drop the synthesized gates under the RTL
gates or the RTL gates themselves where they save little, build the engine's
trunk by script to about 200 ps, and give the port registers their own
branch at the mean. The FF libraries of the kit also lack some XOR, XNOR and
HA arcs that SS has (STA-1111), so hold at FF through those cells is partly
untimed. The ``top-cts`` target exists only as the pattern of the level rules;
the stage is written for the engine and stops at the top.

One level of clock gating (C2)
------------------------------

Synthesis now gives a clock gate only to flops whose clock comes straight from
a clock port. Flops behind one of the three RTL gates keep their enable as a
mux, since ``clockgate`` ignores a partial selection and the enables are
unmapped first (``dffunmap -ce-only``). The engine went from 40 gates to 12
(the three of the RTL and nine from synthesis on 160 free flops), from 23,824
to 27,737 cells and from 3,372 to 3,724 um2 at synthesis. The outline follows
the area and grew from 108.81 to 112.86 um, and then to 183.00 x 109.89 um when
the width was set for the top's aspect ratio (placement P11).

With the stock tree on one gate level (C2, on the 178 um placement) the
latency fell from 388 to 330 ps, but the spread stayed at 74 ps. The tree
builder hung the gates on a macro tree of their own, three buffers deep, and
padded the free registers with five delay buffers to match::

    delaybuf_15_clk/Y   98.3   (clock port and driver: 60 ps)
    ...
    delaybuf_19_clk/Y  189.8
    clkbuf_regs_0_clk/Y 211.6
    load_source[0]_reg/CLK 380.8

Scripted trunk and group balancing (C3)
---------------------------------------

The tree builder now runs with ``-no_insertion_delay``, which leaves the free
registers unpadded and hangs the gates on leaves of the register tree. The
script then moves the root buffer toward the clock pin (the port drove 17 fF
over 68 um through its 48 ps driving cell), moves every gate onto the root's
net and removes the buffers left without loads. Each group of registers (the
free ones and each gate's) is then padded a delay buffer at a time until its
mean lies within half a buffer of the latest group. On the P11 placement (C3)
the mean latency fell to 245 ps, but the spread over flops stayed at 70 ps and
the SRAM pins reached 322 ps, a spread of 95 ps over all sinks. C3 is the tree
of the first routed engine, R1.

Two faults showed in C3. The balancing measured arrivals before legalization,
and legalizing the tree builder's buffers then moved a gated subtree by up to
17 ps. The SRAM buffers stood at the pins, so the 17 fF of wire from a tree
net to a far SRAM loaded that net and slowed the registers below it.

Padding each leaf (C4, not kept)
--------------------------------

Padding every leaf buffer up to the leaves' upper decile (532 buffers) brought
the spread over flops to 50 ps, but moved the mean to 275 ps, and the 5%
derates on the longer latency cost the ``cfg_valid`` input path 48 ps of
setup. We dropped it.

Balancing on legal positions (C5) and input paths (C6)
------------------------------------------------------

Each balancing round now legalizes before it measures, the gate pads are the
smaller BUFx2 (about 16 ps a step) and the tolerance is 10 ps. Each SRAM is
driven by a pair of buffers: a BUFx12 beside the driver of the tree net that
it joins takes the long wire off the tree, and a BUFx8 beside the pin drives
its 25 fF. A single BUFx12 at the tree end, driving the wire and the pin
together, reached ``u_pp0`` 122 ps after its tap, which is why the pair is
used. The pair's delay was measured on five pins (58 ps and 0.4 ps a micron)
and is used to pick the tap.

After the first setup repair, C6 also gives each register that an input
reaches through logic, and that still misses setup, delay buffers in front of
its own clock pin, one at a time while its arrival stays within 25 ps after
the mean (the plan allows 30 ps). Six such buffers went in, two each in front
of ``u_integrator.access_valid_reg`` (whose ``cfg_valid`` path passes an AND
gate), ``sample_valid_reg`` and ``reset_n_reg``. C6 is the tree of the
flow (``make engine-cts``) and of runs R2 and R3. Balancing rounds from
``cts_balance.txt`` (free registers first, then the transform gate)::

    round 0 target 259.4 212.5 259.4 128.7 175.6 ... 221.6 230.8
    round 1 target 243.3 203.6 236.4 149.4 181.6 ... 237.9 243.3
    round 7 target 243.3 245.0 237.2 244.6 245.8 ... 238.5 244.0

.. list-table:: Clock trees at SS, estimated from placement, SRAM delays from typical-only views
   :header-rows: 1

   * - Figure
     - C1
     - C2
     - C3
     - C4
     - C5
     - C6
   * - flop latency min, max (ps)
     - 362, 448
     - 307, 381
     - 227, 297
     - 261, 311
     - 228, 275
     - 228, 275
   * - mean (ps)
     - 388
     - 330
     - 245
     - 275
     - 239
     - 239
   * - spread over flops (ps)
     - 86
     - 74
     - 70
     - 50
     - 48
     - 47
   * - SRAM pins min, max (ps)
     - 384, 432
     - 323, 372
     - 252, 322
     - 254, 309
     - 230, 272
     - 230, 271
   * - spread over all sinks (ps)
     - 86
     - 74
     - 95
     - 57
     - 48
     - 47
   * - setup WNS after repair (ps)
     - -20.0
     - -9.4
     - -8.3
     - -48.5
     - -22.8
     - +3.4
   * - worst hold after repair (ps)
     - -88.6
     - -94.1
     - -19.5
     - -13.0
     - -12.4
     - -12.4
   * - hold buffers, share of cell area
     - 3,564, 6.3%
     - 3,110, 5.1%
     - 2,522, 4.2%
     - 2,288, 3.8%
     - 2,116, 3.6%
     - 2,119, 3.6%
   * - SLVT share
     - 28.6%
     - 27.1%
     - 27.6%
     - 29.0%
     - 28.1%
     - 28.1%

C2 ran on the 178 um placement, the others on P11. C4 and C5 ran outside the
flow, from the script of the time. The port registers of C6 lie from 10 ps
before to 23 ps after the mean. The worst hold that remains after the tree
stage is on inputs (``rst_n``, ``scan_in``, ``cfg_wdata``) whose window is
only about 40 ps wide at SS with 5% derates each way. Route and ECO repair
those.

On extracted parasitics the tree reads shorter than the placement estimate,
which prices every clock wire as M5. Sign-off's figures for the routed R2
(whole run on R2's files, see the run record Engine route, ECO and final):

.. list-table:: Tree C6 on extracted parasitics (sign-off, R2)
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - mean clock arrival at the registers, SS (``clock_latency_ns``)
     - 201 ps
     - about 200 ps (plan)
   * - mean arrival, TT and FF
     - 155 ps, 131 ps
     -
   * - skew (``clock_skew_ns``)
     - 51 ps
     - 40 ps (plan)
   * - port registers from the mean (``port_skew_ns``)
     - 38 ps
     - 30 ps (plan), sign-off's ASAP7 limit passed
   * - clock pin slew at TT (``clock_slew_ps``)
     - 21 ps
     - 60 ps

Not reached: a spread of 40 ps, and port registers within 30 ps. The
remaining spread is inside the tree builder's subtrees (up to 33 ps in the
readout gate's) and in the free registers' tree, whose leaves lost their gate
loads after it was built. With 201 ps in the engine the top keeps 394 ps of
the 595 ps insertion limit.

Trim of the engine's tree (T1 to T6, R20)
-----------------------------------------

The flat skew check over both levels took about 50 ps of its 100 from the
5% derates on both sides, so the late arrivals over both levels must lie
within about 50 ps. R18's engine alone spread its flops and SRAM clock pins
over 50.3 ps (201.4 to 251.7 ps from its port, routed SS, mean 219.2 ps;
our own timer on the final SPEF). The clock-tree stage now trims the tree
(``flow/clock_trim.tcl``, section TRIM of ``flow/cts.tcl``): a subtree whose
mean lies more than half a delay buffer after the mean of all sinks skips a
delay buffer of the balancing that feeds it, then a subtree with a sink more
than 28 ps below the latest sink takes a delay buffer at its input while its
own latest sink stays below the latest, and a leaf's early sinks take one of
their own. Figures from placement are estimates; trials T1, T2, T4 and T5
ran the clock-tree stage alone on the engine's placement of the time.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Late arrivals at SS, ps (spread, mean)
     - Outcome
   * - T1
     - padding only, no skipping
     - spread 39.3 after repair, mean 27 ps later
     - the mean left the latency budget's 25 ps; not kept
   * - T2
     - skipping, then padding
     - 224.5-285.3 (60.8, 242.4) to 237.8-265.6 (27.8, 255.2)
     - built to the end as T3
   * - T3
     - T2 through route, ECO and final (previous session, not committed)
     - routed: 210.8-246.1 (35.3, 232.9)
     - setup -15.9 ps after the ECO, ``cfg_valid`` into
       ``u_integrator.access_valid_reg``: the register stood 108 um from its
       pin, behind the synchronous reset's AND, and its clock pads stopped
       at the trimmed tree's latest sink
   * - T4
     - the failing input paths' cells moved beside their pins, before the
       pads
     - as T2
     - the four moved registers met hold only with two hold buffers each;
       setup -18.9 ps; not kept
   * - T5
     - skipping by the buffer's timed delay, buffers left without loads
       removed after the walk
     - 224.5-285.3 to 232.1-260.5 (28.4, 246.1)
     - setup -16.3 ps on the same path; the move of T4 with a hold guard
       moved nothing
   * - T6
     - buffers removed with the resizer's ``remove_buffers`` or the timer's
       ``delete_instance``
     -
     - the next ``estimate_parasitics`` stopped on EST-0104; the database
       removal of T5 stays
   * - R20
     - T5, and the floorplan keeps a register behind one gate from its pin
       in the pin band (4 cells more: ``access_valid`` and ``ready`` with
       their ANDs), and a failing input path's pin buffer moves beside the
       pin (3 moved)
     - 207.4-271.0 (63.6, 241.4) to 222.9-260.7 (37.8, 247.8) at the
       clock-tree stage, setup +1.6 ps there; routed 197.0-241.4 (44.4,
       225.0)
     - route setup -4.2 ps, ECO -0.1 ps (below); ``SIGNOFF PASS
       zoom_engine``, setup +5.2 ps, hold +0.07 ps

R20's engine, routed (``make engine-abstract`` at 8 threads from the
floorplan, the flow of commit bc9e20c):

- The spread of the late arrivals fell from 50.3 ps (R18) to 44.4 ps, not to
  the 28 ps window: the earliest sink, at 197.0 ps, is a single register on
  ``clknet_4_14_0_transform_clk``, a net of the transform gate's tree with
  12 other loads, which the trim leaves alone (a single early sink on a net
  takes no buffer of its own). Without it the earliest is 207.1 ps (SRAM
  ``u_acc``).
- The latest sinks are the readout gate's registers (239 to 241 ps), among
  them the ``rdo_data`` output registers. The trim put one delay buffer
  ahead of the readout gate's delay chain, since the gate's earliest
  register lay below the window, and so took its output registers 22 ps
  after the mean: the route stage left ``rdo_data[28]`` at -4.2 ps and the
  ECO at -0.1 ps (its cells are SLVT already). The trim does not know that
  an output register wants an early clock; a subtree with an output
  register should take no delay buffer (not written, not run).
- The mean rose from 219.2 ps to 225.0 ps from the port, so the top's
  budgets now carry 210.5 ps of engine latency (225.0 ps less the 14.5 ps
  between the standalone figure and the flat one that R19 showed).
