Bagworm-SPEC integration guide
==============================

This guide is for the chip team that places ``bagworm_spec`` in the backend
ASIC. It lists the views that the flow writes, and gives the outline, pins,
supply, clocks, modes and test access that the chip level must match. The
*Bagworm-SPEC interface* gives every port and register, and the *Bagworm-SPEC
specification* the function, floorplan and budgets. The state handed off is
run R23: both levels built by ``make signoff`` from an empty build folder
from the RTL of commit 2232bcd, with the flow of 6eb4bd2, and collected by
``make handoff RUN=R23``. Both levels give ``SIGNOFF PASS`` from the
sign-off command; one target of the specification that the command does
not judge, the clock skew over both levels, is missed. The section What is
open below gives it, and ``signoff/pending`` lists it with its figure.
Release 1.0 (commit 274bec6, run R16) predates the mends of the settings
crossing in e310224 and 2232bcd and is not signed off; the README
describes it.

Views
-----

``make signoff`` (or ``make top-final``) writes the views of both levels from
the checkout. Paths are under ``build/``. Each level's final stage writes its
database, netlist, DEF and SDC before extraction, then its GDS and SPEF, and
the views stage writes the LEF and the Liberty views one corner a session.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``bagworm_spec/final/bagworm_spec.gds``
     - the top's layout with the eight engines' final layout placed in it
       (the east column mirrored); the SRAMs inside the engines have no
       layout in the kit and stay as empty cells of their names
   * - ``bagworm_spec/final/bagworm_spec.lef``
     - abstract of the top: outline, 207 signal pins on M5, ``VDD``
       and ``VSS`` on the M9 straps under the bumps (29 and 31 shapes in
       R23), obstructions of the layers it uses
   * - ``bagworm_spec/final/bagworm_spec_{SS,TT,FF}.lib``
     - timing views at the three corners, each written in a session of its
       own from the extracted top with the engines' views, from constraints
       without a driving cell on the clock port
   * - ``bagworm_spec/final/bagworm_spec.v``
     - the top's final netlist, in which each engine is an instance of
       ``zoom_engine``
   * - ``zoom_engine/final/zoom_engine.v``
     - the engine's final netlist, the same for all eight instances
   * - ``bagworm_spec/final/bagworm_spec.def``,
       ``zoom_engine/final/zoom_engine.def``
     - placed and routed DEF of each level
   * - ``bagworm_spec/final/bagworm_spec_{SS,TT,FF}.spef``,
       ``zoom_engine/final/zoom_engine_{SS,TT,FF}.spef``
     - extracted parasitics of each level; the kit has one set of extraction
       rules, so the three files of a level are the same
   * - ``bagworm_spec/final/bagworm_spec.sdc``
     - the ``func`` constraints as the final stage read them; the
       constraints of each mode are in ``constraints/``

For run R23, ``make handoff RUN=R23`` wrote them; the manifest of that
hand-off, with each file's size and SHA-256, is ``runs/handoff/MANIFEST.txt``,
and its tables are ``runs/handoff/budgets/slotN.rst`` (the budget of each
slot beside its flat value), ``runs/handoff/boundary/slotN.rst`` (boundary
timing by slot and direction) and ``runs/flat_timing.rst``.

``make handoff RUN=R<n>`` collects these views of both levels into
``build/handoff`` with the ``shift`` constraints written from each final
database, the engine budgets of every slot with their flat extracted values,
the boundary and flat timing tables, and a manifest that gives each file's
size, SHA-256 and the commit it was built from. It stops on a missing or
empty view.

Flat timing of the whole block takes the top's netlist and SPEF with the
engine's netlist and SPEF for every instance, as ``checks/flat_timing``
does. Timing that reads the engines as views rests on the engine's
Liberty, whose SRAM paths rest on the kit's typical-only SRAM views and are
therefore estimates.

Outline and pins
----------------

The die is 380.16 um wide and 495.72 um high, with the core 1.08 um inside
each edge. All signal pins lie on the south edge on M5, 0.4 um long, in the
order scan, AHB-Lite, clocks and resets, ADC, stream from west to east. The
block routes signals on M2 to M7; M8 and M9 carry only the supply.

Supply
------

The block has one supply, ``VDD`` at 0.7 V, and ground ``VSS``. Its supply
pins are the M9 straps, 2.0 um wide, that run north to south under the
bumps' columns, four straps 4.4 um apart under each column. The bumps stand
on a 25 um grid centred on the die, with columns at x = 27.58 + 25 i um and
rows at y = 10.36 + 25 j um, ``VSS`` where i and j are both even and ``VDD``
where both are odd, so each rail has a bump every 50 um in both directions
(the specification, section Supply). The chip's bumps or its own M9 must land
on these straps. The README gives the static drop of the top and the engines
together against the specification's 3%.

Clocks
------

``clk`` (1.125 GHz) and ``hclk`` (250 MHz) are asynchronous. The block owns
both clock trees from its ``clk`` and ``hclk`` pins; the chip delivers each
clock to its pin and balances nothing inside. The specification budgets the
core tree at 270 ps from the ``clk`` pin to the eight engine clock pins and
about 475 ps to the registers of both levels, at SS (section Clocking); the
README gives the measured insertion delay and skew. The constraints count
every port's budget from the mean clock arrival at that port's registers,
so the chip's budgets for the ports are the specification's
``[[timing.port]]`` figures from that arrival, not from the pin. The
block's Liberty views carry the arrival, since they are written from the
extracted top with its clock tree.

Modes, reset and test
---------------------

The block has two modes: ``func`` (``scan_en`` at 0) and ``shift``
(``scan_en`` at 1, both clocks at 10 ns). ``scan_in`` and ``scan_out`` are
nine chains: chains 0 to 7 run on ``clk`` through the top's core flops and
chain i of every engine, chain 8 on ``hclk`` through the fabric flops. The
chains are stitched by location; ASAP7's scan flop has only an inverted
output, so a pattern comes out of a chain inverted once per flop.
``rst_n`` and ``hresetn`` are active low; their minimum lengths and what each
resets alone are in the interface, section Clocks and resets.

What is open
------------

In run R23, with the figures of ``signoff/pending`` and the README:

- Skew over both levels is 121.4 ps at SS against the specification's
  100 ps, between the top's gated core flops (late) and the engines'
  earliest registers (early). Insertion delay (526.2 ps) and every slot's
  engine latency (211.4 to 211.7 ps against 210.5 ps) meet their budgets,
  and timing passes flat across both levels at every mode and corner
  (``runs/flat_timing.rst``).
- Each engine's register arrivals spread 44.3 ps against the slot
  budget's 40 ps, and the top drives each engine's ``clk`` pin with a
  ``BUFx2_ASAP7_75t_SL`` where the budget and the engine's constraints
  assume a ``BUFx2_ASAP7_75t_R`` (``runs/handoff/budgets``). No boundary
  path fails in any slot (``runs/handoff/boundary``).
- The engine's hold margin at FF is +0.07 ps at sign-off.
