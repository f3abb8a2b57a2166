Benches, coverage and mutants
=============================

The benches were written from the specification and the interface, apart from
the RTL, and compare whole spectra with the reference model's per-frame
power, applying accumulation and gains themselves. The engine's figures below
are from ``signoff run --only bench,coverage,mutants`` on the tree of commit
0ec3912. The engine's RTL changed since only in its assertions, and the run
``lead_arm_engine_mut`` repeated the same figures (see the last section). The
top's figures are from the signoff runs ``verif2_top`` (``--only
lock,design,bench,coverage``) and ``verif2_top_mut`` (``--only mutants``) on
the tree of commit d58ea85, whose RTL is the one frozen at commit a888d32,
with the top bench as it stands in this record.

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
     - 6.1

On commit 89f097a the runs ``verif_top2`` and ``verif_top_mut2`` gave the same
coverage, 30 of 30 and 16 of 20. In both mutant runs of that commit 2 more
control mutants were proved to change no output. Before the bench change
below, the same tree passed the runs ``verif_top`` and ``verif_top_mut`` with
the same coverage and mutant figures. The draw is the same in both, and its
mutants in the changed station, collector and gain access logic were all
caught, so the shared buses left no new survivor.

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

This section covers the draw of the runs on commit 89f097a and before. The
armed RTL draws other control mutants at the top, which the section *Survivors
of the present draw* covers. Before the last bench changes the engine left 1
of 30 and 3 of 20, and the top 2 of 30 and 5 of 20. New checks caught
``readout.sv:213`` (lost reset of ``rdo_valid``), ``corner_turn.sv:46`` (a
transform started early, seen in the spectrum latency),
``gain_access_fabric.sv:70`` (a gain request that does not wait for the
acknowledge to fall, reached with back-to-back accesses and a slow core
clock), ``gain_multiplier.sv:47`` (the gain's saturation value) and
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
   * - ``collector.sv:151``, the index of the fourth round-robin step
     - The engines finish their integrations together, so the waiting engines
       always follow the one just served and the first step always wins.
   * - ``integrator.sv:220``, a GAIN read in ``access_busy``
     - It only lets a readout start one cycle earlier when a GAIN read returns
       in that cycle, which the bench cannot place through the crossing.
   * - ``corner_turn.sv:110``, lost reset of ``done_unity``
     - Every frame end loads it again, and nothing reads it after a reset
       before the next frame end.
   * - ``readout.sv:49``, ``ready_seen_low`` stuck at 1
     - At the top the engine then starts a readout on a stale ready, but
       launches no beat on it (see *Shared read buses*). The engine bench's
       ``stale`` run covers the rule.

The first two change no output for any legal input. The others were
weaknesses of the top bench. Of these, ``collector.sv:151``,
``integrator.sv:220``, ``corner_turn.sv:110`` and ``readout.sv:49`` are drawn
again, and the section *Survivors of the present draw* gives their outcome.

Shared read buses
-----------------

Since commit 89f097a each station masks its registered readout data, sequence
number and last flag with its ``rdo_valid``, and its read data with its
``cfg_done``, and ORs them into one bus per spine column (the interface,
section Engine ports). Two engines answering in one cycle would OR their beats,
and the collector would also OR their engine numbers. This holds only while
the collector serves one engine at a time and one gain access is outstanding.
We checked which runs reach the moments where two readouts could meet and what
would see them.

- Every beat of a checked packet is compared with the model's spectrum, and
  ``m_axis_tid``, ``m_axis_tuser`` and ``m_axis_tlast`` are checked beat by
  beat, so ORed beats fail a run wherever they fall.
- The collector asserts that at most one engine is valid in a cycle. Bench and
  coverage runs keep the assertion. Mutant runs simulate the RTL without it,
  and rely on the checks above.
- All eight engines finish an integration in the same cycle, so at full rate
  the collector serves them back to back while the others wait. The runs now
  count these packet switches, a first beat within 40 cycles of another
  engine's last beat with ``m_axis_tready`` high in between, and the workload
  run fails with fewer than one round of them (7 switches, 6 within a column).
- The ``registers`` run reads a gain word of every engine, in both columns,
  and compares it with the value written.

The switches that run ``verif2_top`` counted:

.. list-table::
   :header-rows: 1

   * - Run
     - Switches at full rate
     - Within a column
     - Shortest gap (cycles)
   * - ``workload``
     - 42
     - 36
     - 13
   * - ``stalls``
     - 21
     - 18
     - 1
   * - ``overrun``
     - 131
     - 99
     - 13
   * - ``gains``
     - 42
     - 36
     - 13
   * - ``retune``
     - 70
     - 60
     - 13
   * - ``resets_alone``
     - 47
     - 40
     - 13
   * - ``resets_both``
     - 10
     - 9
     - 1
   * - ``clipped``
     - 28
     - 24
     - 13
   * - ``saturation``
     - 7
     - 6
     - 13
   * - ``registers``, ``core_reset_gain``
     - 0
     - 0
     -

A gap of one cycle is a switch where the FIFO already held the next engine's
first beats when the stream resumed.

Scratch builds of the top bench with altered copies of the RTL, not kept,
show the checks at work on the workload run.

.. list-table::
   :header-rows: 1

   * - Altered copy
     - Workload run
   * - station ORs its data into the bus without the mask
     - fails at the first beat of the second packet and of every later one
   * - collector waits 30 cycles more before it raises the next ready
     - fails on a stream idle for 42 cycles before each waiting spectrum
   * - collector waits 28 cycles more before it raises the next ready
     - idle for 40 cycles, within the limit, and fails on 0 switches at full
       rate

The survivor ``readout.sv:49`` matters more with shared buses, since an engine
that started a spectrum on a stale ready would put its beats beside the next
engine's. A scratch run, with ``ready_seen_low`` forced high in a copy of the
RTL, held the stream so that the end of engine 7's spectrum, the last of each
round, moved by one cycle a round across the cycle at which its next bank
became ready. Where it ended one cycle before, the engine did start its next
readout on the stale ready. Its first launch comes about 7 cycles after a
start, when the ready had fallen, so it launched nothing on the stale ready
and waited for its turn. The stream showed only a gap of 6 cycles instead of
13 before that engine's next packet, which neither the interface nor the bench
bounds. The engine counts as reading from that start, though, and refuses a
GAIN access while it waits, which the interface forbids. The overrun run now
makes this visible (see *Survivors of the present draw*).

Settings across resets
----------------------

The top bench's ``settings_resets`` run checks APPLIED across ``rst_n`` alone
and ``hresetn`` alone (Interface, Registers) and then commits a set four
times and samples ``hresetn`` low at the first to fourth ``hclk`` edge after
the settings request rises. Every APPLIED read is compared whole, the cut
sets must never apply, and the reset set must apply at the next boundary.
The assertion in ``settings_crossing_core`` fails any run in which the
committed set changes while the request or either synchronizer stage is
high. It ends with five rounds of ``hresetn`` pulse trains: a set is
committed well inside integration m, and four ``hresetn`` pulses of minimum
length, one ``hclk`` cycle apart, follow, the last released 20, 25, 28, 31
and 35 core cycles after the first ADC line of integration m+1. APPLIED is
polled until [8] clears. [8] must stay set until the reset set has applied,
[7:0] may meanwhile read only 0 or m+1, and the first read with [8] clear
must name the integration that the spectra show took the reset set. The
runs ``applied_resets`` and ``commit_fabric_reset`` are its first two
parts, for use by hand, since sign-off takes twelve runs at most.

Scratch builds of the bench on copies of the RTL, not kept, gave:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``settings_resets``
     - ``commit_fabric_reset``
   * - before e310224 (``register_file``, ``settings_crossing_fabric``,
       ``bagworm_spec``), present ``settings_crossing_core``
     - fails on APPLIED (0x00000000 after both resets, no 0x00000102 during
       the core reset, 0x00000002 after it) and stops after ten errors
     - the assertion fails at 539 ns, in the first round
   * - present RTL with the committed copy loaded by ``hresetn`` again
     - the committed-set check fails in rounds 0 to 2 (with the check then
       bound from the bench)
     - not run
   * - before 2232bcd (the tag advanced at every load, two bits), with the
       pulse rounds
     - fails in round 2: APPLIED reads 0x00000003 with [8] clear while the
       reset set waits for integration 4
     - not run
   * - present RTL
     - passes, seeds 1 to 17 (before the pulse rounds were added); with
       them, sign-off's bench passes 16 of 16 items
     - passes

The whole top bench passes 16 of 16 items on the present RTL, and gate-level
simulation on the synthesized netlist passes every run from three random
starts and from all ones (the final netlist did not exist yet). On a netlist
the assertion is gone, and the hresetn timing of the sweep rests on the
COMMIT's fixed distance to the request, which the bench no longer observes.
The top's sign-off in run R21 ran gate-level simulation on R21's final
netlist, with the same runs: 24 of 24 items pass.

Sample latency in the netlists
------------------------------

The specification (section Sample latency) requires 4 cycles from the bin
select output register to the corner-turn write of the sample that completes
a word, in all eight engines. ``checks/sample_latency/run.sh TOP ENGINE``
checks it in the netlists. It reads the top's and the engine's netlist (or a
placed database, which openroad writes out first) into OpenSTA with the
kit's typical Liberty, links the engine's netlist into all eight instances,
and follows the sample paths register by register with ``get_fanout``.
``make sample-latency`` runs it on the final netlists
(``build/<design>/final/<design>.v``), and ``make sample-latency-selftest``
runs it on ``tests/cases/sample_latency_bad``, where it must fail with the
lines in ``expected.txt``.

The check follows, for each engine e:

- the 16 bin select output registers of bits 16e to 16e+15, found by name.
  Synthesis names the register after the top's ``smp_data`` net, so both that
  name and the bin select's own are taken, and all 128 must be found once.
- every path from them through combinational cells, the station register, the
  engine's ports, the input register and the word register to the ``wd_in``
  pins of the ``fakeram_256x128`` named ``u_ct`` in that engine.
- the registers on each path, the bin select register included. It fails
  unless every path holds exactly 4, all 128 data pins of ``u_ct`` are
  reached, and sample bit b reaches only bits b, b+16, ... of ``wd_in``.

It also fails on a path into another engine's ``u_ct`` or into a control pin
of ``u_ct``, a latch in a path, a chain of more than 16 registers or a loop, a
missing file, and any warning or error from reading the netlists other than
the kit's Liberty warning on output timing groups and the missing views of
tap, filler and decap cells.

It does not follow:

- the scan inputs of the flops, which form the chains.
- the write enable, chip enable and address of ``u_ct``. Their paths pass the
  corner turn's position counter and so have no fixed register count. The
  bound latency check covers their timing in RTL simulation.
- clocks and enables. It counts registers, and does not check that they share
  one clock edge or are enabled in the right cycle. The word register is on a
  gated clock. A register that feeds its own input holds its value and adds no
  path.
- other loads of the sample path, which it lists as notes.

.. list-table::
   :header-rows: 1

   * - Netlists
     - Result
   * - placed databases of both levels (``5_place.odb``), built after commit
       89f097a
     - 4 registers on each of the 128 paths of every engine
   * - the top's placed database and the engine's database after route and
       ECO (``8_eco.odb``)
     - 4 registers on each of the 128 paths of every engine
   * - the top's placed database and the engine's final netlist
     - 4 registers on each of the 128 paths of every engine
   * - ``tests/cases/sample_latency_bad``
     - fails as expected, with 4 registers on 120 paths of engine 5 and 5
       registers on the 8 paths of bin select bit 89
   * - final netlists of both levels
     - not run, since the top's final netlist does not exist yet

Bound latency check
-------------------

``tb/run_latency_check.sh`` binds a checker into the top's RTL and runs the
workload. On commit 89f097a with the top bench of this record, and before the
bench change as well, every engine wrote 900 completed words, each 4 cycles
after bin select, and the run passed. It takes about seven minutes to build
and is not in CI.

Other weaknesses
----------------

- The spectrum latency of 5,761 cycles that the engine bench checks was
  measured on the RTL and then written into the specification.
- The top's eleventh run (``saturation``) runs the core clock at 5 ns, slower
  than the fabric clock, to reach a saturated bin and back-to-back gain
  accesses in a short run. The clocks are asynchronous and the interface puts
  no bound on their ratio.
- Accumulator saturation is reached only in the engine bench.
- The sample latency check has not run on the top's final netlist yet, and
  it counts registers rather than cycles of the clock tree.
- The late-end sweep exercises engine 2 alone, and its first lead was set from
  a simulation of the RTL. A change of the readout's timing that moves the
  drop outside rounds 6 to 24 fails the run, and the lead must then be set
  again.
- Three survivors of the present draw are argued from the specification and
  backed by scratch assertions over the bench's runs, not by a proof.

After the power-up window and the armed assertions
--------------------------------------------------

The top bench now starts its stream monitor once ``rst_n`` has been sampled
low at five edges, and the assertions of the sequencer, the corner turn and
the collector start after the first reset. On that tree the signoff runs
``lead_arm_top_mut`` and ``lead_arm_engine_mut`` (``--only coverage,mutants``)
gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``zoom_engine``
     - 99.7%
     - 99.5%
     - 30 of 30
     - 18 of 20
   * - ``bagworm_spec``
     - 99.4%
     - 99.1%
     - 30 of 30
     - 15 of 20

The changed RTL draws a new set of control mutants at the top, and five of
them survived that run. The next section gives what became of them.

``gatesim`` (``--only gatesim``) passes all 22 runs on the synthesized and the
final top netlist from three random starts and from all ones.

Survivors of the present draw
-----------------------------

The run ``verif2_top_mut`` simulates the same mutated netlist as
``lead_arm_top_mut``, so its draw is the same. It caught 30 of 30 and 16 of 20
control mutants, and proved 1 more control mutant to change no output, as
before. For each of the five survivors of ``lead_arm_top_mut`` we worked out
from the specification what it changes at the top's ports. We then wrote the
mutant by hand into a scratch copy of the RTL, in the one engine of the draw,
and ran the bench on it. The scratch copies and their logs are not kept in the
repository.

.. list-table::
   :header-rows: 1
   :widths: 22 45 33

   * - Mutant
     - What it changes
     - Outcome
   * - ``readout.sv:49``, ``ready_seen_low`` stuck at 1 in engine 2
     - The engine starts a spectrum on a ready that is still high from its
       last one, if its next bank completes in the three cycles after its
       last beat, before that ready falls. From that start it counts as
       reading, so it refuses a GAIN access while it waits for its turn. The
       interface refuses an access only from the start of a readout, and an
       engine starts only after it has seen ``rdo_ready`` low.
     - Caught in ``verif2_top_mut`` by the ``overrun`` run, through its
       late-end sweep (below). The scratch copy fails in rounds 8, 9 and 10
       of the sweep, and the RTL passes.
   * - ``integrator.sv:220``, ``access_read_returned`` stuck at 0 in engine 5
     - A readout that waits for a GAIN read starts in the cycle in which the
       read data returns, one cycle early. The data is taken in that cycle and
       the readout's first gain read reaches the SRAM two cycles later, so the
       access, its answer and the spectrum's gains stay the same. The spectrum
       leaves one cycle earlier.
     - Survives. No bench written from the interface can see it, since neither
       document fixes the stream's timing to the cycle or the delay that an
       access adds to a readout.
   * - ``collector.sv:151``, bit 0 of the fourth round-robin step's index
       stuck at 1
     - With an even current engine, the fourth step looks at engine current+5
       instead of current+4. This matters only where engines current+1 to
       current+3 are not pending and another engine is.
     - Survives, and no input reaches it. All engines complete their
       integrations in the same cycle, and an engine's ``rdo_pending`` falls
       only with its first beat, which needs the collector's ready. The
       pending engines are therefore always those not yet served since the
       last completion, a run that starts at the engine after the one just
       served, and where that engine is not pending none is.
   * - ``integrator_accumulate.sv:227``, the hold of ``upper_pending`` lost
       in engine 6
     - An upper word write that is not granted in its first cycle is lost.
     - Survives, and no input reaches it. Detection reads one word per two
       cycles and detects one bin a cycle in a fixed order, so the
       accumulation's reads and writes take fixed slots, and an upper word's
       write never meets a read or a lower word's write.
   * - ``corner_turn.sv:110``, lost reset of ``done_unity`` in engine 0
     - The gain bypass tag of the last completed frame keeps its value through
       a core reset.
     - Survives, and no input reaches it. The sequencer takes the tag only at
       the last stage of a transform. A transform starts only at a frame end,
       which loads the tag at the same edge, and a core reset returns the
       sequencer to idle, so the value from before the reset is never read.

Scratch runs back the last four rows.

- A copy of the RTL with assertions on the three conditions above (the step
  4 mutant picks another engine, an upper word write waits, the sequencer
  takes the tag before a frame end since the reset) passed all 11 runs. Over
  the runs the collector made 473 choices, none of them past the next engine,
  the engines made 36,352 upper word writes, and the sequencers took the tag
  568 times.
- The copies with the mutants of ``collector.sv:151``,
  ``integrator_accumulate.sv:227``, ``corner_turn.sv:110`` and
  ``integrator.sv:220`` pass all 11 runs.
- A scratch run stalled the stream at engine 4's last beats, so that the
  collector had chosen engine 5 but held its ready low, sent a GAIN read to
  engine 5 and let the stream go 9 to 48 cycles after the start of the read's
  address phase, one round each. The RTL and the copy with the mutant of
  ``integrator.sv:220`` gave the same responses in all 40 rounds (3 refused,
  37 performed), and both passed the bench's checks of every spectrum. In 3
  rounds the mutant's first beat of engine 5 came one cycle earlier. The run
  compared only these times and the responses.

The draw on commit 00dd53f (``signoff run --only mutants``, the settings
crossing mended) caught 29 of 30 mutants and 17 of 20 control mutants, and
passed (lines 99.4%, branches 99.1%). Its survivors are ``collector.sv:151``, ``integrator.sv:220`` and
``corner_turn.sv:110`` from the table above, and one new one:
``settings_crossing_fabric.sv:57``, ``request_delayed`` stuck at 0. The
register makes the committed copy wait two ``hclk`` cycles after the request
falls before it can change. Only ``hresetn`` and a core reset end a request
early, and for no legal input does the mutant change an output. The reset
load waits for the release, which comes four cycles after the request fell
at the least (the interface's minimum ``hresetn`` length). The tag's restart
under a core reset changes no output, since the core is in reset and ignores
a request until it has seen it low. The register stays, so that the two
cycles do not rest on the reset's length. No bench was written for it.

The top's sign-off in run R22 (RTL of 2232bcd, bench of ea6e0e3) drew again
and passed: 29 of 30 and 16 of 20 control mutants, with one control mutant
proved equivalent. Its survivors are ``settings_crossing_fabric.sv:58``
(``request_delayed`` stuck at 0, the one above, one line lower), and the
control mutants ``collector.sv:151``, ``integrator.sv:220`` and
``integrator_accumulate.sv:227`` (``upper_pending`` stuck at 0, in engine
6), all three in the table above.

Late-end sweep
~~~~~~~~~~~~~~

After its hold-off the ``overrun`` run holds engine 2's spectrum at its 244th
beat in each round and lets it go shortly before the round's mark. The marks
lie one frame apart and count whole frames from the first beat of the run, so
each stands a fixed number of cycles from the completion of the engines' next
integration. The first round lets engine 2 go 35 cycles before its mark, and
each later round one cycle closer. The other engines are served while engine 2
waits, then the run writes and reads back a gain word of engine 2 while engine
4 is read, and it reads OVERRUN. Engine 2 must accept the write in
every round. The sweep ends in the round where engine 2 drops an integration,
and the run fails unless that happens between rounds 6 and 24. In
``verif2_top`` it happened in round 11, and the three rounds before it are
those in which the stale ready met the new bank.

The sweep adds about 100 us of simulated time to the run. All 11 runs
together took 6.1 s of simulation in ``verif2_top``. With the sweep in the
bench, the run ``verif2_top_gatesim`` (``--only gatesim``) passed all 22 runs
on the synthesized and the final top netlist, and on both netlists and from
all four starts the drop came in round 11.
