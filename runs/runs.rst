Runs
====

Each row is one flow run that decided something. Setup is at the slow corner
(SS, 0.63 V, 100 C) with the ``func`` constraints, and the SRAMs' typical-only
views are derated by 10%, so every figure on an SRAM path is an estimate.
Placement runs are timed with ideal clocks and give hold before any hold
repair. Clock-tree runs give estimates from placement after their hold
repair, and global-route runs estimates from the global route. Routed runs
marked *sign-off* give the figures of ``signoff`` on extracted parasitics,
with hold at the worst corner (FF). Overflow is the global router's total, and
DRC the violations that sign-off's deck judges. Area is the standard-cell area
without taps, fill and macros. The top's figures rest on the engine's timing
views.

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
   * - P10
     - ``zoom_engine``
     - placement, 178 um wide, one level of clock gating
     - -0.4
     - -0.4
     - -12.0
     -
     -
     - 4,060
     - Engine clock tree
   * - P11
     - ``zoom_engine``
     - placement, 183 um wide
     - 0 (+1.8)
     - 0
     - -12.5
     -
     -
     - 4,060
     - Engine clock tree
   * - C2
     - ``zoom_engine``
     - clock tree, stock on one gate level
     - -9.4
     - -261.5
     - -94.1
     -
     -
     - 4,403
     - Engine clock tree
   * - C3
     - ``zoom_engine``
     - clock tree, gates on the root, balanced by script
     - -8.3
     - -16.1
     - -19.5
     -
     -
     - 4,360
     - Engine clock tree
   * - C6
     - ``zoom_engine``
     - clock tree as in the flow
     - +3.4
     - 0
     - -12.4
     -
     -
     - 4,332
     - Engine clock tree
   * - R1
     - ``zoom_engine``
     - route, no ECO, sign-off timing
     - -12.4
     - -35.2
     - -22.5
     - 0
     - 0 router markers, deck not run
     - 4,411
     - Engine route, ECO and final
   * - R2
     - ``zoom_engine``
     - final, sign-off
     - -17.0
     - -222.7
     - -13.2
     - 0
     - 0
     - 4,358
     - Engine route, ECO and final
   * - R3
     - ``zoom_engine``
     - final, sign-off
     - -20.9
     - -343.4
     - -7.2
     - 0
     - 0
     - 4,376
     - Engine route, ECO and final
   * - R4
     - ``zoom_engine``
     - ECO again with shared input hold, sign-off
     - -6.1
     - -15.0
     - +9.6
     - 0
     - 0
     - 4,373
     - Engine route, ECO and final
   * - R5
     - ``zoom_engine``
     - ECO again, setup fault below the margin, sign-off
     - -3.7
     - -12.4
     - +9.7
     - 0
     - 0
     - 4,374
     - Engine route, ECO and final
   * - R8
     - ``zoom_engine``
     - ECO again, SLVT flavour on buffers of short paths, sign-off
     - -1.1
     - -1.9
     - +9.3
     - 0
     - 0
     - 4,374
     - Engine route, ECO and final
   * - R9
     - ``zoom_engine``
     - ECO again with a setup margin of 15 ps, sign-off (not kept)
     - -3.1
     - -8.5
     - +9.7
     - 0
     - 0
     - 4,376
     - Engine route, ECO and final
   * - R10
     - ``zoom_engine``
     - whole flow by make from the frozen RTL, sign-off PASS
     - +3.1
     - 0
     - +8.2
     - 0
     - 0
     - 4,400
     - Engine route, ECO and final
   * - P5
     - ``bagworm_spec``
     - placement after the shared column buses
     - 0 (+11.7)
     - 0
     - +10.0
     -
     -
     - 5,354
     - Top global route, clock trunk and route
   * - G4
     - ``bagworm_spec``
     - global route, stopped at iteration 29
     -
     -
     -
     - 9,773 (3-iteration trial)
     -
     - 5,354
     - Top global route, clock trunk and route
   * - P6
     - ``bagworm_spec``
     - placement, south band in a region
     - -279.3
     - -5,044
     - +1.9
     - 517,730 (3-iteration trial)
     -
     - 6,526
     - Top global route, clock trunk and route
   * - P7
     - ``bagworm_spec``
     - placement, band region with free station gates (stopped)
     -
     -
     -
     -
     -
     -
     - Top global route, clock trunk and route
   * - P8b
     - ``bagworm_spec``
     - placement, soft blockages over the row gaps
     - 0 (+13.6)
     - 0
     - +10.1
     - 0
     -
     - 5,354
     - Top global route, clock trunk and route
   * - G5
     - ``bagworm_spec``
     - global route of the P8b floorplan
     - -0.3
     - -0.3
     - +3.2
     - 0
     -
     -
     - Top global route, clock trunk and route
   * - C7
     - ``bagworm_spec``
     - clock trunk and register taps
     - 0 (+6.3)
     - 0
     - +3.6
     -
     -
     - 6,018
     - Top global route, clock trunk and route
   * - R6
     - ``bagworm_spec``
     - route
     - -7.6
     - -21.8
     - +1.6
     - 0
     - 0 router markers
     - 6,074
     - Top global route, clock trunk and route
   * - R7
     - ``bagworm_spec``
     - final without ECO, sign-off
     - -77.1
     - -4,914
     - -31.5
     - 0
     - not judged (deck stopped)
     - 6,074
     - Top global route, clock trunk and route
   * - C8
     - ``bagworm_spec``
     - clock tree on the placement of the frozen netlist (R10 views)
     - +13.0
     - 0
     - +5.0
     -
     -
     - 5,865
     - Top rebuild from the frozen RTL
   * - G6
     - ``bagworm_spec``
     - route stage's global route on C8, stopped
     -
     -
     -
     - not converged in 4 rounds
     -
     -
     - Top rebuild from the frozen RTL
   * - G7
     - ``bagworm_spec``
     - global route without the roots' double spacing, 15% of tracks held back
     -
     -
     -
     - 0
     -
     -
     - Top rebuild from the frozen RTL
   * - R11
     - ``bagworm_spec``
     - route (repair before global route), final without ECO, sign-off
     - -1,223
     - -189,600
     - -75.2
     - 0
     - 0 (390 windows)
     - 5,888
     - Top rebuild from the frozen RTL
   * - R12
     - ``bagworm_spec``
     - ECO trial on R11 (scratch, unfinished reroute, not kept)
     - -626 (repair estimate)
     -
     -
     -
     -
     -
     - Top rebuild from the frozen RTL
   * - G8
     - ``bagworm_spec``
     - global route of R11's placement, ``-resistance_aware`` (scratch)
     - -274.5
     - -7,032
     - -21.4
     - 0
     -
     -
     - Causes of R11's misses
   * - C9
     - ``bagworm_spec``
     - tree on R11's placement, gates' taps by region
     -
     -
     -
     -
     -
     -
     - Causes of R11's misses
   * - E3
     - ``bagworm_spec``
     - ECO trial on R11 keeping untouched wires (scratch, stopped)
     - -626 (repair estimate)
     -
     - -40.4 (repair estimate)
     -
     -
     -
     - Causes of R11's misses
   * - E4
     - ``bagworm_spec``
     - ECO trial on R11 with a new global route (scratch, not kept)
     - -704.7 (flow's extraction)
     - -12,371
     - -42.4
     - 0
     -
     -
     - Causes of R11's misses
   * - R13
     - ``zoom_engine``
     - ``make signoff`` from an empty build, sign-off
     - +3.1
     - 0
     - +8.2
     - 0
     - 0
     - 4,400
     - Both levels from an empty build (R13)
   * - R13
     - ``bagworm_spec``
     - ``make signoff`` from an empty build, route, ECO, final, sign-off
     - -617.1
     - -39,890
     - -27.9
     - 0
     - 0 (390 windows)
     - 5,985
     - Both levels from an empty build (R13)
   * - E5
     - ``bagworm_spec``
     - reroute of the two nets with markers on R13's ECO database (scratch)
     -
     -
     -
     -
     -
     -
     - Both levels from an empty build (R13)
   * - R14
     - ``zoom_engine``
     - ``make engine-abstract`` from an empty build on a new machine, sign-off
       with ``--record``
     - +3.1
     - 0
     - +8.2
     - 0
     - 0
     - 4,400
     - Both levels on a new machine (R14)
   * - R14
     - ``bagworm_spec``
     - ``make top-final THREADS=14`` from an empty build, route, ECO, final,
       sign-off with ``--record``
     - -520.2
     - -25,467
     - -32.7
     - 0
     - 0 (390 windows)
     - 5,963
     - Both levels on a new machine (R14)
   * - S2
     - ``bagworm_spec``
     - R15: ``make top-route``, then ``make top-final top_FINAL_SOURCE=7_route``
       at the pinned 12 threads, sign-off with ``--record``; engine of R14
     - -99.4
     - -2,467
     - -13.8
     - 0
     - 0 (390 windows)
     - 6,089
     - The top with planned spine routes (R15)
   * - D1
     - ``bagworm_spec``
     - routed and guide length of the nets on R14's failing paths before the
       ECO (scratch)
     - -583.5 (flow's extraction)
     -
     - -6.2
     -
     -
     -
     - Where the top's setup misses come from
   * - X1
     - ``bagworm_spec``
     - R14's ``7_route.odb`` on placement and global-route estimates against
       extraction, per layer and per net (scratch)
     - +11.3 (placement), -196.2 (global route), -583.5 (extraction)
     -
     -
     -
     -
     -
     - Parasitic estimates against extraction on the routed top (R14)
   * - D2
     - ``bagworm_spec``
     - the global router's capacity over the engines; probe nets on R14's
       ``6_cts.odb`` (scratch)
     -
     -
     -
     - 0
     -
     -
     - Why the global router went around the engines (D2)
   * - T1
     - ``bagworm_spec``
     - route stage on R14's ``6_cts.odb`` with M8 held back (5 threads),
       stopped at detailed routing by DRT-0510
     -
     -
     -
     - 0
     -
     -
     - Why the global router went around the engines (D2)
   * - T2
     - ``bagworm_spec``
     - floorplan with planned spine routes, placement (4 threads) and global
       route with M8 held back (scratch)
     - -20.5 (placement, ideal clocks)
     -
     -
     - 0
     -
     -
     - Planned spine routes (T2)
   * - C10 to C12
     - ``bagworm_spec``
     - clock-tree stage on R14's ``5_place.odb`` (2 threads): trunk steps,
       scan delay cells (scratch)
     - -3.5 (C12)
     -
     - +8.8 (C12, R14's scan endpoints)
     -
     -
     -
     - Hold, the stream's ready input and clock skew after R14
   * - W1 to W5
     - ``bagworm_spec``
     - the top's grid rebuilt on R14's ``9_final.odb``, sign-off's IR check
       (``--only ir``)
     -
     -
     -
     -
     -
     -
     - Top supply grid for the IR-drop share (IR 1.01% and 1.19%)
   * - E6
     - ``bagworm_spec``
     - incremental ECO on R14's ``7_route.odb`` (4 threads), stopped after
       2 h 14 min with 1,623 router markers
     - -583.5 (before)
     -
     - -6.2 (before)
     -
     -
     -
     - ECO stage: wires kept, library shared (E6)
   * - P1
     - ``bagworm_spec``
     - reading of R15's failing endpoints on its final database and SPEF
       (OpenROAD, SS and FF)
     - -99.4
     -
     - -13.8
     -
     -
     -
     - The paths behind R15's setup misses (probe P1)
   * - E8a to E8c
     - ``bagworm_spec``
     - targeted ECO on R15's ``7_route.odb`` (6 threads): E8a stopped in the
       incremental global route (GRT-0232, detoured nets rerouted), E8b in
       detailed routing (DRT-1231, retry found no net); E8c stopped in the
       second pass of detailed routing (1,969 markers) to leave memory to the
       release run
     - +1.7 (after repair, flow's extraction)
     -
     -
     - 14 (M6, E8b, E8c)
     -
     -
     - Targeted ECO at the causes of R15's misses (E8)
   * - R16
     - both
     - release 1.0: ``make signoff`` from a clean clone with an empty build
       folder (engine 8, top 12 threads), top streamed without its ECO;
       ``make handoff RUN=R16``; *sign-off*
     - -88.3 (top); +3.1 (engine)
     - -4,048.9 (top)
     - -11.1 at SS, -6.9 at FF (top); +8.2 (engine)
     - 0
     - 0
     - 6,088.9 (top); 4,399.9 (engine)
     - Release 1.0 (run R16)
   * - E9
     - ``bagworm_spec``
     - the committed top ECO on R16's ``7_route.odb`` (12 threads): 3,004
       and 358 markers after the router's first two passes, then DRT-1231 at
       the start of the third; the retry began the route again and was stopped
       60% into its first pass
     - -88.3 (before)
     -
     - -11.1 (before)
     - 16
     -
     -
     - Targeted ECO at the causes of R15's misses (E8)
   * - P12
     - ``bagworm_spec``
     - reading of R16's routed database and of the ECO's database before its
       detailed route: access points, planned segments' layers, straps
     -
     -
     -
     -
     -
     -
     - Probe P12: where DRT-1231 and the detours come from
   * - E10, E11
     - ``bagworm_spec``
     - the top ECO on a copy of R16's build with every wire taken off (E10),
       and with M7 trunks for 14 detoured segments (E11); stopped in pin
       access and in the second router pass (13,176 markers after the first)
     - -88.3 (before)
     -
     - -11.1 (before)
     - 16
     -
     -
     - E10 to E13: every net from its guides, and planned trunks
   * - E12
     - ``bagworm_spec``
     - ``make top-eco`` on a copy of R16's build (12 threads): every wire off,
       244 planned trunks; 61 router passes
     - -734.3 (after, flow's extraction)
     - -8,122.1
     - -11.8 (after)
     - 16 (M6 15, M7 1)
     - 22 router markers
     -
     - E10 to E13: every net from its guides, and planned trunks
   * - E13
     - ``bagworm_spec``
     - as E12, with taller end stacks and no resistance-aware layer
       assignment, in a scratch folder; stopped in its fourth router pass
       (1,553 markers after the third)
     -
     -
     -
     - 16 (M6 15, M7 1)
     -
     -
     - E10 to E13: every net from its guides, and planned trunks
   * - D3
     - ``bagworm_spec``
     - the route stage from R16's ``6_cts.odb`` (12 threads) with planned
       trunks after its global route, in a scratch folder; read with the
       ECO's extraction
     - -82.0
     - -3,723.1
     - -4.3
     - 0
     - 3 router markers
     -
     - D3: the planned trunks in the route stage
   * - C13, C14
     - ``bagworm_spec``
     - ``make top-cts`` on a copy of R16's build: reach buffers on buffer
       nets only, scan inputs with delay cells of their own, at a 15 ps
       (C13) and a 5 ps (C14) margin
     - -5.6 (both)
     -
     - +2.4, +2.2
     -
     -
     - 6,403 (C13), 6,091 (C14); hold buffers 11.7% and 7.2%
     - The clock gate's reach buffer and scan hold (C13, C14)
   * - D4
     - ``bagworm_spec``
     - the route stage on C14's clock tree with 409 planned segments and
       stacks cut to their pins; stopped in its fifth router pass (5,030
       markers after the fourth)
     - -55.1 (repair, placement estimate)
     -
     -
     - 0
     -
     -
     - D4 and D5: the route stage on the new clock tree
   * - D5
     - ``bagworm_spec``
     - the route stage on C14's clock tree with 245 planned segments
       (commit e576a13), in a copy of R16's build; read with the ECO's
       extraction and by ``signoff run --only timing,routing`` (no whole
       sign-off)
     - -46.2 (sign-off, 102 endpoints)
     - -2,022.4 (flow's extraction)
     - +2.5 (sign-off, FF)
     - 0
     - 4 router markers (M6 shorts; routing check fails)
     -
     - D4 and D5: the route stage on the new clock tree
   * - D6
     - ``bagworm_spec``
     - the route stage with station taps and stacks clear of the engines,
       491 planned segments (commit 0eb6cd0), in a copy of D5's build on
       C14's clock tree; read by ``signoff run --only timing,routing`` (no
       whole sign-off)
     - -20.9 (sign-off, 17 endpoints)
     - -114.8 (sign-off)
     - -0.9 (sign-off, FF, 2 endpoints)
     - 0
     - 0 router markers; 17 slew misses, all on ``net3624``
     -
     - D6: station taps in the gaps, stacks clear of every engine gcell
   * - E14 to E16
     - ``bagworm_spec``
     - the ECO with station taps and only the touched nets routed, the rest
       held as special nets, on copies of D5's (E14) and D6's (E15, E16)
       builds; not committed. E14 and E15 stopped in their router; E16
       stopped with signal 11 at the end of the router's first round
     - -20.9 (E15 and E16, before)
     -
     - -0.9 (E15 and E16, before)
     -
     - E15: 6 markers after ten passes; no database
     -
     - E14 to E16: routing only the touched nets
   * - D6 (whole)
     - ``bagworm_spec``
     - ``signoff run`` of D6's outputs, whole, against the release's engine
     - -20.9 (17 endpoints)
     - -114.8
     - -0.9 (FF, 2 endpoints)
     - 0
     - drc, lvs, ir and 24 more pass; slack and electrical open; record fails
     -
     - D6: station taps in the gaps, stacks clear of every engine gcell
   * - E17
     - ``bagworm_spec``
     - threshold-voltage swaps only on a copy of D6's build, four tries (E17a,
       E17b: 13 swaps); partial sign-off
     - +11.6 (sign-off, with 27 nets open)
     -
     - -25.3 (sign-off, FF)
     -
     - routing and parasitics fail: 27 open nets of the swapped cells
     -
     - E17: threshold-voltage swaps on D6
   * - E17c
     - ``bagworm_spec``
     - threshold-voltage swaps with the swapped nets' wires restored, on a
       copy of D6's build; partial sign-off
     - +11.3 (sign-off)
     -
     - -0.9 (sign-off, FF, 2 endpoints)
     -
     - routing passes; 17 slew misses on ``net3624``
     -
     - E17: threshold-voltage swaps on D6
   * - E18
     - ``bagworm_spec``
     - ECO that routes only its touched nets (``eco_incr.tcl``) on a copy
       of D6's build: 98 swaps, 1 buffer, 2 nets routed; flow's extraction
     - +11.2
     - 0.0
     - +3.5
     -
     - 0 markers; no slew, capacitance or fanout miss
     -
     - E18: an incremental ECO that routes only the nets it touches
   * - E18n
     - ``bagworm_spec``
     - the same ECO on E18's output: "nothing to fix" branch, routed design
       unchanged
     - +11.2
     -
     - +3.5
     -
     -
     -
     - E18: an incremental ECO that routes only the nets it touches
   * - R17
     - both
     - ``make signoff`` at 44c698b on D6's build (stages to the route
       current, not from an empty folder): ECO, final, views, both
       sign-offs, own checks; stopped before the top's drc and mutants
       finished
     - +11.2 (sign-off)
     -
     - +1.8 (flat, FF)
     -
     - engine ``SIGNOFF PASS``; top routing fails on 5 corner-spacing
       markers between ECO wires and held ones; skew 122.3 ps
     -
     - R17: ``make signoff`` with the incremental ECO
   * - E18c
     - ``bagworm_spec``
     - the ECO with a check of the touched nets' area after each round, on
       a copy of D6's build: 3 rounds, 8 nets routed; flow's extraction
     - +11.1
     - 0.0
     - +3.5
     -
     - no marker on a touched net; no electrical miss
     -
     - R17: ``make signoff`` with the incremental ECO
   * - R18
     - both
     - ``make signoff`` at 802c628 on D6's build (not from an empty
       folder), with the ECO's check rounds
     - +11.1 (flat, SS)
     - 0.0
     - +1.8 (flat, FF)
     -
     - ``SIGNOFF PASS`` at both levels; own checks pass but for skew
       over both levels, 122.2 ps
     -
     - R18: ``make signoff`` after the check rounds
   * - R19
     - both
     - ``make signoff`` from an empty build folder at ce025d2 (clean clone);
       the session ended in the top's last sign-off check
     - +10.1 (flat, SS)
     - 0.0
     - -4.7 (flat, FF)
     -
     - engine ``SIGNOFF PASS``; top routing fails on 5 corner-spacing
       markers, every other printed check passes; skew 131.1 ps
     -
     - R19: ``make signoff`` from an empty build folder
   * - T3
     - ``zoom_engine``
     - the tree trimmed (skipping, then padding), clock-tree stage to final
       on R18's placement (not committed)
     - -15.9
     - -15.9
     - +8.2
     -
     - 0 markers; sinks 210.8-246.1 ps routed (R18 201.4-251.7)
     -
     - Trim of the engine's tree (T1 to T6, R20)
   * - R20e
     - ``zoom_engine``
     - ``make engine-abstract`` from the floorplan at bc9e20c: trimmed tree,
       one-gate port registers in the pin band, pin buffers moved
     - -0.1 (ECO)
     -
     - +0.1 (ECO)
     -
     - ``SIGNOFF PASS`` (setup +5.2, hold +0.07, sign-off); sinks
       197.0-241.4 ps routed
     -
     - Trim of the engine's tree (T1 to T6, R20)
   * - C20a-g
     - ``bagworm_spec``
     - clock-tree stage alone on R19's placement: the core flops trimmed
       round their target
     -
     -
     -
     -
     - core flops 461.7-526.2 to 477.4-526.3 ps (C20g, estimate)
     -
     - Trim of the core flops (C20a to C20g)
   * - R20t
     - ``bagworm_spec``
     - ``make signoff`` at bc9e20c on R20's engine, top from its floorplan:
       clock-tree stage
     - +1.7
     - 0.0
     - +3.6
     -
     - core flops 481.6-522.7 ps (R19's stage 453.5-504.1 ps), estimate
     -
     - Trim of the core flops (C20a to C20g)
   * - R21e
     - ``zoom_engine``
     - ``make -j3 signoff`` from an empty build folder at e310224 (flow of
       bc9e20c and 3d4a8f9): engine to its views and sign-off
     - -0.1 (ECO)
     -
     - +0.1 (ECO)
     - 0
     - ``SIGNOFF PASS`` (28 passed; setup +5.2, hold +0.07, sign-off),
       the same figures as R20e
     - 4,365.9
     - R21: the mended RTL from an empty build folder
   * - R21t
     - ``bagworm_spec``
     - the same run, the top again from its synthesis at 00dd53f (the
       crossing's assertion): clock-tree stage
     - -13.2
     -
     - +3.2
     -
     - core flops 482.0-519.3 ps, spread with the engines 39.2 ps, estimate
     -
     - R21: the mended RTL from an empty build folder
   * - R21t
     - ``bagworm_spec``
     - the same run, resumed from the route stage in the next session:
       route, ECO, final, sign-off and own checks
     - +15.9 (sign-off)
     - 0.0
     - +3.3 (sign-off, FF)
     - 0
     - 0 markers; sign-off failed only on the pending row of routing, with
       nothing under it; own checks all pass but the skew over both levels
       (130.8 ps)
     - 6,312.9
     - R21: the mended RTL from an empty build folder
   * - R21s
     - both
     - ``make -j3 signoff SIGNOFF_FLAGS=--record THREADS=8
       ENGINE_SIGNOFF_THREADS=4`` on R21's build at 03691ec, after the
       pending rows of routing and flat timing were removed; no stage was
       built again
     - +15.9 (sign-off, top); +5.2 (engine)
     - 0.0
     - +3.3 (top, FF); +0.07 (engine)
     - 0
     - ``SIGNOFF PASS zoom_engine`` (28 passed) and ``SIGNOFF PASS
       bagworm_spec`` (29 passed); own checks all pass but the skew over
       both levels (130.8 ps); figures equal to R21's
     - 6,312.9 (top)
     - R21: the mended RTL from an empty build folder
   * - R22a
     - ``bagworm_spec``
     - ``make -j3 signoff`` on R21's build at 2232bcd (the tag advanced only
       after a send, four bits): the top from its synthesis to its route
       stage; the ECO stopped on a pin name (mended in eca60fe), then ended
       with hold -0.6 ps at FF on four scan inputs (sign-off's slack alone
       read the same)
     - +9.8 (ECO)
     -
     - -0.6 (ECO)
     - 0
     - 0 markers after the route; the ECO's three check rounds routed nine
       nets to 0 markers
     -
     - R22: the committed tag moved on only after a send
   * - R22
     - both
     - ``make -j3 signoff SIGNOFF_FLAGS=--record THREADS=10
       ENGINE_SIGNOFF_THREADS=4`` at eca60fe (the bench as committed in ea6e0e3) on R22a's build: the top from
       its route stage with scan inputs mended to 10 ps, ECO, final and the
       whole sign-off of both levels
     - +11.4 (sign-off, top); +5.2 (engine)
     - 0.0
     - -0.9 (top, FF); +0.07 (engine)
     - 0
     - ``SIGNOFF PASS zoom_engine`` (28 passed) and ``SIGNOFF FAIL
       bagworm_spec``: slack fails on hold at FF (-0.9 ps, two scan inputs
       of ``captured_high``), the other 28 pass; own checks: flat timing
       (-0.9 ps at FF) and the skew over both levels (123.9 ps) fail, the
       rest pass
     - 6,351.1 (top)
     - R22: the committed tag moved on only after a send
   * - R23e
     - ``zoom_engine``
     - ``make -j3 signoff SIGNOFF_FLAGS=--record THREADS=10
       ENGINE_SIGNOFF_THREADS=4 RUN=R23`` from an empty build folder at
       e091b45 (route stage: scan inputs to 5 ps; ECO: delay cells where
       hold stays under 0 ps): engine to its views and sign-off
     - -0.1 (ECO)
     -
     - +0.1 (ECO)
     - 0
     - ``SIGNOFF PASS zoom_engine`` (28 passed; setup +5.2, hold +0.07,
       sign-off), the figures of R21e
     - 4,365.9
     - R23: the tag mend laid out from an empty build folder
   * - R23a
     - ``bagworm_spec``
     - the same run: the top from its synthesis to its ECO and final stage;
       then ``signoff run --only slack,electrical``
     - +10.5 (ECO and sign-off)
     - 0.0
     - 0.0 (ECO); +0.05 (sign-off, FF)
     - 0
     - 0 markers after the route (263 scan delay cells); the ECO swapped
       255 cells and added none; electrical failed on ``_50842_/Y``
       (596 ps at SS against 320), a driver's own pin that the ECO's slew
       step left to its report
     -
     - R23: the tag mend laid out from an empty build folder
   * - R23
     - both
     - ``make -j3 signoff SIGNOFF_FLAGS=--record THREADS=10
       ENGINE_SIGNOFF_THREADS=4 RUN=R23`` at 6eb4bd2 on the same build:
       the top's ECO again from its routed database (one slew buffer at
       the driver of ``engine_smp_data[3]``), final, views and the whole
       sign-off of both levels; then ``make handoff RUN=R23``
     - +10.5 (sign-off, top); +5.2 (engine)
     - 0.0
     - +0.05 (top, FF); +0.07 (engine)
     - 0
     - ``SIGNOFF PASS zoom_engine`` (28 passed) and ``SIGNOFF PASS
       bagworm_spec`` (29 passed); own checks all pass but the skew over
       both levels (121.4 ps), so ``make signoff`` exits 2; flat timing
       passes (hold 0.0 ps at FF)
     - 6,285.8 (top)
     - R23: the tag mend laid out from an empty build folder

The benches, coverage and mutants are recorded in
Benches, coverage and mutants.

Runs P2, G1, P4, G2 and G3 were made from the tree of commit 532495e; S1, P1 and
P3 from earlier trees of the same day, as their records say. Runs from P10 and
P5 on were made from the RTL of commit 89f097a, with the flow scripts as they
were committed after them, except where the records name a change made by
hand. Flat timing across both levels, from the project's own scripts, is in
the record Own checks on the final outputs.
