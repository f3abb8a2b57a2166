Bagworm-SPEC interface
======================

This document gives what is seen at the ports and registers of
``bagworm_spec`` and of its hardened partition ``zoom_engine``. Number
formats and the meaning of the data are in the *Bagworm-SPEC specification*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - core
     - ``clk``
     - 0.8889 ns (1.125 GHz)
     - 10 ns
     - datapath, engines, collector, core side of the crossings
   * - fabric
     - ``hclk``
     - 4.0 ns (250 MHz)
     - 10 ns
     - AHB-Lite slave and register file

The clocks are asynchronous to each other. Both resets are active low,
synchronous to their own clock, asserted and released on an edge of that
clock with the clock running.

* ``hresetn`` acts directly on the fabric domain. A transfer whose address
  phase is in the first cycle after ``hresetn`` is released is accepted.
* ``rst_n`` passes a reset pipeline of four registers (port register,
  distribution register, station register, engine input register). The top's
  own core logic takes its reset from a matching pipeline, so every core
  register leaves reset at the same edge. The first sample pair processed is
  the one sampled at the fourth edge after ``rst_n`` is first sampled high
  (specification, *Sample numbering*).
* Minimum lengths: ``rst_n`` low for 32 cycles of ``clk``, which covers the
  reset pipeline and lets the fabric side's two-flop synchronizer see the
  core-in-reset flag for at least five ``hclk`` cycles. ``hresetn`` low for 4
  cycles of ``hclk``, which clears the fabric side's handshake state.

A reset of one domain leaves the other domain running:

* ``rst_n`` alone: all core state returns to its reset value, including the
  applied and pending settings, the integration count and both banks' state.
  The gain SRAM contents are kept. Any stream packet in flight ends without
  ``m_axis_tlast`` and ``m_axis_tvalid`` stays low until new spectra are
  ready, so a receiver discards a packet cut short by a reset. The fabric side
  sees the core-in-reset flag, ends any waiting core-side access with ERROR,
  and sends its committed set again once the flag falls.
* ``hresetn`` alone: the shadow registers and the status bits return to their
  reset values. The committed copy takes the reset values after the release,
  once no set can still be crossing (see `Crossings`_). The fabric side then
  sends the committed set (now the reset values) to the core, so both copies
  agree. The core keeps
  running and applies it at the next integration boundary.

The reset values of the core's settings equal those of the registers below.

Top-level ports
---------------

All ports are on the south edge, in this order from west to east: scan,
AHB-Lite, clocks and resets, ADC, stream.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``scan_en``
     - in
     - 1
     - clk, hclk
     - scan shift enable; 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - clk (chains 0 to 7), hclk (chain 8)
     - scan chains; chain i of the core threads the top's core flops and
       chain i of every engine
   * - ``hsel``, ``hwrite``, ``hready``
     - in
     - 1
     - hclk
     - AHB-Lite
   * - ``haddr``
     - in
     - 16
     - hclk
     - byte address in the 64 KB window
   * - ``htrans``, ``hsize``
     - in
     - 2, 3
     - hclk
     - only NONSEQ and SEQ transfers of 32 bits are performed
   * - ``hwdata``
     - in
     - 32
     - hclk
     - write data
   * - ``hrdata``
     - out
     - 32
     - hclk
     - read data
   * - ``hreadyout``, ``hresp``
     - out
     - 1
     - hclk
     - transfer done, ERROR response
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clk
     - core clock and reset
   * - ``hclk``, ``hresetn``
     - in
     - 1
     - hclk
     - fabric clock and reset
   * - ``adc_data``
     - in
     - 16
     - clk
     - [7:0] earlier sample, [15:8] later sample, two's complement
   * - ``m_axis_tdata``
     - out
     - 64
     - clk
     - two 32-bit bins, lower bin in [31:0]
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1
     - clk
     - ``m_axis_tlast`` marks the last beat of one engine's spectrum
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - receiver ready
   * - ``m_axis_tid``
     - out
     - 3
     - clk
     - engine number
   * - ``m_axis_tuser``
     - out
     - 8
     - clk
     - integration sequence number, constant over a packet

Every output comes straight from a register and every input goes straight
to one. The stream follows AXI4-Stream: a beat transfers in a cycle with
``m_axis_tvalid`` and ``m_axis_tready`` both high, and a beat once offered is
held unchanged until it transfers, except across a core reset. A packet is
the N/4 = 256 beats of one spectrum of one engine, beat b carrying bins 2b and
2b+1. Packets of different engines do not interleave.

From power-up the stream outputs are undefined until ``rst_n`` has been
sampled low at five rising edges of ``clk``, four for the reset pipeline and
one for the output register. From then on ``m_axis_tvalid`` is low until the
core leaves reset and has spectra ready.

Assumed at the ports: every input, clocks included, is driven by a
``BUFx4_ASAP7_75t_R``, and every output drives 4 fF.

Registers
---------

Only 32-bit transfers (``hsize`` = 2) at word-aligned addresses are
performed. A register access completes with no wait state. The settings are
written to shadow registers and reach the core as one set when COMMIT is
written. Reads of CHAN, SHIFT, INTEG and UNITY return the shadow registers.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - CHAN
     - RW
     - 0x76543210
     - [4e+3:4e] coarse channel of engine e
   * - 0x0004
     - SHIFT
     - RW
     - 0x44444444
     - [4e+3:4e] requantization shift of engine e
   * - 0x0008
     - INTEG
     - RW
     - 0x00000000
     - [15:0] integration length minus one, in engine frames
   * - 0x000C
     - UNITY
     - RW
     - 0x000000FF
     - [e] gain bypass of engine e
   * - 0x0010
     - COMMIT
     - RW
     - 0x00000000
     - a write of any value sends the shadow set to the core; reads give
       [0] set in flight
   * - 0x0014
     - APPLIED
     - RO
     - 0x00000100
     - [7:0] sequence number of the first integration that used the latest
       applied set; [8] the set that the fabric sent last is not applied
       yet. A COMMIT, the core-in-reset flag and ``hresetn`` set [8]; after
       the last two the fabric sends its set again.
   * - 0x0018
     - OVERRUN
     - RW1C
     - 0x00000000
     - [e] engine e dropped an integration; write 1 to clear
   * - 0x001C
     - STATUS
     - RO
     - 0x00000001 while the core is in reset
     - [0] core in reset (synchronized)
   * - 0x1000 + 0x400 e + 4 b
     - GAIN
     - RW
     - not reset
     - gain word b (0 to 255) of engine e: [15:0] bin 2b, [31:16] bin 2b+1

Bits that a row does not name read 0 and are ignored on write.

A write to COMMIT while a set is still in flight waits with ``hreadyout``
low until the earlier set has crossed. A set in flight crosses in a bounded
time, since the core stores it at once as the pending set.

A GAIN access crosses to the core and waits with ``hreadyout`` low until
the engine answers. The engine performs it only while its readout is idle,
and refuses it at once while a spectrum is being read, so the wait is
bounded even while the stream is stalled. At the rated clocks a GAIN access
has at most 12 wait states, and a COMMIT waits at most 12 cycles of ``hclk``
for a set in flight.

The slave returns ERROR (two cycles, ``hresp`` high, ``hreadyout`` low then
high) for:

* an address outside the map above, or not word-aligned
* ``hsize`` other than 2
* a write to APPLIED or STATUS
* a GAIN access refused by the engine; software retries it
* a GAIN or COMMIT access made while the core-in-reset flag is set, or still
  waiting when it rises. A set or access made while the flag is set is not
  performed. A GAIN access still waiting when the flag rises may already have
  reached the core before its reset, so a GAIN write may have been performed.
  A COMMIT that ends with ERROR is not performed, and the fabric sends the set
  committed before it again after the reset. Software repeats a GAIN access
  or a COMMIT that ended with ERROR.

IDLE and BUSY transfers get a zero-wait OKAY.

Crossings
~~~~~~~~~

The settings cross from ``hclk`` to ``clk`` as one set on a four-phase
request and acknowledge handshake. The set is held stable while the request
is high and for two ``hclk`` cycles after it falls, whatever lowered it, and
the core stores it as the pending set when it sees the synchronized request. A GAIN access crosses on its own four-phase handshake,
with address, write flag and data held while its request is high, and its
read data and refused flag held by the core while the acknowledge is high.
The applied sequence number returns with a toggle and is taken when the
synchronized toggle changes. Each engine's overrun pulse becomes a toggle
in the core domain and sets the sticky OVERRUN bit in the fabric domain. The
core-in-reset flag passes a two-flop synchronizer. After its reset the core
ignores a request until it has seen it low.

Engine ports
------------

All engine ports stand on the edge that faces the spine. Every input goes
straight to a register, and every output comes straight from one. The
station in the top adds one register each way, so each signal passes two
registers between the engine's logic and the top's.

The readout data, ``rdo_seq``, ``rdo_last`` and ``cfg_rdata`` do not reach
the south band engine by engine. Each station masks its registered values
with its registered ``rdo_valid`` (or ``cfg_done``) and ORs them into a bus
that runs from the north end of its column to the south band, one for the
west column and one for the east. The collector and the gain access logic
read these two buses. This is correct only because the collector serves one
engine at a time and at most one configuration access is outstanding. The
engines themselves see no difference.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the station
   * - ``smp_valid``
     - in
     - 1
     - a sample, one cycle in 8
   * - ``smp_frame``
     - in
     - 1
     - first sample of an engine frame
   * - ``smp_integ``
     - in
     - 1
     - first sample of an integration (with ``smp_frame``)
   * - ``smp_data``
     - in
     - 16
     - [7:0] I, [15:8] Q
   * - ``cfg_unity``
     - in
     - 1
     - gain bypass, sampled with the first sample of each integration
   * - ``rdo_pending``
     - out
     - 1
     - a finished bank waits and its first beat is not launched yet
   * - ``rdo_ready``
     - in
     - 1
     - launch enable with a fixed latency
   * - ``rdo_valid``, ``rdo_last``
     - out
     - 1
     - a beat; the last beat of a spectrum
   * - ``rdo_data``
     - out
     - 64
     - two gained bins
   * - ``rdo_seq``
     - out
     - 8
     - integration sequence number, valid with ``rdo_valid``
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1
     - one gain-word access, a single-cycle request
   * - ``cfg_addr``
     - in
     - 8
     - gain word
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_done``
     - out
     - 1
     - access done, a single-cycle pulse
   * - ``cfg_refused``
     - out
     - 1
     - with ``cfg_done``: the access was refused and not performed
   * - ``cfg_rdata``
     - out
     - 32
     - read data with ``cfg_done``
   * - ``sts_overrun``
     - out
     - 1
     - one-cycle pulse for each dropped integration
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains

Assumed at the engine's ports: inputs driven by a ``BUFx2_ASAP7_75t_R``,
outputs driving 2 fF, as a station register in the spine gives.

Readout
~~~~~~~

``rdo_ready`` is a launch enable with a fixed latency, not a valid and ready
handshake. The engine launches a beat only in a cycle in which the
``rdo_ready`` that its input register holds is high, and every beat that
arrives with ``rdo_valid`` is a transfer. Since ``rdo_ready`` and
``rdo_data`` each pass two registers, up to 5 beats reach the collector after
the edge at which its ready register falls. The collector therefore keeps an
engine's ready high only while at least 6 entries of its skid FIFO are free.

The collector serves one engine at a time. It picks the next engine with
``rdo_pending`` in round-robin order from the last one served, raises its
ready, and lowers it after that engine's ``rdo_last``. An engine starts a new
spectrum only after it has seen ``rdo_ready`` low since its previous spectrum
ended, so a stale ready never starts a packet.

Configuration access
~~~~~~~~~~~~~~~~~~~~

At most one access is outstanding. ``cfg_valid`` is high for one cycle with
``cfg_write``, ``cfg_addr`` and ``cfg_wdata``. The engine answers with a
``cfg_done`` pulse within 8 cycles, with ``cfg_rdata`` for a read. An access
that arrives while a spectrum is being read, from the start of its readout to
its last beat, is refused at once. A readout does not start while an access
executes. Every spectrum therefore uses one gain table, the one present when
its readout starts.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - corner-turn write and transform read on ``u_ct`` in one cycle
     - the write goes first; the read waits one cycle
   * - accumulation and readout on ``u_acc`` in one cycle
     - accumulation goes first; the readout waits, and launches no beat that
       it has no data for
   * - GAIN access and readout
     - refused while a spectrum is being read; a readout waits for an access
       that executes
   * - COMMIT and the integration boundary
     - a set stored as pending at least 31 cycles before bin select emits the
       first sample of an integration applies to that integration, otherwise
       to the next one; APPLIED reports which. The lead time follows from the
       channelizer's pipeline, which takes the channel and shift before the
       frame's bins leave the separation.
   * - two commits before one boundary
     - the later set replaces the pending one
   * - GAIN or COMMIT access and ``rst_n``
     - ERROR once the synchronized core-in-reset flag is set; a GAIN write that
       reached the engine before its reset may have been performed, since the
       gain SRAM keeps its contents through ``rst_n``
   * - any access and ``hresetn``
     - the access is abandoned; the core finishes a started GAIN access and
       drops its acknowledge, and the fabric waits for that before its next
       request
   * - a completed integration while the previous bank is still being read
     - the completed integration is dropped (``sts_overrun``)
