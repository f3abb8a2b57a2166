Top supply grid for the IR-drop share (W1 to W5)
================================================

Run R14's sign-off read a static drop of 3.57% on ``VDD`` and 3.29% on
``VSS`` at the top, against the top's share of 2%. With the engine's own
0.52% and 0.65% the two levels came to 4.09% and 3.95%, against 3%. These
trials find where the drop sits and redesign the top's M7 to M9 and its bump
feed points. All of them ran on R14's final database, not on a new layout.

Method
------

Each trial is a scratch OpenROAD session on a copy of R14's ``9_final.odb``,
one thread each and at most three at a time. It removes the supply nets'
special wires and pins, runs ``flow/bagworm_spec/pdn.tcl`` with the trial's
POWER GRID settings through ``pdngen``, and then runs ``analyze_power_grid``
with sign-off's sheet and via resistances, each instance's power from R14's
workload, and the trial's feed points as 1.6 um squares on M9. A trial with a
layer made ideal scales that layer's resistance by 0.001. The set-up read
R14's grid back exactly as sign-off did (W1b), so the trials are calibrated
against the sign-off figure::

    W1b (R14 grid)  VDD  Worstcase IR drop: 2.50e-02 V   Percentage drop  : 3.57 %
    R14 sign-off    VDD  3.5679 % (at most 2), 25 mV at u_engine3 (91.709, 438.643)
    W1b (R14 grid)  VSS  Worstcase IR drop: 2.30e-02 V
    R14 sign-off    VSS  3.2903 % (at most 2), 23 mV at u_engine7 (288.553, 439.493)

The first trials read the instance powers with their names' brackets still
escaped, so 7,085 instances of the south band (11.6 mW) had no power and the
total was 271 mW. The worst drop of W1 was at an engine and did not change.
W1 and W5 were repeated with the full 283 mW (W1b, W5b). W1b equals the
sign-off run in its worst and its average drop on both rails (4.54 mV and
8.20 mV). W3 and W4 stand at 271 mW, where only the engines' figures, which
did not move, are compared.

Each trial took about 1.5 minutes, or 3.5 with the grid rebuilt. The grid
of W5 was then judged by ``signoff run --only ir`` in a separate worktree
(below).

Cause
-----

In R14 the drop was nearly the same at all eight engines (22.8 to 25.0 mV on
``VDD``), not only at the top row. Trials with one group of layers made
ideal split it as follows (``VDD``, worst engine, at 271 mW):

.. list-table::
   :header-rows: 1

   * - Layers made ideal
     - Worst drop (mV)
   * - none (W1)
     - 25.0
   * - V6, V7, V8
     - 23.9
   * - M7
     - 19.8
   * - M8, M9
     - 13.2
   * - M7, M8, M9, V6, V7, V8
     - 6.6 (engines 5.6 west, 6.6 east)
   * - the same and M6
     - 5.3 (engines 0.03, the rest in spine cells)

Sign-off does not spread an engine's current over its area. It sinks it at
the middle of each M6 supply pin, 91.48 um from the engine's west edge, so
each engine's 45 mA converges on one vertical line. With everything above M6
ideal, the 5.6 and 6.6 mV left at the engines are the 0.288 um pins between
that line and the nearest M7 strap, which R14's offset put 2.4 um (west) and
3.05 um (east) away. M8 carried the current sideways from the bump columns to
that line on a few 1.6 um straps. The largest current in R14's ``VDD`` grid
was in one of them, leaving the bump column at x = 72.5 um toward the west
engines' line::

    M8,73.1270,466.1270,M8,79.1180,465.9680,4.677e-03

The bump grid in the configuration had also been centred on the plan's
370 x 481 um outline, not on the die (380.16 x 495.72 um), so the last
57 um of the east edge had no ``VDD`` column.

Fix
---

- M7 keeps its width (0.544 um, the widest in the kit's width table) and
  pitch, so 87% of its tracks over the engines stay free. Its offset moves
  from 2.0 to 5.064 um, which puts a strap of each rail within 0.01 um of the
  engines' middle line in one column and within 0.66 um in the other.
- M8 becomes a mesh of 2.0 um straps, ``VDD`` and ``VSS`` alternating 1.0 um
  apart (6.0 um per rail).
- The bumps stand on a 25 um grid centred on the die, 14 columns from
  x = 27.58 um and 20 rows from y = 10.36 um, ``VSS`` at even and ``VDD`` at
  odd indices. Each rail keeps a bump every 50 um, offset 25 um from the
  other rail, and now has 70 bumps (63 ``VSS`` and 70 ``VDD`` before).
- Under every pad stand four 2.0 um M9 straps of its rail, 2.4 um apart, in
  place of one 1.6 um strap and a second one 12.5 um away. Each is fed at
  three points, so a bump has twelve.
- ``flow/bagworm_spec/pdn.tcl`` is unchanged, since its loops take the new
  lists of straps.
- ``scripts/bump_sources.py`` writes the ``[power]`` sources from the POWER
  GRID settings. It stops on a missing or doubled setting and on a
  ``bump_nets`` that does not name both rails, as seen on two bad copies of
  the settings.

The column phase is chosen for the engines' middle lines. In both engine
columns the line lies 10 um from a column of one rail and 15 um from a
column of the other, and the rail with the farther column is the one whose
M7 strap sits on the line. W4, with the grid's first ``VDD`` column at
x = 15.08 um, put both lines 2.5 um from a ``VSS`` column and 22.5 um from a
``VDD`` one.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from the one before
     - VDD
     - VSS
   * - W1
     - R14's grid and feed points
     - 25.0 mV (3.57%)
     - 23.0 mV (3.29%)
   * - W2
     - M7 offset 5.064, M8 mesh, bumps from (15.08, 10.36) um with ``VDD``
       first, five M9 straps at 3.0 um under each pad
     - did not run: pdngen kept only three of the five straps, and the
       solver refused the unconnected feed points (PSM-0069); 3.2 um gave the
       same
     -
   * - W3
     - three M9 straps at 6.4 um
     - 7.44 mV (1.06%)
     - 6.27 mV (0.90%)
   * - W4
     - four M9 straps at 4.4 um
     - 7.25 mV (1.04%)
     - 6.30 mV (0.90%)
   * - W5
     - bump grid from (27.58, 10.36) um with ``VSS`` first
     - 5.96 mV (0.85%)
     - 6.91 mV (0.99%)
   * - W5b
     - W5 at the full 283 mW
     - 7.18 mV (1.03%)
     - 8.42 mV (1.20%)

Trials on W4 (``VDD``) showed what was left: with M8, M9, V7 and V8 ideal the
engines fell from 7.25 to 1.0 to 2.9 mV, with M7 ideal to 6.05 mV, and with
M6 ideal to 0.5 mV. W5 then moved the bump columns. In W5b the drop at the
engines is 4.7 to 5.8 mV on ``VDD`` and 4.6 to 5.5 mV on ``VSS``. The worst
is now in the top's own cells in the spine just north of the south band, at
(186.5, 43.5) um on ``VDD`` and (186.5, 42.7) um on ``VSS``. Those cells are
fed through the spine's M1 to M6 alone, and in W4 they still read 5.3 mV
with M7 to M9 ideal, so the grid above them cannot take that part away. The
spine's M5 and M6 are full, and more M7 straps there would take tracks from
the spine's nets.

Sign-off on W5
--------------

The grid of W5 was rebuilt on a copy of R14's ``9_final.odb`` and judged by
sign-off in a git worktree of the repository, whose ``build`` held that
database with R14's synthesized netlist, final views and engine views, and
a copy of the engine's R14 sign-off report (for the engines' 31.5 mW)::

    signoff run signoff/bagworm_spec.toml --only ir --out OUT

The run took 13 minutes, power included, and read::

    FAIL  ir           2 of 3 items passed, 802 s
      drop/VDD  pass  1.0053 % (at most 2), 7.04 mV at hold4375 (186.489, 43.47)
      drop/VSS  pass  1.1897 % (at most 2), 8.33 mV at _36436_ (186.462, 42.66)
      fail pending/*: nothing fails under the pending row bagworm_spec:ir: remove the row
      note: static, with ideal supplies: VDD at the 840 points of power.sources; VSS at the 840 points of power.sources

Both rails pass the top's share. The engines read 4.6 to 5.6 mV on ``VDD``
and 4.4 to 5.3 mV on ``VSS``, and the largest current in one segment is
4.0 mA, on an M9 strap. The check fails only because the pending
row for the top's IR drop is still listed, and that row must go with this
grid. Sign-off's figures lie 0.14 mV and 0.09 mV below the trial's (W5b),
at the same cells.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
     - W5 on R14's database
   * - top drop, VDD
     - 3.57%, 25.0 mV at ``u_engine3``
     - 1.01%, 7.04 mV at spine cells
   * - top drop, VSS
     - 3.29%, 23.0 mV at ``u_engine7``
     - 1.19%, 8.33 mV at spine cells
   * - both levels, VDD (engine 0.52%)
     - 4.09%
     - 1.53%
   * - both levels, VSS (engine 0.65%)
     - 3.95%
     - 1.84%
   * - M7 tracks over the engines held by straps
     - 13%
     - 13%
   * - bumps, VDD and VSS
     - 70 and 63
     - 70 and 70

Not checked
-----------

- No layout was built with the new grid. The trials rebuilt the grid on R14's
  routed database, where the moved M7 straps overlap some of R14's M7 signal
  wires. The drop analysis reads only the supply nets, so the figures stand,
  but routing, DRC and timing with the new straps are for the next full run.
- The kit's DRC deck was not run on the new straps. The router's checker
  (``drt::check_drc``, technology LEF rules) ran on W5's database in two
  80 um boxes, one over engines 0 and 1 and one over the spine and south
  band. It found no marker on M8, M9, V7 or V8. Against the same box on
  R14's database it found 592 new markers on M7 and 7 on M6, all where a
  moved M7 strap or its V6 via meets one of R14's signal wires, which the
  next route will avoid. The checker was first seen to report R14's known
  M4 markers at the west edge of ``u_engine4``.
- The technology LEF gives M8 a maximum width of 2.0 um and M9 none. The DRC deck names
  2,000 nm for both (M8.W.5, M9.W.5), although its sizing as written flags
  only shapes over 4 um. Both layers need 1.0 um between long wires (LEF
  spacing table and M8.S.8, M9.S.8), and the M8 mesh sits exactly at 1.0 um.
- The engines' power is R14's (31.5 mW each). The figures assume the engine
  outline (183 x 109.89 um), its pin positions and the slots of R14. A new
  outline moves the engines' middle lines and the die, and then the M7 offset
  and the bump grid must be set again.
- Current density was not judged, since the kit gives no limit.
- The grid is placed for the way sign-off loads an engine, all of its current
  on the middle line of each M6 supply pin. An engine's real current spreads
  over its area, where M7 straps stand every 10.8 um and M8 every 6 um, so the
  figure is not a bound on the drop at any one engine cell. The engine's own
  analysis covers its inside (0.52% and 0.65% in R14).
