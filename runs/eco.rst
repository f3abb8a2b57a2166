ECO stage: wires kept, library shared (E6)
==========================================

The top's ECO repaired on extracted parasitics and then routed every net
again (R13, R14), which detoured other nets and undid part of the repair.
The new stage keeps the wires of every net that it does not touch. Both
levels' ECO scripts now share ``flow/eco_common.tcl`` (corners, extraction,
fault checks, reports, the "nothing to fix" branch, legalization of changed
cells, the hold fix-up loop and the hold-buffer list).

Extraction rewrites the routed wires
------------------------------------

On R14's routed engine, ``extract_parasitics`` left 233,450 wire elements of
the 1,281,124 that the nets had (2,911,535 against 1,340,479 length units
over 31,619 nets). The DEF of the same nets differs in 737,846 lines: the
vias and patches are gone. Copying each signal wire aside before extraction
and back afterwards gives a byte-identical DEF and SPEF, so the shared
procedure does that. The rewritten wires are the likely cause of trial E3's
868,725 router markers and of the engine's 516,365 in R1, since both kept
wires that the ECO's own extraction had rewritten.

The incremental top ECO
-----------------------

- Repair as before on the extracted parasitics; hold repair may use 6% of
  the cells and stops with RSZ-0060 beyond that.
- Unchanged cells are locked and the changed ones legalized within 5 um,
  then 10 um, then the placer's default. The bound is not a hard limit, so
  the largest move is measured and reported (``max_move_um``).
- Only nets whose pins changed, or whose cells moved or took another
  footprint, lose their wires; a swap between threshold voltages keeps them.
  The incremental global route uses the route stage's layers (M8 held back)
  and detailed routing M2 to M7. On DRT-1231 the named nets lose their wires
  too and the router runs again, three attempts at most.

Trial E6 ran it on a copy of R14's routed top at 4 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - R14's ECO (14 threads)
     - E6 (4 threads)
   * - before: setup, hold, slew/load/fanout misses
     - -583.5 ps, -6.2 ps, 147
     - the same
   * - legalized cells, largest move
     - 422, 26.2 um
     - 422, 11.6 um (the 5 um bound failed on 5 cells)
   * - global route
     - every net, 21 min
     - 660 nets, seconds, no overflow
   * - router markers by pass
     - 13,554, 2,931, 2,401, ... 44 after 6 passes, 1 left
     - 10,331, 3,264, 2,486, 2,119, 1,968, 1,833, 1,748, 1,669, 1,623
   * - whole stage
     - 97 min
     - stopped in pass 9 after 2 h 14 min

E6 did not converge. Most of the markers left were M3 shorts (383) and
end-of-line spacing on M3 to M5, in the spine. A likely cause, not confirmed,
is that the incremental global route counts on room in R14's crowded spine
that the kept wires already hold.

Checks
------

- "Nothing to fix": the top's script on R14's engine ``8_eco.odb`` given as
  its routed input, with a setup margin of 5 ps in a scratch wrapper (at the
  flow's 10 ps, R14's engine with 8.5 ps counts as a fault), reported
  "nothing to fix, database unchanged" after 153 s, and the DEF of the
  database it wrote equals its input's byte for byte. The previous script on
  the same input wrote a DEF that differed in 563,358 lines, because it saved
  the wires that extraction had rewritten.
- Engine ECO unchanged: the old and the new ``flow/eco.tcl`` on R14's
  routed engine, each stopped where detailed routing starts, gave identical
  reports, DEF and global-route guides, and the cells and connections equal
  those of R14's signed-off ``8_eco.odb``. The engine's detailed route was
  not run again.

Trial on R15 (E7)
-----------------

The same stage ran on a copy of R15's routed top at 4 threads, beside R15's
sign-off. Before its repair it read setup -99.4 ps and hold -13.8 ps, the
sign-off's figures, with 55 slew misses and the one router marker. Repair
found 98 setup endpoints and could not mend them, since their worst nets are
the planned spine segments that repair must leave alone; it resized 85
cells, added 74 buffers on 81 nets for slew and 108 hold buffers on 96
endpoints. Legalization kept every move within 6.9 um. The trial was stopped
during the detailed router's pin access, when sign-off and the own checks
needed the machine's memory, so it gives no figure after routing.

Targeted ECO at the causes of R15's misses (E8)
-----------------------------------------------

Probe P1 (``runs/top_route.rst``) found the causes of R15's setup misses:
hold buffers on nets that a scan input shares with a configuration path, a
clock gate (``_50377_``, ``ICGx1``) that clocks the router's configuration
registers about 90 ps after the stations, and the collector's entry select,
priced on placement parasitics. The top's ECO now works at those causes
before its repair:

- **Hold buffers on setup paths.** Every ``hold*`` buffer on a path that
  misses setup at SS by less than the repair margin is taken out, its loads
  moved to its input net one pin at a time. The hold repair that follows
  delays only the loads that need it. ``remove_buffers`` was tried first and
  stopped the incremental global route with GRT-0703, since it merges nets
  in a way that the router cannot follow.
- **Clock gates.** A clock gate whose output net breaks the 320 ps slew limit
  is sized up a step at a time until the net's worst slew is under 240 ps.
- **Markers.** A net that the route stage's router left a marker on loses its
  wires and is routed again.
- **Detours** are listed (``scripts/route_detours.py``: nets of 50 um or more
  whose wire is over twice their pins' half-perimeter) and kept out of
  repair.
- The incremental global route allows 30 rounds of overflow removal and
  leaves what remains to the detailed router, reporting it.
- On DRT-1231, the retry now finds the named pins: their names keep the
  backslashes that escape their brackets, as the database stores them. Before
  the fix the retry found no net and stopped the stage.

Trials, each on a copy of R15's routed top at 6 threads, beside the release
run:

.. list-table::
   :header-rows: 1

   * - Trial
     - What it did
     - Outcome
   * - E8a
     - as above, and also took the wires off the 19 detoured nets of R15
       (four planned segments among them) to route them again
     - 51 hold buffers removed, ``_50377_`` to ``ICGx2`` (its net's worst
       slew 357 to 192 ps); repair_design 73 buffers on 67 nets, setup repair
       20 cells (WNS +1.7 ps on the flow's extraction), hold repair 288
       buffers, largest move 6.9 um; the incremental global route of 655
       nets stopped after 100 rounds with GRT-0232 (35 min). The detoured
       nets went back into the spine's foot, where the kept wires leave no
       room, so the ECO no longer reroutes them.
   * - E8b
     - without the detour reroute, 30 rounds with overflow allowed
     - global route of 650 nets with 14 overflows left on M6; the detailed
       router stopped in its first pass with DRT-1231 on two scan-enable
       pins (``u_register_file.overrun[0]_reg/SE``,
       ``u_collector.entries[2][42]_reg/SE``), and the retry found no net
       (the backslash fault above)
   * - E8c
     - as E8b, with the retry fixed
     - the same repair and global route; the first detailed route stopped
       with DRT-1231 on the same two pins, the retry took the wires off their
       two scan-enable nets (``net3949``, ``net4139``) and ran again. Its
       first pass ended with 2,701 markers after 53 minutes, most of them
       shorts on M6 (479) and M7 (322), where the resistance-aware global
       route had put the touched nets; the second pass was at 1,969 when the
       trial was stopped, 1 h 49 min in, because it held 20 GB beside the
       release run's detailed route with 6 GB of the machine's memory left.

E8c gives no routed figure. Its first passes compare with E6's (10,331 and
3,264 markers), so fewer touched nets in the spine helped, but it is not
known whether it converges or what timing it ends with. The release run
therefore streamed the routed database without the ECO stage, as R15 did.

E9: the same stage on R16
~~~~~~~~~~~~~~~~~~~~~~~~~

After the release, the committed top ECO ran on a copy of R16's routed top at
the pinned 12 threads. It removed 70 hold buffers, sized ``_50377_`` to
``ICGx2`` (worst slew on its net 195 ps), listed 17 detoured nets,
repair_design added 81 buffers on 73 nets, setup repair resized 14 cells and
hold repair added 243 buffers. The global route ended with 16 overflows. The
first detailed route stopped with DRT-1231 on
``u_register_file.overrun[0]_reg/SE`` again, and the retry took the wires off
``net4139``. The router's passes then read 3,004 and 358 markers (28 and
about 20 minutes each), against E8c's 2,701 and 1,969. At the start of the
third pass, 57 minutes in, the router stopped with DRT-1231 a second time, on
``u_channelizer.u_bin_select.u_control.pending_chan[16]_reg/SI``; the retry
took the wires off ``net7727`` and began the route again from its pin access.
That second route was 60% through its first pass (1,661 markers) when it was
stopped to end the session between runs. The record written during the session
took that second route for the router's third pass; the log shows the restart.
E9 gives no routed figure either. It is the first trial whose markers fell
by almost ten times in a pass.

Probe P12: where DRT-1231 and the detours come from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read on R16's routed top and on the database that the committed ECO had
just before its detailed route (the ECO run to that point in a scratch
folder, then written out):

- **DRT-1231.** In R16's routed database every signal pin of a standard
  cell has a preferred access point. Just before the ECO's detailed route
  only 648 pins lack one, all on the ECO's new buffers, whose nets have no
  wire yet; ``pin_access`` on that database gives every pin one. Moving a pin
  to another net and back keeps its access point. So no pin enters the router
  without an access point; the fault arises inside the router, on a net whose
  wire the ECO kept, when a pass rips that wire up.
- **Time.** The kept wires saved the router no time: E9's first two passes
  took 28 and 27 minutes, the route stage's of R16 31 and 33.
- **Detours.** 14 of R16's 17 detoured nets are one segment each from a
  repeater in the band's top rows (y about 33 um) to one in the first row gap
  (y about 148 um), about 115 um straight up over engine 0 or 4. Most are
  the long halves of planned spine nets that the placement stage's repair
  split with a ``BUFx12f`` next to the band's repeater, before the route stage
  makes the planned nets dont_touch. Their guides stay on M1 to M3 or climb
  the spine's foot: ``net944`` runs east along the row under engine 4 to the
  die's edge, up the 1.08 um between engine 4 and the edge, and back west at
  the gap (373 um of wire for 117 um of pins). Over engine 4's east half only
  88 nets cross y = 90 um on M7, against about 2,000 tracks there once the
  straps (1.2 um pairs at a 10.8 um pitch) and the reserve are taken off.
  Why the global router does not take M7 there is not settled.

E10 to E13: every net from its guides, and planned trunks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each on a copy of R16's build (flow as at release 1.0, the ECO as each
commit left it), by ``make top-eco`` at the pinned 12 threads:

- **E10** took every signal wire off before the detailed route (40,909
  wires), so that the router follows the guides. It was stopped after
  4 minutes, in the router's pin access, to add planned trunks.
- **E11** also gave the 14 band-to-gap detoured segments M7 trunks (the
  other three detoured nets have more pins or run across). Its edits and
  global route equalled E9's: 70 hold buffers out, ``_50377_`` to ``ICGx2``,
  243 hold buffers in, the largest move within the 10 um bound after the
  5 um bound failed on two cells. The router's first pass ended with 13,176
  markers in 27 minutes (the route stage of R16: 12,944 in 31). It was
  stopped in the second pass, 40 minutes in, to start E12, since probe P12
  showed that most planned segments leave M7 too.
- **E12** plans every net of a spine repeater and every detoured net of the
  same shape: 244 of the 966 candidate nets qualified (the rest are the
  band's horizontal inputs to the repeaters, and segments with a third pin
  far from both ends). Edits and global route as in E11. The router's
  passes read 14,639, 2,238, 1,609, 290 and 205 markers, then stalled near
  100 (mostly shorts on M6) until its 20th pass and fell to 25 by its 50th,
  against R16's route stage, which reached 0 in 43 passes. Where the
  planned ends meet the grid: the top's M6 straps run as VSS and VDD pairs
  at y = 33.85 to 34.52 um, in the band's top row where the band's
  repeaters stand, and in the middle of each row gap (147.25 to 147.92 um in
  the first), where the gap's repeaters stand, so each end's stack has
  about 1.4 um of the 1.7 um box that E12 gives it on M6. The incremental
  global route also left 15 overflows on M6 and 1 on M7, as in E8b and E9.
  The router ended after 61 passes with 22 markers, 16 of them shorts on
  M6. Read from its marker report, none lies at a planned end in the band
  or a gap: 20 lie in the spine's foot, on M6 against the edges of engines
  0 and 4 (x = 184.08 and 196.08 um, y = 45 to 91 um) and against the grid,
  on nets that the ECO added or rerouted (``net10311``, ``net10327`` and
  others) and one clock net; two lie against engine 3's edge at y = 421 um,
  on the planned segments ``spine_route297`` and ``spine_route357``, whose
  end boxes reach from the trunk to a station register in the spine beside
  the engine. On the ECO's own extraction afterwards (OpenROAD, SS and
  FF) setup read -734.3 ps, hold -11.8 ps, 76 slew, load or fanout misses
  and 22 router markers, against -88.3 ps, -11.1 ps, 69 and 0 before it.
  The worst path, ``router_cfg_wdata[0]_reg`` to
  ``u_station3.cfg_wdata_out[0]_reg``, passes five hold buffers that the
  hold repair put back on the net shared with a scan input (135 ps), then a
  ``BUFx2`` that repair added (``wire10363``), whose 118.5 fF net reaches
  ``spine_repeater270`` at 567 ps of slew and costs 777 ps there. The
  trunks did their part: of R16's 17 detoured nets only ``net3067`` and
  ``net3630`` are still detoured, and no planned segment is. But the nets
  that the ECO touched near the spine's foot, routed anew by the
  incremental global route beside the kept guides, are detoured now:
  eight new ones, up to 555.7 um of wire for 74.0 um of pins
  (``net10368``; ``router_cfg_wdata[1]``: 546.0 um for 83.6 um). The
  global route priced them before the trunks took the planned nets out of
  the foot, so it saw the foot as full. E12's database is therefore not
  used; the top stays on R16's routed database.
- **E13**, in a scratch folder beside E12, gave each end's stack seven gcell
  rows (4 um) instead of three, and ran the incremental global route
  without ``-resistance_aware``. Its global route spread the touched nets
  more evenly over M2 to M6 but left the same 15 overflows on M6 and 1 on
  M7, so they come from the two-dimensional route, not from layer
  assignment. Its router read 13,902, 2,150 and 1,553 markers in its first
  three passes (E12: 14,639, 2,238 and 1,609). It was stopped in its fourth
  pass, 1 h 26 min in, to give E12 the machine for its last passes.

What E10 to E13 settle, and what they leave
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- With every wire taken off, the router no longer stopped with DRT-1231
  (E11, E12, E13), and its passes took as long as with kept wires.
- Guides planned by script keep the spine's segments on M7: no planned
  segment of E12 is detoured. The global route of the route stage does not
  do this on its own (probe P12).
- An ECO that reroutes touched nets by the incremental global route beside
  the route stage's guides detours them at the spine's foot, as E8a found
  for the detoured nets themselves. The plan therefore belongs in the route
  stage, before the global route: keep repair off the planned nets from
  placement on (the placement stage's repair split them with ``BUFx12f``
  buffers), give every planned segment its guides, and let the global route
  see the foot that the trunks leave free. The end stacks stand beside M6
  strap pairs in the band's top row and in each gap, which leaves them
  about 1.4 um of their 1.7 um box on M6; E12's markers do not lie there,
  but an end that reaches a station register beside an engine gave two
  shorts against the engine.
- The 15 overflows on M6 that the incremental global route leaves come from
  its two-dimensional route (E13). The run wrote no congestion file, so
  where they lie was not read; E12's markers in the spine's foot suggest
  that they lie there.

D3: the planned trunks in the route stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route stage of R16, run again from R16's ``6_cts.odb`` at the pinned 12
threads in a scratch folder. The trunk planner is moved into a file of its
own, shared with the ECO, and the route stage calls it after its global
route, before the detailed route. Its repair and global route equalled
R16's (the same congestion table, no overflow), and it planned 241 of 961
candidate nets. Its detailed route converged faster than R16's: 14,550
markers after the first pass (R16: 12,944), 27 after the seventh (R16: 136)
and 5 from the 13th pass on (four shorts on M6 and one spacing marker on
M4), with a peak of 32.8 GB against R16's 26.7. It ended after 55 passes
with 3 markers: two shorts on M6 against engines 1 and 6 on the planned
segments ``spine_route193`` and ``spine_route541``, at ends that reach a
station register beside an engine, and one M4 spacing marker against
engine 4 (``net3033``).

Read as the ECO reads a routed database (the committed ECO script run to
its first edit: extraction, SS and FF in OpenROAD), against R16's routed
database read the same way, which equalled R16's sign-off figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - R16
     - D3
   * - setup at SS
     - -88.3 ps
     - -82.0 ps (``router_cfg_wdata`` to ``u_station7.cfg_wdata_out[0]_reg``)
   * - TNS at SS
     - -4,048.9 ps
     - -3,723.1 ps
   * - hold
     - -11.1 ps
     - -4.3 ps
   * - slew, load and fanout misses
     - 69 (worst 871.8 ps)
     - 44 (worst 500.6 ps)
   * - detoured nets (wire over twice the pins' span, 50 um or more)
     - 17
     - 4
   * - router markers
     - 0
     - 3

The four nets still detoured are ``net3067`` and three band-to-gap
segments between two of the placement stage's ``BUFx12f`` buffers
(``net2208``, ``net2209``, ``net2211``), which touch no spine repeater, so
the route stage does not plan them; the ECO does, through its detour list.
Most of the other slew misses are the collector's 33-pin ``net3624``,
planned segments whose third pin lies too far from both ends to be
planned (``spine_repeater340/A``, 379.1 ps), and the clock gate
``_50377_``'s net, which the ECO sizes up. D3 was not signed off and had no
ECO after it; these are the flow's own figures, not sign-off's.

D4 and D5: the route stage on the new clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both trials ran ``make top-route`` in a copy of R16's build on C14's
``6_cts.odb`` (``runs/top_clock.rst``: the clock gate's reach buffer moved
off its output, scan inputs with delay cells of their own), at the pinned
12 threads.

D4 (commit 80c9c62) also changed the trunk planner in three ways: pins
within 12 um in y form a group, and up to four groups make one net, so that
segments with a station register midway are planned; the stacks below M7
span only their pins' gcells and one more on each side that no engine
covers; and the buffer chains that continue a planned segment are
candidates. Its repair before the global route found 139 scan inputs under
the hold margin (145 delay cells) and 281 other hold endpoints (357 hold
buffers); setup repair ended at -55.1 ps on the placement estimate
(``_50376_/ENA``, the stream's ready input), as R16's did. The global route
had no overflow after 46 extra rounds (18 min). The planner planned 409 of
1,030 candidates. The detailed router did not converge:

.. list-table::
   :header-rows: 1

   * - Router pass
     - D3
     - D4
   * - first (0th)
     - 14,550
     - 31,346
   * - second
     - 2,142
     - 16,675
   * - third
     - 1,587
     - 7,373
   * - fourth
     - 194
     - 5,030

Its first pass left 3,983 shorts on M6 and 3,312 on M7, 2,859 via spacing
markers on V6 and 2,693 end-of-line keep-out markers on M6, against D3's
504, 269, 258 and 210. The narrow stacks leave each net only its pins'
gcells to step from M7 down to its pins, and the 168 segments with a third
group add stacks of their own. D4 was stopped 1 h 25 min into the stage,
in its fifth pass; it wrote no database.

D5 (commit e576a13) keeps D3's boxes and its rule of two groups, and takes
out of each stack below M7 only the columns that an engine covers, which is
where D3's two M6 shorts lay. It keeps the buffer chains: on D3's database
the planner then plans 245 nets, D3's 241 and the four chains ``net2208`` to
``net2211``.

D5 ran from 17:08 to 19:50 (2 h 42 min). Its repair and global route
equalled D4's (139 scan inputs with 145 delay cells, 357 hold buffers, no
overflow), and it planned 245 of 1,030 candidates. The detailed router ran
to its 62nd iteration, as D3's did: 13,588 markers after the first (D3: 14,550), 2,071
after the second (D3: 2,142), and 4 at the end (D3: 3), with a peak of
24.9 GB. All four are M6 shorts against an engine on planned segments:
``spine_route193`` at engine 1 and ``spine_route541`` at engine 6 (both also
in D3), ``spine_route194`` at engine 2 and ``spine_route285`` at engine 3's
spine edge. The first three lie about 20 um inside the engine, where the
segment's M7 trunk runs. Taking the columns over an engine out of the
stacks did not remove them. The guides of ``spine_route193`` as D5's
database stores them show why the planner's test did not bind there:

- its pins are ``spine_repeater193/Y`` in the gap below engine 1 at the
  trunk (164.3, 148.9 um), ``u_station1.smp_integ_out_reg/D`` in the spine
  beside engine 1 (186.6, 155.1 um) and ``spine_repeater194/A`` in the next
  gap (164.1, 265.0 um);
- the first two lie within 12 um in y, so they form one group, and its
  stack below M7 spans both pins' columns, x 164.16 to 187.53 um, over rows
  from 148.2 to 156.18 um, which reach 4 um into engine 1's corner;
- the M7 trunk runs at x 163.02 to 164.73 um;
- the short, at x 164.60 to 165.23 um and y 162.24 um on M6, lies outside
  every guide of the net.

So a group that joins a pin at the trunk in a row gap with a station
register beside the engine spans the engine's corner, and the router still
steps onto M6 over the engine near the trunk. Giving each such pin a stack
of its own, with the step into the spine kept to the row gap's rows, is the
next change to try; it was not tried.

Read as D3 was, with the ECO's extraction (not sign-off):

.. list-table::
   :header-rows: 1

   * - Figure
     - R16
     - D3
     - D5
   * - setup at SS
     - -88.3 ps
     - -82.0 ps
     - -46.2 ps (``router_cfg_wdata[22]_reg`` to
       ``u_station3.cfg_wdata_out[22]_reg``)
   * - TNS at SS
     - -4,048.9 ps
     - -3,723.1 ps
     - -2,022.4 ps
   * - hold
     - -11.1 ps
     - -4.3 ps
     - +2.5 ps
   * - slew, load and fanout misses
     - 69 (worst 871.8 ps)
     - 44 (worst 500.6 ps)
     - 72 (worst 510.2 ps), 24 of them at spine repeaters
   * - detoured nets
     - 17
     - 4
     - 1 (``net3067``)
   * - router markers
     - 0
     - 3
     - 4

D5's worst setup path carries no hold buffer: the configuration register's
output goes through one inverter and a ``BUFx5`` to the four planned
``BUFx4_ASAP7_75t_L`` repeaters, which take 76, 209, 211 and 159 ps on 34
to 45 fF each. The launch clock reads 503.5 ps and the capture clock
433.7 ps at SS; both lie on branches that part at the root, so most of that
gap is the constraints' 5% derate on about 450 ps of clock each side, not
the gate. The next causes to work at are therefore the planned repeaters'
size and the derate on the long, separate branches. D5 was not signed off
and had no ECO after it; the slew misses were not broken down further than
above.

After the route, ``make top-final top_FINAL_SOURCE=7_route`` streamed D5 and
wrote its views, and ``signoff run -j 12 signoff/bagworm_spec.toml --only
timing,routing --out build/signoff/top_d5`` judged its timing (a partial
run; the whole sign-off did not run on D5). It agrees with the flow's
extraction above:

- ``slack``: 29 of 30 items pass. Setup misses only in ``func`` at SS,
  by 46.2 ps on 102 of 15,030 endpoints (R16: 88.3 ps on 141), the same
  configuration write; setup at TT and FF and hold in both modes at all
  three corners pass (worst hold +2.5 ps at FF, ``m_axis_tdata[40]_reg``
  into the coarse FFT; R16: -11.1 ps at SS and -6.9 ps at FF).
- ``electrical``: slew over 320 ps on 72 pins at SS, 37 at TT and 32 at FF
  (R16: 69, 51 and 46), worst ``u_channelizer.u_bin_select.shift_line[0][0]_reg/D``
  at 510.2 ps and ``spine_repeater381/A`` at 412.0 ps.
- ``clocks``, ``corners``, ``parasitics``, ``sdc``, ``constrained`` and
  ``exceptions`` pass.
- ``routing`` fails on the router's four M6 shorts (``rules/Short/M6``).

Its verdict line::

    SIGNOFF FAIL bagworm_spec (not signed off): 6 passed; failed: routing; open: slack, electrical; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

``runs/pictures/bagworm_spec_route_d5.png`` is D5's routed database as
``flow/picture.tcl`` draws it (``PICTURE_STAGE=7_route``). At the die's
scale the cells are thinner than a pixel, so it shows their placement
density: about 90 to 100% in the spine's foot above the band, against 40
to 60% up the spine and in the row gaps.

D6: station taps in the gaps, stacks clear of every engine gcell
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

D6 (commit 0eb6cd0) ran ``make top-route`` in a copy of D5's build, on
C14's ``6_cts.odb``, at the pinned 12 threads. It changed the route stage
at the two causes that D5's database showed.

Slew. A script read every planned repeater's net on D5's final database
with the flow's SS extraction: 694 nets, of which D5 had planned 245 (194
of them on M7) and the global route had sent 142 more up M7. The other 358
ran up the spine on M2 and M3, and all 69 nets with more than 250 ps of
slew at a load were among them (``spine_route380``: 131 um on M2 and M3,
412.0 ps at ``spine_repeater381/A``). Upsizing did not help: the same
session, with ``spine_repeater380`` swapped from ``BUFx4`` to ``BUFx6f``,
``BUFx8``, ``BUFx12f`` and ``BUFx16f``, read 412.0, 387.4, 377.5, 365.3 and
360.4 ps, since the wire's resistance dominates. These nets were left to the
global route because the station register that each segment feeds sits in
the spine beside the engine row between its two repeaters, which gives the
segment three pin groups; trial D4 planned such segments as they were, and
its trunks reached the register only by a horizontal run over the engine,
where M6 is the engine's.

Shorts. D5's lower-layer stacks left out the columns outside a group's pins
that met an engine, but kept those between its pins, so
``spine_route193``'s stack covered 4 um of engine 1's corner.

The route stage now:

- gives each station register beside an engine row on a planned segment a
  ``BUFx4`` of its own (``spine_tap``) in the gap that holds the segment's
  nearest other pin, beside that pin (425 taps, placed by
  ``detailed_placement``; in a trial session on C14's database the largest
  move was 2.3 um). The segment's pins then lie in the gaps alone, and the
  tap's branch into the spine is left to the global route and to repair;
- builds each stack below M7 from the M7 box's gcells that no engine
  covers, and the pins' own, one guide for each run of rows with the same
  free columns;
- plans segments whose ends lie up to 40 um apart in x (was 20): 85 band
  to first-gap segments had been left to the global route, which ran
  ``spine_route326`` on 128 um of M4 and 111 um of M7 for 143 um between
  its pins (344.8 ps).

On D5's routed database, with the taps inserted, the planner planned 491 of
1,030 candidates (D5: 245), all 69 of the slow nets among them, and no
guide below M7 overlapped an engine by more than one gcell's area.

D6's repair before the global route found 139 scan inputs under the hold
margin (145 delay cells) and 258 other hold endpoints (338 hold buffers).
The global route had no overflow after 2 extra rounds (D5: 46). The
detailed router:

.. list-table::
   :header-rows: 1

   * - Router pass
     - D5
     - D6
   * - first (0th)
     - 13,588
     - 23,970
   * - second
     - 2,071
     - 1,845
   * - third
     - 1,531
     - 1,310
   * - fourth
     - 168
     - 73
   * - last
     - 4 (62nd)
     - 0 (8th)

D6's first pass had more shorts and end-of-line keep-out markers on M5 to
M7 than D5's (M5 eolKeepOut 3,207 against 259, M6 1,910 against 210, M7
1,035 against 54), where the added trunks step down in the gaps; they were
gone by the fourth pass. The detailed route took 1 h 10 min (D5: 2 h 20),
with a peak of 23.4 GB; the whole stage ran from 21:14 to 22:38.

``make top-final top_FINAL_SOURCE=7_route`` streamed D6 and wrote its
views, and ``signoff run -j 12 signoff/bagworm_spec.toml --only
timing,routing --out build/signoff/top_d6`` judged it (a partial run):

.. list-table::
   :header-rows: 1

   * - Figure
     - R16 (whole sign-off)
     - D5 (partial)
     - D6 (partial)
   * - setup at SS, func
     - -88.3 ps, 141 endpoints
     - -46.2 ps, 102 endpoints
     - -20.9 ps, 17 endpoints
   * - hold, worst corner
     - -11.1 ps at SS
     - +2.5 ps at FF
     - -0.9 ps at FF, 2 endpoints
   * - slew over 320 ps at SS
     - 69 pins
     - 72 pins
     - 17 pins
   * - router markers
     - 0
     - 4
     - 0

- ``slack``: setup misses at SS in ``func`` only, by 20.9 ps
  (``router_cfg_wdata[6]_reg`` to ``u_station7.cfg_wdata_out[6]_reg``,
  2 endpoints), 11.4 ps (``u_station2.rdo_valid_out_reg`` into the
  collector's entries, 13 endpoints), 8.9 ps (a configuration write to
  station 3) and 3.2 ps (``u_station3.rdo_valid_out_reg`` to the clock gate
  ``_50373_``). Hold misses at FF by 0.9 ps
  (``u_channelizer.u_bin_select.staging[5][0]_reg`` to ``staging[4][0]``)
  and by 0.04 ps (a scan input of the coarse FFT's commutator). Setup at
  TT (+138.2 ps) and FF (+184.7 ps), shift mode, and hold at SS and TT pass.
- ``electrical``: all 17 slew misses are loads of one net, ``net3624``
  (``place3624``, a ``BUFx5``, driving 32 loads of the collector), worst
  345.5 ps at SS, 335.3 ps at TT and 341.2 ps at FF.
- ``routing`` passes; ``clocks``, ``corners``, ``parasitics``, ``sdc``,
  ``constrained`` and ``exceptions`` pass.

Its verdict line::

    SIGNOFF PARTIAL bagworm_spec (not signed off): 7 passed; open: slack, electrical; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

The worst configuration path shows a weakness of the tap rule: the rule
taps every load beside an engine that is not a repeater, and on the
segment from the band's inverter ``_35123_`` it tapped ``place2857``, a
buffer that placement's repair had put on the way to the first repeater.
That path now runs through ``spine_tap10434`` in the band and
``place2857`` before ``spine_repeater729`` (240 ps from the register's
output to the first repeater's input); the four planned repeaters then
take 60, 76, 69 and 61 ps, against D5's 76, 209, 211 and 159. The launch
clock reads 470.0 ps and the capture clock 415.7 ps. Restricting the taps
to the station registers is the next change; it has not been run.

The whole sign-off then ran on the same outputs, ``signoff run -j 8
signoff/bagworm_spec.toml --out build/signoff/top_d6_full`` (00:17 to
01:45, drc 5,585 s), against the release's engine run. Its figures equal
the partial run's. 27 checks pass, among them ``drc`` (the deck's 390
windows), ``lvs``, ``ir``, ``equiv``, ``gatesim``, ``bench``,
``coverage``, ``mutants``, ``routing``, ``levels`` and ``goals``;
``slack`` and ``electrical`` stay open as above; ``frozen``, ``antenna``,
``rebuilt`` and ``faults`` do not apply; ``record`` fails because its
setup figure differs from the one recorded for R16 (-88.3 ps), as a trial's
does. Its verdict line::

    SIGNOFF FAIL bagworm_spec (not signed off): 27 passed; failed: record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

``runs/pictures/bagworm_spec_route_d6.png`` is D6's routed database as
``flow/picture.tcl`` draws it (``PICTURE_STAGE=7_route``).

D5's outputs were also read by ``make own-checks OWN_CHECKS="flat_timing
clock_skew" OWN_SIMULATIONS=0 FLAT_SESSIONS=1`` against the release's
engine: flat setup -46.2 ps at SS; flat hold -4.1 ps at FF in ``func``
and -3.6 ps in ``shift`` (the top alone read +2.5 ps); skew over both
levels 123.8 ps at SS (limit 100) between ``u_engine3/u_pp0.u_macro/clk``
(late, 524.3 ps) and ``m_axis_tdata[35]_reg/CLK`` (early, 451.0 ps), with
a spread of 73.3 ps. Both checks fail on D5. They have not run on D6.

E14 to E16: routing only the touched nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The committed ECO takes every signal wire off before its detailed route
(E12), which costs the route stage's time and reroutes the nets that it
touched round the spine's foot. These trials tried an ECO that routes only
the nets it touches. Before the route, every other routed net was held: its
wire was copied to the net's global wire, its shapes became special wires
(read from the wire with ``odb::dbWirePathItr``), its guides were saved and
cleared, and the net was marked special, so that the router takes it as
fixed. Afterwards each held net got its wire and guides back. On D6's
routed database, holding every routed net but one and releasing them took
23 s, and all 396,018 guides came back. The trials also inserted station taps in the
ECO where a database had none. They ran ``flow/bagworm_spec/eco.tcl`` with
those changes by hand (not committed) at 12 threads.

E14, on a copy of D5's build. The ECO's extraction read setup -46.2 ps,
hold +2.5 ps, 72 electrical misses and 4 router markers, as D5's partial
sign-off did. It inserted 425 taps, took out 21 misplaced hold buffers,
inserted 72 buffers in 64 nets for slew and resized 50 cells (repair's own
estimate: -60.8 to -8.8 ps), and legalization moved a cell at most
16.1 um. With 41,487 nets held, the router's first pass took 16.5 min
(15 GB) and left 1,465 markers, and it had 129 after 13 passes when D6's
result made it moot; it was stopped.

E15, on a copy of D6's build. Its extraction read setup -20.9 ps, hold
-0.9 ps and 17 electrical misses, as D6's partial sign-off did, and no
marker. It inserted no tap, took out 1 hold buffer, inserted 69 buffers in
56 nets for slew and 84 hold buffers, and resized 12 cells (repair's
estimate: +10.3 ps); the largest move was 8.6 um. With 42,294 nets held,
the router routed 333 nets: 723 markers after the first pass (5 min), then
38, 23, 8, 8 and 6, and still 6 after the tenth pass, at one to two minutes
a pass. It was stopped.

E16 repeated E15 with a pass limit of 12 and further rounds in which the
held nets named by a marker would be routed too. Its first round matched
E15 and ended with 6 markers: five shorts on M2 and M6 between new nets and
held nets, and one on M6 between ``net11504`` and engine 4's west edge.
OpenROAD then stopped with signal 11 at the end of ``detailed_route``,
before its second round. A test session on D5's database, with four nets
routed, the rest held and one router pass, stopped the same way, also with
the held wires left out of the global wire. So this OpenROAD build's
detailed router cannot finish with signal nets marked special. No
database came out of E15 or E16. The changes were not committed; the ECO
stage stays as E12 left it. Routing the touched nets in a separate
session, from a DEF in which the held nets are special, and copying their
wires back is the next step; it has not been tried.

E17: threshold-voltage swaps on D6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

D6's remaining setup misses are small, so E17 tried an ECO that only swaps
cells between the kit's threshold-voltage flavours, which share their
layout and pins, so that no cell moves and no wire should change. The
script (committed in 1442c67 as ``flow/bagworm_spec/eco_vt.tcl``, taken
out again after E17b and put back with E17c's fix, below) extracts the routed database as the ECO stage
does, runs ``repair_timing -setup -sequence vt_swap -skip_last_gasp``,
checks that no cell moved or changed its footprint, and saves
``8_eco.odb``. It ran by hand on a copy of D6's build
at 12 threads; ``flow/bagworm_spec/final.tcl`` and ``flow/abstract.tcl``
then streamed it and wrote its views, and ``signoff run --only
timing,routing`` judged it from a separate checkout whose ``build`` pointed
at that copy.

Four tries were needed:

- The first stopped with signal 11 in the first swap: ``dbInst::swapMaster``
  calls the global router's callback, which crashes unless an incremental
  global route has been started.
- The second started one. Its repair resized 9 cells (8 swaps and one
  size-up from ``repair_timing``'s last-gasp phase, which later tries skip),
  and a loop that then tried slower flavours on the two hold paths stopped
  the session with signal 6 in ``get_property`` of a path end. That loop was
  dropped: hold is not repaired by this script.
- The third (E17a) ended the incremental global route after the swaps. Its
  repair took setup from -20.9 to +11.3 ps on the flow's extraction with 13
  swaps, but its partial sign-off failed ``routing`` and ``parasitics``:
  27 nets open, the nets of the swapped cells, since ending the incremental
  global route took their wires off.
- The fourth (E17b) does not end it. It swapped the same 13 cells
  (``router_cfg_wdata[6]_reg``, ``spine_repeater729`` and ``732``,
  ``spine_tap10434`` and ``10647``, ``place2857``, ``place2469``,
  ``place2470``, ``fanout10837``, ``fanout10841``, ``_35117_``,
  ``_35118_`` and ``_35656_``, each to its ``_SL`` flavour) with the same
  figures, and its partial sign-off failed the same way: the same 27 nets
  open (``gain_wdata[6]``: ``router_cfg_wdata[6]_reg/D`` on V1 does not
  reach ``_34954_/Y``), ``parasitics`` failing on them, and hold reading
  -25.3 ps at FF with those nets unannotated (D6: -0.9 ps).

So swapping a cell's master on the routed database leaves the wires of its
nets open at sign-off in this OpenROAD build, with or without ending the
incremental global route; D6's own swaps, made before the global route,
left none. The script's guard checks positions and footprints only, and
its after-report read +11.3 ps because the swapped nets kept the
parasitics extracted before the swaps, so neither saw the opens; an ECO
needs an open-net check after its edits. The script was taken out of the
flow, since it broke the layout. Re-extracting the swapped nets and
checking their connectivity after the swaps, or reconnecting their wires,
was the next step.

E17c copies every signal wire aside before the swaps (as the ECO's
extraction does) and gives each net that lost its wire the copy back
afterwards. Its report names the 27 nets whose wires it restored (among
them ``gain_wdata[6]``, ``spine_route729``, ``spine_route731`` and
``spine_route732``), and the same 13 swaps gave the same figures on the
flow's extraction. Its partial sign-off (``--only timing,routing``):

- ``routing`` and ``parasitics`` pass;
- setup passes at every corner: +11.3 ps at SS, +138.2 ps at TT,
  +184.7 ps at FF;
- hold misses at FF by 0.9 ps on D6's 2 endpoints (the script does not
  repair hold); SS +6.7 ps and TT +4.1 ps pass;
- the same 17 slew misses on ``net3624``.

Its verdict line::

    SIGNOFF PARTIAL bagworm_spec (not signed off): 7 passed; open: slack, electrical; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

The script is committed again with that fix as
``flow/bagworm_spec/eco_vt.tcl``, run by ``make top-eco
top_ECO_SCRIPT=flow/bagworm_spec/eco_vt.tcl``; E17c ran its content by
hand, not through make. E17c had no whole sign-off.
