Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each row below is a fault that they showed with a
failing case, the change we made, and the test or run that covers it. Rows R1
to R10 come from the first review and R11 to R14 from a second reading of the
plan. R15 records a change of the architecture that the top's first global
route called for, worked through the same way before its RTL was written. Severity is *serious* where the spectra or the bus can be wrong or hang
and *minor* where a margin is lost.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``rdo_ready`` and ``rdo_data`` each pass two registers. When the stream
       stops, the engine keeps launching for three more cycles, and a
       collector that counts valid and ready repeats or loses beats.
     - serious
     - ``rdo_ready`` is a launch enable with a fixed latency and every
       arriving beat is a transfer. The collector keeps an 8-entry skid FIFO
       and holds ready only while 6 entries are free, one more than the
       5-beat round trip.
     - top bench runs with random ``m_axis_tready`` and with a hold-off that
       forces an overrun, both compared bin for bin with the model
   * - R2
     - Reloading the gain table takes about 6.4 us across the crossing and
       overlaps readouts at integration length 1, so a spectrum gets old gains
       in its first bins and new ones after.
     - serious
     - A gain access reaches the engine only between spectra, so a spectrum
       uses one table, the one present when its readout starts.
     - top bench run with gain writes during readouts; each spectrum must
       match exactly one table
   * - R3
     - A channel and a shift written one after the other cross on separate
       handshakes, and an integration boundary between them gives one
       integration with a mixed, unmarked setting.
     - serious
     - Shadow registers and COMMIT send the whole set on one handshake. It is
       applied at the next integration boundary, and APPLIED gives the first
       integration that used it.
     - top bench run with COMMIT at many offsets from the boundary
   * - R4
     - A gain request raised just before ``rst_n`` falls is never
       acknowledged, ``hreadyout`` stays low for the whole core reset, and
       the stale request executes after it.
     - serious
     - The fabric side ends a core-side access with ERROR while the
       synchronized core-in-reset flag is set, and the core ignores a request
       until it has seen it low after its reset.
     - top bench run with ``rst_n`` asserted in each cycle of a gain access,
       then an access in the first cycle after
   * - R5
     - A two-flop synchronizer on ``hresetn`` keeps the slave in reset for two
       cycles after the port releases it, and AHB-Lite completes a transfer
       there with OKAY.
     - serious
     - Both resets are synchronous to their own clock at the port.
       ``hresetn`` acts directly, and ``rst_n`` passes a four-register
       pipeline whose latency the specification states.
     - top bench runs with an access in the first cycle after each reset
   * - R6
     - After ``rst_n`` alone the core runs its reset settings while the
       registers still read the host's values, and nothing resends them.
     - serious
     - Both copies have the same reset values, and after either reset the
       fabric side sends its committed set again. APPLIED shows it pending
       until it is applied, and ``hresetn`` reaches the committed copy only
       once no capture of it can be under way.
     - top bench runs with each reset alone in mid-traffic, and both at their
       minimum lengths in each cycle of a crossing; the ``settings_resets``
       run with APPLIED across each reset and ``hresetn`` in the first four
       cycles of a settings request
   * - R7
     - With the five 84 um macros side by side, four of five pin edges face
       the back of the next macro, and about 876 nets must cross the
       innermost macro on some 807 usable M6 tracks.
     - serious
     - Macros in facing pairs with logic or a pin channel in front of every
       pin edge, the rows above and below the macro row for the surplus nets,
       and the arrangement judged at global route.
     - engine global route with no overflow, congestion map in runs/
   * - R8
     - Sizing the engine from synthesis alone gives 3,329 um2 of cells at
       172 x 102 um, but the tree, repair and about five hold buffers on each
       of 594 SRAM inputs push utilization to 55 to 59%.
     - serious
     - The outline is the synthesized area times 1.15 plus the SRAM hold
       buffers (about 178 x 106 um, the top about 370 x 481 um), checked
       again after the first route.
     - utilization script on the first routed engine
   * - R9
     - One gain multiplier gives two bins a beat only every other cycle,
       which halves the readout rate and cuts the hold-off margin from about
       6,100 to 4,100 cycles.
     - minor
     - Two 32x16 gain multipliers per engine.
     - the workload's throughput figure and the hold-off run of R1
   * - R10
     - Over an engine the top has only M7, which is vertical, and the spine
       has about 770 vertical tracks for up to 1,448 station wires.
     - minor
     - Row gaps of about 6 um carry the turns into the spine, with repeaters
       in the gap rows.
     - top global route with no overflow, congestion map in runs/
   * - R11
     - The stream is stalled before software enables its receiver, engine 0
       stops mid-spectrum, and a gain write to engine 0 then waits for the
       spectrum to end with ``hreadyout`` low. The receiver can never be
       enabled over the same bus, and ``hresetn`` cannot clear the access,
       which stays pending in the engine and can later acknowledge a newer
       one.
     - serious
     - An engine refuses a gain access at once while a spectrum is being
       read (``cfg_refused``), and the slave answers ERROR, so software
       retries. The handshake is bounded, and ``hresetn``'s minimum length
       covers it.
     - top bench runs with gain writes during readouts and with a stalled
       stream; engine bench run with refused accesses
   * - R12
     - Engine 3 holds integration 10 while 11 and 12 complete and are
       dropped, then sends 10 and 13. Without a number on the packets, a
       collector labels them 12 and 11, or 10 and 12, depending on how it
       counts, and tests without repeated drops pass.
     - serious
     - Each engine counts integrations from ``smp_integ`` and keeps the 8-bit
       number with the bank. It returns on ``rdo_seq`` and drives
       ``m_axis_tuser``. ``sts_overrun`` is one pulse per dropped
       integration.
     - top bench hold-off run that drops more than one integration in a row
   * - R13
     - A set that turns the gain bypass on is applied where integration n
       begins, but integration n-1 is read out more than 5,600 cycles later.
       Sampled at its first beat, the bypass is already on, so n-1 is sent
       without gains while APPLIED names n.
     - serious
     - The engine samples ``cfg_unity`` with the first sample of each
       integration and keeps it with the bank.
     - top bench run with a change of UNITY committed just before a
       boundary
   * - R14
     - With the 8-bit sample in the top byte of the 16-bit transforms, a
       clipped input gives (a - b)/2 = (32640, 32640), and the 45-degree
       twiddle makes a real part of 46,160, which wraps. A fully clipped tone
       also has a fundamental of about 41,700 in its bin. A bit-true model
       wraps the same way, so the comparison passes.
     - serious
     - One guard bit at the input of both transforms (the sample shifted left
       by 7, not 8). Halving at each stage then keeps every magnitude below
       23,170 plus rounding.
     - model tests that assert the ranges on clipped full-scale tones; top
       bench run on the clipped case
   * - R15
     - R10's repeaters do not reach the count. Each of the eight stations
       sends a 64-bit readout bus and a 32-bit read-data bus down the spine,
       so the lower spine carries about 1,100 vertical wires. The top's global
       route ended with 6,844 of overflow, and the detours cost 2.7 ns
       (run G3). With the buses merged, the new hazard is two engines on one
       bus in the same cycle, which would OR their beats.
     - serious
     - The stations of a column merge their registered readout data,
       sequence number and last flag (masked by ``rdo_valid``) and their read
       data (masked by ``cfg_done``) into one bus each, starting at the north
       end, so one set of buses runs down each half of the spine. The
       collector already serves one engine at a time and lowers ready only
       after ``rdo_last`` has arrived, and one configuration access is
       outstanding at most, so no two stations drive a bus in one cycle.
     - collector assertion that ``rdo_valid`` is one-hot or zero; top bench
       runs with random ``m_axis_tready`` and back-to-back packets; top global
       route with no overflow
