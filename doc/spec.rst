Bagworm-SPEC specification
==========================

Bagworm-SPEC is the zoom spectrometer of the radio-telescope backend ASIC.
The top level, ``bagworm_spec``, takes two 8-bit real ADC samples in every
cycle of the 1.125 GHz core clock, splits the 1.125 GHz IF band into 16
coarse channels spaced 70.3 MHz and sends any eight of them to eight copies of
the hardened partition ``zoom_engine``. Each engine transforms its channel
into 512 fine channels of 137 kHz, integrates their power in one of two banks
and reads the finished bank out through a per-bin gain. A collector merges the
eight spectra onto one 64-bit AXI4-Stream output. An AHB-Lite slave on the
250 MHz fabric clock holds the settings and the gain tables.

The chip carries four such blocks, one per polarization and sideband. The
ports, registers and protocols are specified in the interface document
(*Bagworm-SPEC interface*). This document fixes the data flow, the number
formats that the reference model holds bit-true, the engine's memory
schedule, the clocking and the floorplan.

Data flow
---------

A sample pair enters in every core cycle and nothing on the input side
stalls.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Rate
     - Job
   * - ADC capture
     - top
     - 2 samples/cycle
     - registers ``adc_data`` at the south edge
   * - Window
     - top
     - 2 samples/cycle
     - 32-tap window on frames of 32 samples at a hop of 16
   * - Coarse FFT
     - top
     - 2 points/cycle
     - one 32-point complex FFT every 16 cycles, frame 2m in the real part
       and frame 2m+1 in the imaginary part
   * - Separation
     - top
     - 2 bins/cycle
     - splits the complex spectrum into the spectra of the two real frames,
       16 channels each (bin 16 is dropped)
   * - Bin select
     - top
     - 8 samples per 8 cycles
     - picks one channel per engine, removes the hop rotation, requantizes
       to 8-bit I/Q and adds the frame and integration markers
   * - Station
     - top, one per engine
     - 1 sample per 8 cycles
     - one pipeline register each way at the engine's pins in the spine,
       and the merge of the engine's read data into its column's buses
   * - Corner turn
     - engine
     - 1 sample per 8 cycles
     - packs 8 samples into a 128-bit word; frame f is written while frame
       f-1 is transformed
   * - Fine FFT
     - engine
     - 1 butterfly/cycle
     - N-point radix-2 with one complex multiplier and a twiddle ROM,
       ping-pong between two SRAMs
   * - Detect and accumulate
     - engine
     - 1 bin/cycle
     - power of the central N/2 bins, added into the accumulating bank
   * - Readout
     - engine
     - 1 beat/cycle, 2 bins a beat
     - reads the finished bank and applies the 16-bit gain of each bin with
       two 32x16 multipliers
   * - Collector
     - top
     - 1 beat/cycle
     - merges the eight readouts, one spectrum packet at a time, through an
       8-entry skid FIFO in flops
   * - AHB-Lite slave
     - top, fabric clock
     -
     - register file, gain windows and the crossings to the core clock

The FFT length N is 1,024 (see `FFT length`_). With it the frame period at
an engine is 8N = 8,192 cycles and each engine delivers N/2 = 512 fine
channels per frame. At integration length 1 the eight engines deliver
8 x 512 channels every 8,192 cycles, 500 fine channels per 1,000 cycles,
and the stream is busy for 8 x 256 of every 8,192 cycles.

Sample numbering
----------------

The core reset and its pipeline are described in the interface document. Let
edge E be the first rising edge of ``clk`` at which ``rst_n`` is sampled high
after a reset of at least the minimum length. The pair sampled from
``adc_data`` at edge E+4 is x[0] (bits 7:0) and x[1] (bits 15:8), and every
later edge adds the next pair. The sample index n therefore counts from the
end of the reset, and every frame, integration and sequence number below
counts from it too.

Number formats
--------------

All arithmetic is on two's complement integers. Two rounding operations are
used throughout, both round half up:

* ``rnd(v, k) = (v + 2**(k-1)) >> k`` for k >= 1, with an arithmetic shift
  (floor division by 2**k)
* ``sat(v, lo, hi)`` clamps v to the closed range [lo, hi]

A complex value is a pair (re, im). Both transforms keep one guard bit at
their input, so that halving at every stage keeps every component in range
even for clipped full-scale input. The magnitude of any complex value inside
either transform stays below 2**14 x sqrt(2) = 23,170 plus the rounding of
the stages, so no component overflows 16 bits and no saturation is needed.

Window
~~~~~~

The window has 32 unsigned 16-bit coefficients::

    w[n] = round(65535 * sin(pi * (n + 0.5) / 32) ** 2),  n = 0 .. 31

rounded to the nearest integer. Coarse frame j holds the samples
x[16j + n], n = 0 .. 31, so frame 0 is x[0] to x[31]. The windowed sample is
a 16-bit signed value::

    y_j[n] = rnd(x[16j + n] * w[n], 9)

which equals the 8-bit sample shifted left by 7 and scaled by the window, so
the magnitude of y is at most 16,384.

Radix-2 transform
~~~~~~~~~~~~~~~~~

Both transforms are radix-2 decimation in frequency on 16-bit I/Q data and
use one stage rule. For a length L = 2**M, the twiddle table holds, for
t = 0 .. L/2 - 1::

    T_L[t] = ( sat(round( 32768 * cos(2 pi t / L)), -32768, 32767),
               sat(round(-32768 * sin(2 pi t / L)), -32768, 32767) )

so T_L[0] = (32767, 0) and T_L[L/4] = (0, -32768). Stage s = 0 .. M-1 works
on pairs at distance h = L / 2**(s+1). For every block start b (a multiple of
2h) and i = 0 .. h-1, with p = b + i and q = p + h::

    a = x[p]
    c = x[q]
    u = a + c                      (17-bit components)
    v = a - c                      (17-bit components)
    x[p] = ( rnd(u.re, 1), rnd(u.im, 1) )
    (tr, ti) = T_L[i * 2**s]
    x[q] = ( rnd(v.re * tr - v.im * ti, 16),
             rnd(v.re * ti + v.im * tr, 16) )

The product sums are 34-bit. Every stage applies the multiply, also where the
twiddle is trivial, so a stage with T_L[0] scales its lower output by
32767/32768 and not by exactly one half. An implementation may use any
structure that gives these values. After M stages, X[k] = x[bitrev_M(k)],
and X[k] is the DFT of the input divided by L, within the rounding.

Coarse transform and separation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For m = 0, 1, 2, ... the coarse FFT transforms the complex frame
z_m[n] = (y_2m[n], y_2m+1[n]) with L = 32 into Z_m[k]. The separation forms
the spectra A (frame 2m) and B (frame 2m+1) for channel c = 0 .. 15, with
r = (32 - c) mod 32::

    A[c] = ( rnd(Z[c].re + Z[r].re, 1), rnd(Z[c].im - Z[r].im, 1) )
    B[c] = ( rnd(Z[c].im + Z[r].im, 1), rnd(Z[r].re - Z[c].re, 1) )

Bin 16 is dropped. Channel c of real frame j is C_j[c], taken from A for
even j and from B for odd j.

Hop rotation and requantization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hop of 16 samples advances the phase of channel c by pi x c in every
frame. Bin select removes it by negating both components where c x j is odd::

    D_j[c] = -C_j[c]  if (c * j) is odd,  else C_j[c]

Engine e uses the channel ``chan[e]`` and the shift ``shift[e]`` (0 to 15) of
the applied settings. Each component is requantized to 8 bits::

    q(v) = sat(v, -128, 127)                 for shift = 0
    q(v) = sat(rnd(v, shift), -128, 127)     for shift >= 1

The engine receives one 8-bit I/Q sample per coarse frame, ``smp_data[7:0]``
= q(D.re) and ``smp_data[15:8]`` = q(D.im), in the same cycle for all eight
engines.

Fine transform, detection and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Engine frame f holds the samples of coarse frames j = N f .. N f + N - 1 in
order. The fine FFT input is the 8-bit sample shifted left by 7 (the guard
bit)::

    s_f[n] = ( 128 * I, 128 * Q ),  n = 0 .. N-1

and the transform is the radix-2 rule above with L = N. Output bin m = 0 ..
N/2 - 1 is the fine channel at offset k = m - N/4, lowest frequency first, so
m takes X[(m - N/4) mod N] (for N = 1,024: X[768] to X[1023], then X[0] to
X[255]). Its power is a 32-bit unsigned value::

    P_f[m] = X.re ** 2 + X.im ** 2          (at most 2**31)

Integration i covers L_i consecutive engine frames, where L_i is the
integration length of the settings applied at its start. The first frame
writes the bank and later frames add to it, saturating::

    A_i[m] = min(2**32 - 1, sum of P_f[m] over the frames of i)

Gain and output
~~~~~~~~~~~~~~~

Gains are 16-bit unsigned in 1.15 format (32768 is unity, the largest gain is
65535/32768). With the gain bypass ``unity`` of the integration (see below)::

    G(a, g) = a                                     if unity = 1
    G(a, g) = min(2**32 - 1, rnd(a * g, 15))        if unity = 0

Readout beat b = 0 .. N/4 - 1 of integration i carries
``rdo_data[31:0]`` = G(A_i[2b], g[2b]) and ``rdo_data[63:32]`` =
G(A_i[2b+1], g[2b+1]), where g[2b] and g[2b+1] are bits 15:0 and 31:16 of
gain word b of that engine.

Integrations and settings
-------------------------

The applied settings are the channel and shift of each engine, the
integration length L and the gain bypass of each engine. They change only at
an integration boundary. Integration 0 starts at engine frame 0, and
integration i+1 starts at the frame after the last frame of integration i.
Its sequence number is i mod 256. The top marks the first sample of every
engine frame with ``smp_frame`` and the first sample of every integration
with ``smp_integ``.

A committed set waits in the core as the pending set. At the start of the
next integration it becomes the applied set, and that integration is the
first one to use it. The core records the sequence number of that
integration, which the fabric side reads back. A second commit before the
boundary replaces the pending set. The engine samples ``cfg_unity`` with
the first sample of each integration and keeps it with the bank, so a delayed
readout still uses the bypass of its own integration.

Each engine counts the integrations it sees from ``smp_integ``, starting at
0 after reset, and keeps the 8-bit number with the bank. The number returns
with the readout on ``rdo_seq`` and on ``m_axis_tuser``.

Overrun
~~~~~~~

An integration is complete when its last frame has been accumulated. Its bank
then passes to the readout, and the next integration accumulates into the
other bank. If the readout of the previous bank has not finished when an
integration completes, the engine drops the completed integration, raises
``sts_overrun`` for one cycle, and the next integration writes the dropped
bank again. Spectra are therefore never mixed, and the sequence numbers on
the stream show the gap: an engine that holds integration 10 while 11 and 12
complete sends 10 and then 13.

Engine memory schedule
----------------------

Each engine has five single-port SRAMs. A word is written whole, and read data
is valid in the cycle after the read.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Word format
   * - ``u_ct``
     - fakeram_256x128
     - two input frames, 8 samples a word
     - sample n of a frame at bits 16(n mod 8)+15 .. 16(n mod 8), I in the
       low byte; frame f at words (f mod 2) N/8 + n/8
   * - ``u_pp0``, ``u_pp1``
     - fakeram_256x128
     - one frame each, 4 complex values a word
     - value p at bits 32(p mod 4)+31 .. 32(p mod 4), re in the low half;
       word p/4
   * - ``u_acc``
     - fakeram_256x128
     - both banks, 4 bins a word
     - bin m at bits 32(m mod 4)+31 .. 32(m mod 4); bank k at words
       k N/8 + m/4
   * - ``u_gain``
     - fakeram7_256x32
     - 512 gains, 2 a word
     - gain word b holds bins 2b and 2b+1

Per frame of 8N = 8,192 cycles:

* ``u_ct``: the corner-turn writer writes one word every 64 cycles, in a
  fixed slot 4 cycles after the bin select register, and has priority. Stage
  0 of the transform reads 2N/8 = 256 words and waits a cycle where its read
  meets a write.
* ``u_pp0`` and ``u_pp1``: stage s reads ``u_ct`` (s = 0) or the SRAM that
  stage s-1 wrote, and writes ``u_pp0`` for even s and ``u_pp1`` for odd s.
  For a distance h >= 4 each group of 4 butterflies reads an upper and a
  lower word and writes them back, 2 reads and 2 writes per 4 cycles; for h
  = 2 and 1 one word holds both halves, 1 read and 1 write per 2 cycles.
* Between stages the pipeline drains (at most 16 cycles), because stage s+1
  reads what stage s wrote last.
* Detection reads each of the N/4 = 256 words of the last stage's SRAM once,
  one word per two cycles, and detects one bin a cycle. Word w holds X[k] for
  k = bitrev(4w + j), j = 0 .. 3, so with b the bit reversal of the word
  address it holds bins m = b and m = b + N/4 of the output order. Reading
  b = 0, 1, 2, ... gives the bins in the order 0, 256, 1, 257, 2, 258, ...,
  and every 8 bins fill two accumulator words.
* ``u_acc``: accumulation reads and writes two words per 8 cycles during
  detection and has priority over the readout, which reads one word per two
  beats in the other cycles.
* ``u_gain``: the readout reads one word a beat; a configuration access
  reaches it only while the readout is idle.

The transform takes 10 x 512 butterfly cycles, the drains at most
10 x 16, stage 0 at most 16 more for corner-turn writes, and detection 512
plus its pipeline, about 5,830 cycles in all. That is 71% of the frame and
leaves 29% spare against the 15% required. The transform of frame f starts
when the word that completes frame f has been written, and its detection
ends before frame f+1 is complete.

Spectrum latency
~~~~~~~~~~~~~~~~

With samples arriving one in 8 cycles, ``rdo_pending`` rises exactly 5,761
cycles (N = 1,024) or 2,677 cycles (N = 512) after the edge at which the
engine input register takes the last sample of an integration's last frame. The figure is the
transform's schedule of 5,753 busy cycles plus the pipeline of detection,
accumulation and the bank handover, and the engine bench holds every
integration to it.

Sample latency
~~~~~~~~~~~~~~

From the bin select output register to the corner-turn write of the sample
that completes a word is exactly 4 cycles in every engine: bin select
register (edge 0), station register (edge 1), engine input register (edge 2),
word register (edge 3), SRAM write (edge 4). The word register drives the
SRAM's address, data and write enable directly.

FFT length
----------

The memory set holds N up to 1,024, so the accepted range is 512 or 1,024.
The RTL takes N from the package ``bagworm_pkg``. The cell counts at the
first synthesis of both values are in the run records, and N = 1,024, the
value nearest 25,000 cells per engine, is the one built.

Floorplan
---------

The top is a rectangle about 1.3 high to 1 wide. The engines stand in two
columns of four around a vertical spine that runs from the south band to the
north edge. Slots 0 to 3 are the west column from south to north and slots 4
to 7 the east column, which is the same block mirrored about its vertical
axis. All top ports are on the south edge, in the order scan, AHB-Lite, clocks
and resets, ADC, stream, from west to east.

Engine outline
~~~~~~~~~~~~~~

The five macros are 84 um high, so they stand side by side in one row across
the engine's width, never rotated by 90 degrees, because their M4 pins would
then face north or south. Four fakeram_256x128 (16.72 um wide) and one
fakeram7_256x32 (8.36 x 42 um) take 4 x 16.72 + 8.36 = 75.2 um of the width
and 5,969 um2 of area. Every pin edge has logic or a pin channel in front of
it. From the outer edge toward the spine the row is ``u_pp0`` facing east,
the butterfly logic, ``u_pp1`` facing west, ``u_ct`` back to back with it
facing east, the main logic with ``u_gain`` set into it, and ``u_acc`` facing
west near the ports. The rows above and below the macro row carry the nets
that do not fit over the macros on M5 and M6.

The outline is sized from the synthesized cell area times 1.15, for the clock
tree and repair, plus about five hold buffers on each SRAM input, at 53%
utilization of cells, taps and macros over the core. With the plan's 3,329 um2
of synthesized cells this gave about 178 x 106 um (18,868 um2). With one level
of clock gating the engine synthesizes to 3,724 um2, since the enables under
the RTL's gates become muxes, and the width is chosen for the top's aspect
ratio below. The frozen outline is 183.00 x 109.89 um (20,110 um2), which
leaves about 13 um above and below the macro row. The routed engine fills
52.6% of its core (run R4).

Top outline
~~~~~~~~~~~

Four engine rows of 109.89 um with three gaps of 6.21 um (the gap rounded to
whole rows of 0.27 um) take 458.2 um, and the south band 35.1 um, which with
the margins gives a height of 495.72 um. Two engines of 183 um and the 12 um
spine give a core width of 378 um and a die width of 380.16 um. The outline at
RTL freeze is therefore 380.16 x 495.72 um (188,453 um2), 1.30 high to 1 wide.
The engine's width of 183 um is the one at which its height, set by 53%
utilization, gives this aspect ratio. The channels between engines are the
spine (12.000 um) and the row gaps (6.206 um), both within the
specification's 12 um (measured on run R7).

Over an engine the top routes only on M7, which is vertical. A spine wire
that runs on M7 over the engines turns toward the spine in a row gap, on M2,
M4 and M6, and reaches the engine's pins from the spine. Its repeaters stand in
the gap rows. The station registers of each slot stand in the spine beside its
pins. The spine rows are shorter than 14 um, so the floorplan script places
their taps itself.

The south band holds the ADC capture, the channelizer, bin select, the
collector, the AHB-Lite slave and the clock roots, in the order of the pins
below them. The channelizer's multipliers sit in the middle of the band beside
the clock root.

Cell count
~~~~~~~~~~

The plan estimated 25,000 cells per engine and 17,000 at the top, 217,000 in
all. Synthesis of the frozen RTL gives 27,820 per engine and 32,033 at the
top, 254,593 in all (run R14), and after the tree, repair and hold buffers
the routed levels of R14 hold 31,267 per engine and 38,802 at the top, taps
and fill aside, 288,938 in all. The top's estimate missed mostly on the
channelizer. A synthesis of the same RTL that keeps the top's main modules
whole (32,410 cells) counts them as follows.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Flops
     - Area (um2)
   * - coarse FFT (``u_coarse_fft``), with its rotators
     - 15,530
     - 2,059
     - 2,190
   * - bin select (``u_bin_select``)
     - 5,509
     - 1,652
     - 875
   * - window (``u_window``)
     - 3,831
     - 636
     - 545
   * - stations, eight
     - 3,712
     - 1,392
     - 561
   * - collector
     - 1,552
     - 627
     - 298
   * - register file
     - 1,073
     - 105
     - 134
   * - the rest (AHB-Lite slave, crossings, reset, glue)
     - 1,203
     - 753
     - 174

The flop counts are from the flat netlist of R14, where 7,224 of the 32,033
cells are flops. The coarse FFT's Booth rotators and its pipeline alone are
about half of the top. A station's 464 cells are its 174 flops with an
inverter after each, since the flops that synthesis maps to have only an
inverted output.

Routing layers
~~~~~~~~~~~~~~

Engines route on M1 to M6 and the top on M1 to M7. The macros obstruct M1 to
M4, so engine signals cross them on M5 and M6, and the top's spine wires run on
M7 over the engines.

Spine track budget
~~~~~~~~~~~~~~~~~~

Every net between the band and a station or an engine's pins rises through the
spine or over an engine. The table counts the vertical tracks that the top has
across the spine and over the engines beside it, and the horizontal tracks of a
row gap on one side of the spine, on the floorplan of run R14. The power grid's
straps are taken off, and global routing holds back another 15% of each layer.
The station registers' pin access, on M2 and M3 in the spine, comes on top.

.. list-table::
   :header-rows: 1

   * - Supply
     - Layers
     - Tracks
     - Free of straps
     - After the 15% reserve
   * - spine, 12 um wide
     - M3, M5, M7
     - 333, 249, 187
     - 323, 226, 166
     - 608
   * - over one engine, 183 um wide
     - M7
     - 2,860
     - 2,512
     - 2,135
   * - one side of a row gap, 6.21 um high
     - M2, M4, M6
     - 173, 130, 98
     - 145, 130, 85
     - 306

The demand at the spine's foot, between the band and the first row gap, is
the sum of the groups below. The readout and read-data buses run from station
to station, so only stations 0 and 4 send theirs through the foot.

.. list-table::
   :header-rows: 1

   * - Group
     - Nets
     - Through the foot
   * - sample buses (``smp_valid``, ``smp_frame`` and ``smp_integ`` shared;
       ``smp_data``, ``cfg_unity`` and ``rdo_ready`` for each station)
     - 3 + 8 x 18
     - 147
   * - configuration (``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` shared;
       ``cfg_valid`` for each station)
     - 41 + 8
     - 49
   * - station status (``rdo_pending``, ``rdo_valid``, ``cfg_done``,
       ``cfg_refused``, ``sts_overrun``)
     - 8 x 5
     - 40
   * - readout and read-data column buses (``rdo_last``, ``rdo_data``,
       ``rdo_seq``, ``cfg_rdata``)
     - 2 x 105
     - 210
   * - scan chains into engine 0 and out of engine 4
     - 2 x 9
     - 18
   * - reset and clock trunk
     - 2
     - 2
   * - total
     -
     - 466

With all of it in the spine the foot needs 466 of its 608 tracks (77%) before
pin access, and global routing of R14 sent the overflow around engine 0 along
the die's edge. The global router also took the engines' whole area as blocked
when M7 was its top layer, M7 included, so no net could use the tracks over an
engine. With M8 in its range and all of M8 held back, M7 over the engines is
open to it, while detailed routing still ends at M7.

The sample and configuration nets of the stations above the first gap are
therefore planned at the floorplan. Each column has a trunk on M7 20 um from
the spine's edge. A repeater stands in the band's top rows below the trunk and
one in each gap that the net passes, and each net turns into the spine in the
gap below its station. That takes 3 + 3 x 18 + 41 + 3 = 101 nets out of the
foot on each side (202 nets in all, with 694 repeaters). The stations' status
nets stay in the spine, because the collector's arbitration follows them in
the same cycle and a planned path would lengthen it. The foot then carries the
column buses, stations 0 and 4's own nets, the status nets, scan, the reset
and the trunk: 396 tracks at the band's edge (65%), falling to about 270
(44%) above the configuration pins of engines 0 and 4. Over engine 0 or 4 the
trunk needs 101 of 2,135 tracks, and a gap turns the 63 nets of one station
on each side, against 306.

Clocking
--------

The core clock enters on the south edge. The top owns its tree: a placed
trunk runs from the root buffer up the spine to the middle of the engine
array, about 240 um, then splits in a balanced tree with equal wire and buffer
count to the eight engine clock pins, up to about 170 um more. Inside each
engine one tree reaches all flops and the five SRAM clock pins, with the SRAMs
balanced to the flops. The top's own registers in the south band and the
stations hang on a separate branch padded to the engines' register arrival.
The fabric clock's tree is small and stays in the south band.

.. list-table::
   :header-rows: 1

   * - Budget at SS
     - Plan
     - Limit
   * - root to every engine clock pin
     - 270 ps, equal within 15 ps
     -
   * - engine pin to its registers and SRAM clock pins (the engine's budgeted
       latency)
     - 204 ps, spread within 40 ps
     -
   * - top registers
     - same mean as the engines' registers, within 40 ps
     -
   * - insertion delay, any sink
     - about 495 ps (270 + 204 + 20)
     - 595 ps
   * - skew over all flops and SRAM clock pins, both levels
     - 80 ps (15 + 40, plus 25 for 5% variation on the unshared part)
     - 100 ps

Each engine's budget states the latency it assumes, and flat extracted timing
must lie within 25 ps of it in every slot. That holds only if the top's last
clock buffer gives the engine pin the slew of the ``BUFx2_ASAP7_75t_R`` that
the engine's constraints assume, and if the engine's timing views are written
without the clock port's driving cell.

Engine budgets
~~~~~~~~~~~~~~

Each engine slot has a budget of its own, which the top's floorplan and clock
tree read. The slots differ in place and orientation only.

.. list-table::
   :header-rows: 1

   * - Slot
     - Instance
     - Column, row from the south
     - Orientation
   * - 0 to 3
     - ``u_engine0`` to ``u_engine3``
     - west, 0 to 3
     - R0
   * - 4 to 7
     - ``u_engine4`` to ``u_engine7``
     - east, 0 to 3
     - MY

Every slot assumes the same clock and port figures, all at SS.

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - late clock arrival at the engine's ``clk`` pin, from the ``clk`` port
     - 270 ps, all eight pins within 15 ps
   * - driver of the engine's ``clk`` pin
     - ``BUFx2_ASAP7_75t_SL`` beside the pin, whose slew is no worse than
       that of the ``BUFx2_ASAP7_75t_R`` in the engine's constraints
   * - engine latency, from its ``clk`` pin to its registers and SRAM clock
       pins
     - 204 ps mean, spread within 40 ps
   * - mean arrival at the top's own core registers
     - 474 ps (pin arrival plus engine latency), within 40 ps
   * - engine's share of each boundary path
     - 150 ps, from the mean arrival at its port registers
   * - top's share, the engine's port delays
     - 738.9 ps in ``func``, 9,850 ps in ``shift``, minimum 30 ps at the
       engine's inputs and 0 at its outputs

The engine latency is the routed engine's mean arrival at its port registers
at sign-off (run R10, 203.7 ps at SS). The top of run R7 was built to an
earlier budget of 240 ps, which rested on the engine tree's estimate before
routing, so its own registers stood about 39 ps after the engines' and the
skew over both levels reached 153.5 ps.

The pin arrival is about the least that the 440 um from the ``clk`` pin to the
farthest engine pin allows at SS: each buffer stage costs about 30 ps, and
the trunk's buffers stand about 130 um apart, where wire and buffer delay are
equal. The top's clock-tree stage pads its own registers to the pin arrival
plus the engine latency and reports each engine pin's arrival beside its
budget. It refuses engine views written before the engine's own tree, which
count from an ideal clock at the engine's pin.

Boundary budgets
~~~~~~~~~~~~~~~~

Every engine port is registered on both sides, so every boundary path runs
from a register on one level to a register on the other within one cycle of
888.9 ps. The engine owns 150 ps of each path, counted from the mean clock
arrival at its port registers, so its port delays are 738.9 ps (9,850 ps in
``shift``). For an input the 150 ps cover the pin to the flop's D and its
setup; for an output, clock to Q and the output buffer. The top's 738.9 ps
cover the station register's clock to Q, about 30 um of wire, setup, 25 ps of
uncertainty and up to 40 ps of clock offset between station and engine.
Hold is shared at the engine's inputs. The top delivers every engine input at
least 30 ps after the mean clock arrival at the engine's port registers (the
station register's clock to Q and the hold delay that the top inserts on its
side of the spine), and the engine repairs the rest of its input hold. The
engine's window of 150 ps cannot hold both a hold delay from 0 ps at FF and
setup at SS: with the whole hold on its side, the routed engine missed setup
by 20.9 ps and hold by 7.2 ps on input ports only (run R3). At the outputs
the minimum delay is 0, and the top repairs the hold at its station
registers.

Supply
~~~~~~

The block has one supply, ``VDD`` at 0.7 V, and ground ``VSS``. The top's
grid has M1 rails and M2 rails over them at the 0.54 um row pitch, M5 and M6
straps in the south band, the spine and the row gaps, M7 straps over the whole
core, a dense M8 mesh and M9 straps under the bumps. Over an engine the top
has only M7 and above, and its M7 straps land on the engine's M6 supply pins.
The engine's own grid (M1 rails, M5 and M6 straps, which also serve as its
supply pins) is described with the engine.

.. list-table:: Top grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per rail (um)
     - Where
   * - M5
     - vertical
     - 0.12
     - 5.4
     - band, spine, row gaps
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - band, spine, row gaps
   * - M7
     - vertical
     - 0.544
     - 10.8
     - whole core, VDD and VSS 0.128 um apart
   * - M8
     - horizontal
     - 2.0
     - 6.0
     - whole core, VDD and VSS alternating 1.0 um apart
   * - M9
     - vertical
     - 2.0
     - four straps at 4.4 um under each bump column
     - bump columns only

Bumps
^^^^^

The supply enters at bumps on M9. The bumps stand on a 25 um grid centred on
the die (380.16 x 495.72 um), with columns at x = 27.58 + 25 i um
(i = 0 to 13) and rows at y = 10.36 + 25 j um (j = 0 to 19). ``VSS`` takes
the points where i and j are both even and ``VDD`` those where both are odd.
Each rail therefore has a bump every 50 um in both directions, the two rails
are offset by 25 um in x and in y, and each rail has 70 bumps. A bump is a
16 um pad that lands on the four M9 straps of its rail under it. Sign-off
feeds each of those straps at three points, at the pad's centre and 6 um on
either side. The M9 straps are the block's supply pins, and the chip's bumps
must land on them.

Load
^^^^

The grid is sized for the power of the sign-off workload in run R14. It is
283.0 mW at the typical corner, of which each engine takes 31.5 mW and the
top's own cells 30.7 mW. At 0.7 V that is 404 mA on each rail, 45.1 mA for
each engine. An engine's outline is 183 x 109.89 um, so it draws
2.24 uA/um2, against 2.15 uA/um2 (1.50 W/mm2) over the whole die.

The static drop allowed is 3% of the supply on each rail, 21 mV. It is shared
out as 1% for the engine and 2% (14 mV) for the top, since their drops add.
We design the top for 1.5% (10.5 mV) to leave room for a later rise in power.

Sign-off's drop analysis does not spread an engine's current over its area.
It sinks the current at the middle of each of the engine's 20 M6 supply pins
of a rail, 91.48 um from the engine's west edge in both orientations, so
2.25 mA enters each pin at one point. In the die that line lies at
x = 92.56 um for the west column and x = 287.60 um for the east column. The
top's drop at an engine is therefore set by how far that line is from the
nearest M7 strap and from the nearest bump column of each rail. We measured
this on R14's database (trial W4): with M6 made ideal, the drop at the
engines fell from 7.2 mV to 0.5 mV.

Drop per layer
^^^^^^^^^^^^^^

Resistances are sign-off's: 0.38 ohm/sq on M6 and 0.401 ohm/sq on M7, M8 and
M9, and 8.2, 8.2 and 6.3 ohm for a single V6, V7 and V8 cut.

- **M6, inside the engine.** From the nearest M7 strap to the pin's middle,
  the current runs in the 0.288 um pin at 1.32 ohm/um. With the M7 pair at
  offset 5.064 um, one strap of each rail lies within 0.01 um of the line in
  one engine column and 0.66 um from it in the other. At 0.66 um the pin
  adds 1.32 x 0.66 x 10.14 / 10.8 = 0.82 ohm, or 1.8 mV. With R14's offset
  of 2.0 um the nearest strap was 2.4 um and 3.05 um away, for 5.6 and
  6.5 mV.
- **M8.** Each 2.0 um strap (0.20 ohm/um) carries the current of the pins
  within its 6 um pitch, 2.5 mA for each engine, from the M9 straps of the
  nearest bump columns of its rail to the line. In both engine columns the
  line lies 10 um from a column of one rail and 15 um from a column of the
  other, so the bump's M9 straps end 2.4 um and 7.4 um from it. With the next
  column 50 um away on the other side, the drop is 1.1 mV and 2.9 mV. The
  rail whose column is 15 um away is the one whose M7 strap lies on the
  line, so M6 and M8 together give about 2.9 mV on either rail in both
  engine columns.
- **M7.** The M8 straps of a rail cross every M7 strap at 6 um intervals, so
  an engine pin is at most 3 um of M7 (0.74 ohm/um) from an M8 strap. Made
  ideal in a trial, M7 took 1.2 mV off the drop at the engines.
- **M9.** The four straps of a bump column make 8 um of M9 (0.05 ohm/um).
  A bump's 5.8 mA (404 mA over 70 bumps) spreads 25 um to either side, and
  the last 17 um beyond the pad add about 1 mV.
- **Vias.** Every crossing of two straps of one rail has a full via array.
  The arrays took 1.1 mV in R14's grid and were not measured alone in this
  one.

The sum at an engine is 5 to 6 mV, and sign-off read 4.4 to 5.6 mV. The top's own cells in the spine just
north of the south band are fed through the spine's M1 to M6 alone, which
stay as they are because the spine's M5 and M6 are full. Their drop stayed
above 5 mV in a trial with M7 to M9 made ideal, which is the floor of this
grid.

.. list-table:: Drop of the top's grid, on R14's database
   :header-rows: 1

   * - Rail
     - R14's grid (run R14)
     - This grid on R14's database (W5)
   * - VDD
     - 25.0 mV (3.57%), at ``u_engine3``
     - 7.04 mV (1.01%), at spine cells (186.5, 43.5) um; engines 4.6 to 5.6 mV
   * - VSS
     - 23.0 mV (3.29%), at ``u_engine7``
     - 8.33 mV (1.19%), at spine cells (186.5, 42.7) um; engines 4.4 to 5.3 mV

Both columns are sign-off's figures. Together with the engine's own drop in
run R14 (0.52% on ``VDD`` and 0.65% on ``VSS``), the two levels add up to
1.53% and 1.84%, against 3%.

Rules
^^^^^

- M7 straps keep the widest width in the kit's width table (0.544 um) and
  their pitch. Each pair holds 22 of the 169 M7 tracks in every 10.8 um, so
  87% of M7's tracks over the engines stay free for signals.
- M8 and M9 carry no signals. Their straps are 2.0 um wide, the widest that
  the technology LEF allows on M8, and stand at least 1.0 um apart, the
  spacing that the LEF and the DRC deck require for long wires of that width.
- pdngen drops, without a message, an M9 strap that stands 1.0 or 1.2 um
  from another strap of its rail. The four straps under a pad are therefore
  2.4 um apart.
- Vias keep the deck's cut spacing: ``-cut_pitch 0.078`` between M6 and M7,
  and 0.114 between M8 and M9.
- The M7 offset and the bump grid follow the engine's outline and the die.
  If either changes, the M7 offset must again put a strap of each rail near
  each engine column's middle line, the bump grid must be centred again, and
  ``scripts/bump_sources.py`` must be run to rewrite the feed points.

For IR analysis the SRAMs take 1.5 mW (256x128) and 0.4 mW (256x32). The power
estimate before layout was about 19 mW per engine and 170 mW for the block. It
came from a vectorless power report of the synthesized engine at the typical
corner with an activity of 0.1 and no wires, plus the SRAM figures, and rests on
the typical-only SRAM views, so it is an estimate, as are all power and drop
figures here.
