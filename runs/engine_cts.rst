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
