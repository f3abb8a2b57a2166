Top placement
=============

The top was placed with the eight engines as blocks from the placed engine's
abstract (LEF and a timing view per corner), slots 0 to 3 in the west column
and 4 to 7 in the east column, mirrored. The outline is 370.17 x 491.67 um
(1.33 to 1), a little taller than the plan's 481 um because the engine came
out at 108.81 um instead of 106.

Failed legalization (P3)
------------------------

The first runs put the station registers of each slot into placement regions
that covered the whole spine. Global placement then kept every other top cell
out of the spine, its run diverged (GPL-0307) and fell back to a snapshot with
9.2% overflow, which left about 1,600 cells over the engines. Legalization
then failed::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  smp_data\[119\]_reg
    [ERROR DPL-0036] Detailed placement failed.

The flop sat over ``u_engine6``, and the legalizer's search window ended
before any row with room. Timing repair had reached WNS -26.5 ps by then,
worst at ``scan_out[7]``, whose chain left ``u_engine4`` for the south edge
over about 300 um.

The regions were removed. The floorplan script now finds, by query, the
station register on each engine pin's net and fixes it in the free spine row
nearest that pin (1,392 registers); placement frees them again for
legalization and repair. Each scan chain now starts and ends on the top flop
nearest its own scan pins.

Placement after the fix (P4)
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - P4
   * - top cells, of which flops
     - 32,126; 7,224
   * - top cell area
     - 5,393 um2 of 25,199 um2 outside the engines (21%)
   * - SLVT share
     - 18.9%
   * - WNS, TNS at SS
     - -15.1 ps, -21.6 ps
   * - hold at ideal clocks
     - +11.5 ps
   * - station registers from their pins
     - 3.3 um mean, 49 um worst
   * - scan
     - chains 0 to 7 of 858 top flops each, through all eight engines, and
       chain 8 of 360 flops on ``hclk``

Both failing endpoints start at ``m_axis_tready`` (input delay 440 ps) and
run through seven logic levels and four buffers into the collector's FIFO
count::

    u_collector.count[3]_reg/D    841.4   856.5   -15.1 (VIOLATED)
    u_collector.count[2]_reg/D    835.9   842.3    -6.4 (VIOLATED)

That is within the 45 ps allowed at placement. The cheap fix is in the RTL,
by computing the count's next value for both values of the ready and
choosing with the registered port value one level later; it is not made yet.

Global route (G2)
-----------------

A trial of three rip-up iterations on M2 to M7 left 29,945 of overflow (M3
24,168, M7 2,722, M5 1,766, M2 856, M6 321, M4 112). About 1,254 of it is
vertical overflow in the spine itself, and the rest is vertical wiring that
the router pushed onto the blocked M3 and M5 over the lower engines. The nets
are mostly the readout and configuration buses of the eight stations
(``station_rdo_data``, ``station_cfg_rdata``), the stream and the scan links,
all running down to the south band. This confirms R10 as a real limit of the
current top RTL: every slot has its own 64-bit readout bus and 32-bit read
data all the way down the spine. Since the collector serves one engine at a
time, the readout and configuration read buses can be shared per column
(merged station by station in the spine), which cuts the spine's vertical
wires by about three quarters. That change is the next architecture step and
goes through the design review first.

The full route of 50 iterations (G3, 1 h 13 min on 4 threads) ended with
6,844 of overflow::

    M2    788814   223532   28.34%   3 /  1 / 1178
    M3    999606   281005   28.11%   1 / 11 / 3599
    M4    750403   129608   17.27%   2 /  2 /  205
    M5    727778   113788   15.63%   0 /  7 /  565
    M6    461669    34283    7.43%   2 /  1 /  312
    M7    470675    44206    9.39%   0 /  6 /  985
    Total 4198945  826422   19.68%   8 / 28 / 6844

With the detours that this forces, timing estimated from the global route
falls to WNS -2,713.8 ps, on the collector FIFO's entries fed by the
stations' readout buses (``u_collector.entries[*][3]``), and one overrun
synchronizer input misses its crossing bound by 631 ps. The congestion map is
``pictures/bagworm_spec_congestion.png``; the spine and the row gaps are full
over their whole length. The top cannot go to detailed routing until the
spine's wiring is cut.
