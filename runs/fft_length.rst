FFT length at the first synthesis
=================================

We synthesized both levels with the FFT length at 512 and at 1,024 (2,048
does not fit the memory set) to choose the value nearest the estimate of
25,000 cells per engine. The runs used ``make engine-cells top-cells``, which
copies the package with ``FFT_LENGTH`` changed into the build folder and runs
the flow's synthesis script at the slow corner. Counts include buffers and
clock gates, and the top's count leaves out the engines.

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - N = 512
     - N = 1,024
   * - ``zoom_engine``
     - cells
     - 23,784
     - 24,245
   * - ``zoom_engine``
     - flops
     - 3,926
     - 3,947
   * - ``zoom_engine``
     - cell area (um2)
     - 3,355.9
     - 3,412.3
   * - ``zoom_engine``
     - SLVT share
     - 32.2%
     - 34.0%
   * - ``bagworm_spec``
     - cells
     - 30,175
     - 30,250
   * - ``bagworm_spec``
     - flops
     - 6,907
     - 6,908

The length moves the cell count by only 461 cells per engine, because the
frames, the ping-pong buffers and the banks are in the SRAMs at both lengths
and the datapath widths do not change. Only the counters, the twiddle table
and the address logic grow by a bit. We keep N = 1,024, whose 24,245 cells
are nearest the estimate and which gives the planned 512 fine channels of
137 kHz.

The top's own logic is 31,863 cells in the current synthesis, which keeps
the eight stations whole instead of merging their equal registers (30,250 in
the comparison above, which ran before that change). That is almost twice the
estimate of 17,000. The channelizer holds most
of it: 25,100 cells, of which the coarse transform's three rotators take about
13,700, and 4,399 of the top's 7,224 flops. The locked size limit of the top
allows 1.5 x 34,000 synthesized cells, so the size check still has margin.
With eight engines the block has about 226,000 cells against the estimate of
217,000.
