Benches, coverage and mutants
=============================

The benches were written from the specification and the interface, apart from
the RTL, and compare whole spectra with the reference model's per-frame
power, applying accumulation and gains themselves. All figures below are from
``signoff run --only bench,coverage,mutants`` on the tree of commit 0ec3912.

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Lines
     - Branches
     - Mutants caught
     - Control mutants caught
     - Simulated (s)
   * - ``zoom_engine``
     - 9
     - 99.7%
     - 99.5%
     - 30 of 30 (limit 26)
     - 18 of 20 (limit 14)
     - 2.4
   * - ``bagworm_spec``
     - 11
     - 99.4%
     - 99.1%
     - 30 of 30 (limit 26)
     - 16 of 20 (limit 14)
     - 5.9

Mutants that Yosys's reading did not simulate
---------------------------------------------

The first mutant run stopped before drawing a mutant, because all nine engine
runs failed with no mutant on. The mutant runs simulate the design as Yosys
reads it. Yosys writes a part-select write at a variable position,
``ct_wdata[16 * sample_position[2:0] +: 16] <= sample_data``, as a select that
starts at a negative position. That is correct Verilog, and Icarus simulates
it, but Verilator returns the unshifted word and only warns (SELRANGE). The
synthesized netlist was not affected: gate simulation of the flow's netlist
passed all nine engine runs from four start states. We rewrote the two places
(``corner_turn`` and ``integrator_accumulate``) with one decode per slot, and
Yosys proved the new modules equal to the old ones. The mutants then ran.

Survivors
---------

Before the last bench changes the engine left 1 of 30 and 3 of 20, and the top
2 of 30 and 5 of 20. New checks caught ``readout.sv:213`` (lost reset of
``rdo_valid``), ``corner_turn.sv:46`` (a transform started early, seen in the
spectrum latency), ``gain_access_fabric.sv:70`` (a gain request that does not
wait for the acknowledge to fall, reached with back-to-back accesses and a
slow core clock), ``gain_multiplier.sv:47`` (the gain's saturation value) and
``ahb_slave.sv:79`` (the reset value of ``hreadyout``). Those left:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no bench sees it
   * - ``corner_turn.sv:93``, ``frame_first`` read inverted
     - The register toggles every cycle and is read 1,023 x 8 cycles after it
       is loaded, an even number, so it always shows the right value while
       samples arrive one in 8 cycles as the interface requires.
   * - ``integrator.sv:157``, ``lower_grant`` stuck at 1
     - Every ``u_acc`` read then also writes a stale word to the same address,
       and each such word is written again before any later read, so no
       output changes.
   * - ``collector.sv:142``, the index of the fourth round-robin step
     - The engines finish their integrations together, so the waiting engines
       always follow the one just served and the first step always wins.
   * - ``integrator.sv:220``, a GAIN read in ``access_busy``
     - It only lets a readout start one cycle earlier when a GAIN read returns
       in that cycle, which the bench cannot place through the crossing.
   * - ``corner_turn.sv:110``, lost reset of ``done_unity``
     - Every frame end loads it again, and nothing reads it after a reset
       before the next frame end.
   * - ``readout.sv:49``, ``ready_seen_low`` stuck at 1
     - Not reached at the top: a sweep of the hold-off release cycle by cycle
       never started a packet on a stale ready. The engine bench's ``stale``
       run covers the rule.

The first two change no output for any legal input. The others are weaknesses
of the top bench that remain.

Other weaknesses
----------------

- The spectrum latency of 5,761 cycles that the engine bench checks was
  measured on the RTL and then written into the specification.
- The top's eleventh run (``saturation``) runs the core clock at 5 ns, slower
  than the fabric clock, to reach a saturated bin and back-to-back gain
  accesses in a short run. The clocks are asynchronous and the interface puts
  no bound on their ratio.
- Accumulator saturation is reached only in the engine bench.
- The bound latency check (``tb/run_latency_check.sh``) takes about ten
  minutes to build and is not in CI.
