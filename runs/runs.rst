Runs
====

Each row is one flow run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with the ``func`` constraints, ideal clocks with the
SRAMs' typical-only views derated by 10% (so the SRAM paths are estimates).
Hold is at ideal clocks before any hold repair, except in C1, where it is
after the tree and its hold repair. Overflow is the global
router's total. No run has reached detailed routing, so there is no DRC count
yet. Area is the placed standard-cell area without taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - both
     - synthesis at N = 512 and 1,024
     -
     -
     -
     -
     -
     - 3,412 (engine, N = 1,024)
     - FFT length at the first synthesis
   * - P1
     - ``zoom_engine``
     - placement
     - -54.5
     - -361.3
     -
     -
     -
     - 4,030
     - Engine placement
   * - P2
     - ``zoom_engine``
     - placement
     - 0 (+5.2)
     - 0
     - -9.0
     -
     -
     - 3,733
     - Engine placement
   * - G1
     - ``zoom_engine``
     - global route
     - 0
     - 0
     -
     - 0
     -
     - 3,733
     - Engine placement
   * - C1
     - ``zoom_engine``
     - clock tree (first attempt)
     - -20.0
     - -39.1
     - -88.6
     -
     -
     - 4,134
     - Engine clock tree, first attempt
   * - P3
     - ``bagworm_spec``
     - placement (failed legalization)
     - -26.5
     -
     -
     -
     -
     -
     - Top placement
   * - P4
     - ``bagworm_spec``
     - placement
     - -15.1
     - -21.6
     - +11.5
     -
     -
     - 5,393
     - Top placement
   * - G2
     - ``bagworm_spec``
     - global route (3 iterations, trial)
     -
     -
     -
     - 29,945
     -
     - 5,393
     - Top placement
   * - G3
     - ``bagworm_spec``
     - global route (50 iterations)
     - -2,713.8
     - -919,324
     -
     - 6,844
     -
     - 5,393
     - Top placement

The benches, coverage and mutants are recorded in
Benches, coverage and mutants.

Runs P2, G1, P4, G2 and G3 were made from the tree of commit 532495e; S1, P1 and
P3 from earlier trees of the same day, as their records say.
