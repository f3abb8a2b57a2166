Engine placement
================

The engine was placed from its own floorplan script: the five macros in one
row in the order ``u_pp0`` (MY), butterfly logic, ``u_pp1``, ``u_ct`` (MY),
main logic with ``u_gain`` (MY) set into it, and ``u_acc`` flush with the east
edge, its pins facing the logic. Ports are on M6 on the east edge. The outline
is sized from the synthesized area.

First placement (P1)
--------------------

The first run met every register-to-register path but missed the output
ports::

    Startpoint: u_integrator.u_readout.word[87]_reg
    Endpoint: scan_out[1] (output port clocked by clk)
      152.0  152.0 ^ u_integrator.u_readout.word[87]_reg/QN (SDFHx1_ASAP7_75t_L)
                     -738.9  125.0   output external delay
                             -100.5   slack (VIOLATED)
    wns max -54.5
    tns max -361.3

The engine owns 150 ps of each boundary path, and 25 ps of that go to the
uncertainty. In P1 the port registers stood wherever the placer put them, and
the chains ended on functional flops with other loads. Before P2 the flow
gained a band for the port registers along the pin edge, and the stitcher
ends each chain on a port register beside its scan pin (``scan_chains.txt``
of P2 lists ``sample_data`` and ``rdo_data`` registers as chain ends).

Placement after the fix (P2) and global route (G1)
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
   * - outline
     - 178.00 x 108.81 um
   * - cells, of which flops and clock gates
     - 23,949; 3,947; 40
   * - cell area
     - 3,733 um2
   * - utilization (cells, taps, macros over core)
     - 51.3% placed, 53.3% predicted after tree and hold buffers
   * - SLVT share
     - 30.4% (limit 35%)
   * - WNS, TNS at SS
     - 0, 0 (worst endpoint +5.2 ps, ``u_integrator.access_valid_reg``)
   * - worst register to register
     - +157 ps at the first placement, so no RTL path needs cutting
   * - hold at ideal clocks
     - -9.0 ps, ``scan_in`` to the first scan flop, before hold repair
   * - scan
     - 8 chains of 493 and 494 flops

Global route on M2 to M6 (G1) found no overflow on any layer, which answers
R7 for this arrangement::

    M2    345391   83757   24.25%   0 / 0 / 0
    M3    455772   95830   21.03%   0 / 0 / 0
    M4    353127   30136    8.53%   0 / 0 / 0
    M5    399928    4459    1.11%   0 / 0 / 0
    M6    313799   18164    5.79%   0 / 0 / 0

The congestion map is ``pictures/zoom_engine_congestion.png``. The macros read
100% there because their obstructions fill M1 to M4.

Not run yet: the clock tree, hold repair, detailed routing. The SLVT share has
4.6 points of margin before the tree and hold buffers are added.
