Parasitic estimates against extraction on the routed top (R14)
==============================================================

R14's top read setup -196.2 ps at the end of its route stage, on the global
route's parasitics, and -583.5 ps at the start of its ECO, on extracted ones,
for the same wires. Repair in the route stage works on placement parasitics
before the global route, so it left the long configuration nets with one
small buffer. We compared the flow's two estimates with extraction on R14's
routed top before its ECO (``7_route.odb``), net by net and layer by layer,
to find the wire RC that the route stage should set before repair.

Every figure below is from R14 and was written by
``scripts/rc_correlation.py``, which drives ``scripts/rc_correlation.tcl`` in
one OpenROAD session and stops on a missing input, a session error or a net
that it cannot find. Timing is at SS with the ``func`` constraints and only
the SS corner loaded, through the engine's R14 views, so every figure that
passes an engine pin rests on the typical-only SRAM views and is an
estimate::

    python3 scripts/rc_correlation.py --odb build/bagworm_spec/7_route.odb \
      --reference-spef build/bagworm_spec/eco/before.spef --trials TRIALS.tcl --out OUT

The run took 4 min 21 s on two threads, including the extraction and the
trials. The estimates use the flow's wire RC: the kit's ``setRC.tcl`` through
``read_constraints`` and ``set_wire_rc -clock -layer M5``. Extraction uses the
kit's ``rcx_patterns.rules`` as the ECO stage does.

Checks on the method
--------------------

* The extraction equals the ECO stage's ``eco/before.spef`` on every one of
  the 39,509 nets, to the last digit in total capacitance and resistance, so
  that SPEF is R14's ``7_route.odb`` extracted.
* The global-route estimate, rebuilt from the guides stored in the database,
  reads -196.2 ps, the route stage's own figure, and extraction reads
  -583.5 ps, the ECO stage's.
* After ``extract_parasitics`` the timer still uses the last estimate that
  was loaded, until the SPEF is written and read back with ``write_spef``
  and ``read_spef``. In between, the slack stayed at -196.2 ps in a run
  without trials and at -271.4 ps, the last trial's figure, in this one. The
  ECO stage reads the SPEF back. A session that skips this step times the
  old estimate without a warning.
* The global-route estimate reports EST-0026 (missing route to a pin) on
  pins of at least 301 nets, most of them scan-enable pins, until the message limit
  of 1,000 cuts it off. One sample net (``net3877``) has three sinks that
  the estimate does not reach, so its delay in that column is over the sinks
  it reaches (marked ``*``).

Per layer
---------

R and C are fitted by least squares to the extracted totals of 3,767 signal
nets of 20 um or more against each net's routed length on every layer, with a
constant per net that takes the vias and pin access. The median columns give
the extracted total per um of routed wire, vias included, over the nets that
have 80% of their wire on one layer. R is in ohm/um, C in fF/um. The kit's
values are those of ``setRC.tcl``, and the signal row is ``set_wire_rc
-signal``, against the median over all nets of 20 um or more.

=======  ========  =====  =====  ========  =====  =====  ========  ====
Layer    Wire (%)  R kit  R fit  R median  C kit  C fit  C median  Nets
=======  ========  =====  =====  ========  =====  =====  ========  ====
M2       9.8       46.2   45.8   35.6      0.185  0.143  0.165     32
M3       35.6      36.3   28.2   33.4      0.154  0.179  0.181     661
M4       18.8      20.3   16.5   23.0      0.189  0.179  0.182     399
M5       20.4      19.3   14.6   21.0      0.172  0.205  0.205     367
M6       4.5       11.9   12.4   14.6      0.176  0.210  0.155     23
M7       10.7      12.5   8.9    14.3      0.147  0.210  0.208     156
per net                   703                     0.11
signal             32.3          33.4      0.173         0.183     3767
=======  ========  =====  =====  ========  =====  =====  ========  ====

The fit leaves a median error of 18% in R and 8.5% in C. Per um, the kit's
values are close: the median net has 33.4 ohm and 0.183 fF per um against
32.3 and 0.173 in ``set_wire_rc -signal``. The fitted capacitance on M5 to M7
is 19 to 43% above the kit's figure (the M6 median, from 23 nets, is 12%
below it), and M3, which carries a third of the wire, has 16 to 18% more.

Sample of nets
--------------

The sample holds the 30 longest signal nets and the 25 nets of the 20 worst
setup paths under extraction (``w``), five of which are also among the
longest. Lengths are in um: the pins' half-perimeter, the global route's wire
and the routed wire. R is the sum of the net's resistors in ohm, C its wire
capacitance in fF with coupling grounded, and D the Elmore delay in ps from
the driver to the slowest sink, over a tree spanning the resistors, with the
sinks' pin capacitance added.

====================  ====  =====  ======  ======  =======  =======  =======  ========  ========  ========  ======  ======  ======
Net                   Path  HPWL   Global  Routed  R place  C place  D place  R groute  C groute  D groute  R extr  C extr  D extr
====================  ====  =====  ======  ======  =======  =======  =======  ========  ========  ========  ======  ======  ======
net2727                     89.8   551.2   532.3   2930     15.6     24.4     23180     92.6      1087.3    17048   93.2    953.8
net2728                     88.7   551.8   530.2   2892     15.4     23.8     19833     93.5      1052.9    15222   82.5    763.9
net2761               w     85.8   515.9   517.3   2799     14.9     26.9     6492      84.9      282.8     8199    107.2   601.1
net3877                     121.2  563.2   514.3   4686     23.0     44.4     24414     92.1      978.7*    17639   73.1    593.4
net2759               w     89.4   513.0   509.6   2914     15.5     28.9     6422      84.2      277.5     6588    125.5   520.1
net2775                     100.2  510.1   507.6   3263     17.4     35.4     6406      83.2      274.3     6520    102.8   419.6
net2754                     92.7   510.7   507.5   3022     16.1     30.8     6391      84.1      276.0     6400    91.0    385.9
net2753                     102.0  506.2   501.4   3321     17.7     36.6     6398      82.4      269.1     6486    122.9   494.0
net2750               w     103.5  505.0   499.0   3370     17.9     37.5     7154      84.8      317.0     7198    122.6   565.4
net2772                     101.8  504.4   498.8   3318     17.7     36.5     6366      82.3      268.3     6354    113.8   479.8
net2765                     98.0   501.0   497.2   3195     17.0     34.1     6287      82.2      266.6     6217    95.2    417.8
net2746                     105.6  501.6   496.5   3438     18.3     38.9     6313      81.8      264.4     6310    110.8   461.4
net2770               w     104.5  498.2   494.6   3404     18.1     38.2     6282      81.5      261.8     6291    118.8   478.7
net2747                     109.3  496.5   493.8   3559     18.9     41.4     6245      81.2      261.2     6212    116.5   485.7
net2768               w     108.3  497.6   493.0   3525     18.8     40.7     6282      81.3      262.0     6195    111.2   465.0
net3830                     108.2  492.5   489.8   3525     18.8     35.0     6195      81.1      249.7     6252    115.5   464.9
net2979                     116.6  487.9   483.2   3794     20.2     40.3     6877      82.7      284.7     6828    113.0   454.6
net2981                     114.6  491.3   481.8   3729     19.9     39.0     15697     84.9      598.8     12593   88.7    563.7
net2983                     118.7  489.6   481.0   3863     20.6     41.8     9998      88.0      450.6     9264    99.2    538.2
net2977                     119.1  489.6   480.9   3876     20.6     42.1     12231     85.8      431.2     9926    87.9    472.9
net3816                     119.6  493.6   478.8   3890     20.7     48.8     12842     86.5      485.6     10472   61.4    306.6
net3522                     161.0  478.2   476.1   5228     27.9     75.7     5984      78.8      236.5     5952    83.2    323.0
smp_unity[7]                124.2  477.7   475.2   4052     21.5     45.4     6047      79.2      238.0     6012    109.2   442.9
net2863                     136.9  476.5   471.2   4464     23.7     59.1     6838      81.2      276.1     6723    85.5    352.4
net3000                     134.3  477.1   467.6   4365     23.3     53.1     11631     83.5      471.2     10257   88.4    482.0
net3525                     171.2  468.0   465.9   5558     29.7     85.8     5877      77.4      229.2     5917    97.2    400.8
net2647                     141.7  465.7   461.5   4631     24.6     68.5     6047      75.9      231.0     5966    79.9    307.1
net3015                     147.6  475.4   461.3   4796     25.6     63.9     15136     82.0      720.3     12124   68.2    486.7
net3021                     143.5  464.6   460.9   4676     24.9     64.7     5995      75.6      229.3     5906    79.7    259.5
net3824                     155.6  357.4   353.6   5055     27.0     79.2     15431     61.9      511.8     10897   53.5    358.1
net2704               w     150.3  153.3   151.4   4911     26.1     63.8     3365      26.1      40.5      3266    25.1    50.3
net2707               w     144.4  153.3   151.1   4940     26.1     65.4     3840      25.7      51.5      3530    34.9    92.5
net2692               w     144.9  153.9   151.1   4737     25.1     59.6     2316      22.4      24.8      2325    39.5    61.3
net2687               w     140.9  152.2   149.3   4826     25.5     61.9     2376      22.6      23.9      2234    36.2    55.4
net2673               w     139.3  149.3   146.2   4777     25.3     60.6     2306      22.1      23.6      2203    23.9    32.5
net2708               w     139.3  145.9   144.6   4553     24.1     55.4     5452      22.4      61.1      5163    24.4    63.8
net2691               w     134.1  145.3   141.2   4608     24.4     56.2     2250      21.4      23.2      2124    26.3    35.1
net2703               w     128.7  138.5   136.8   4434     23.4     51.7     2179      20.6      20.7      2121    20.5    23.9
router_cfg_wdata[5]   w     124.1  130.5   128.7   4073     21.6     45.0     1992      19.0      17.4      2085    26.5    36.0
net2688               w     126.0  131.1   127.5   4126     21.8     44.9     3243      21.6      37.7      3024    26.9    53.6
net2674               w     106.9  115.1   112.4   3509     18.5     31.2     1793      17.0      14.1      1763    22.7    23.2
router_cfg_wdata[12]  w     102.3  106.6   105.1   3375     17.8     31.0     2321      18.1      20.9      2416    24.4    46.0
router_cfg_wdata[14]  w     90.2   93.5    90.8    2969     15.6     24.3     1547      13.8      10.3      1474    21.8    24.5
router_cfg_wdata[20]  w     89.9   91.8    89.9    2965     15.6     24.1     2026      15.6      15.7      1923    19.2    30.2
router_cfg_wdata[22]  w     85.2   87.2    87.9    2805     14.8     21.7     3262      13.5      22.0      3469    17.8    34.8
_03804_               w     2.6    3.4     3.4     124      0.5      0.1      228       0.6       0.1       255     0.5     0.2
_03819_               w     2.4    4.6     2.3     117      0.4      0.1      250       0.6       0.2       226     0.3     0.1
_03812_               w     2.3    4.0     2.1     114      0.4      0.1      246       0.6       0.2       170     0.3     0.1
_03802_               w     1.0    2.3     0.9     71       0.2      0.0      213       0.3       0.1       134     0.2     0.1
_03810_               w     0.7    1.1     0.6     62       0.1      0.0      187       0.3       0.1       124     0.1     0.1
====================  ====  =====  ======  ======  =======  =======  =======  ========  ========  ========  ======  ======  ======

Three things separate the estimates:

* Detours. The 30 longest nets run 2.3 to 5.9 times their half-perimeter
  (``net2759``: 89.4 um, routed 509.6 um), and the placement estimate prices
  the Steiner tree of the pins, here the half-perimeter (2.9 kohm, 15.5 fF, 29 ps where
  extraction has 6.6 kohm, 125.5 fF, 520 ps). The global route's length is
  within 4% of the routed length on 29 of the 30 longest nets (``net3877``:
  9.5%), so the global-route estimate sees the detour. Detours are rare: of
  1,790 signal nets with a half-perimeter of 50 um or more, 33 are routed
  over twice that, and two-pin nets of 20 to 200 um have a median ratio of
  1.01 to 1.04.
* Coupling. On the configuration nets that run side by side up the spine
  (``net2746`` to ``net2775``), the global-route estimate has the right
  resistance (6.2 to 7.2 kohm, extraction 6.2 to 8.2) but 81 to 85 fF where
  extraction has 91 to 126 fF, much of it coupling to the long nets beside
  them (``net2759`` has 22 fF each to ``net2768`` and ``net2979``), and its
  delay is 261 to 317 ps against 386 to 601 ps.
* Thin layers. Nets routed mostly on M2 and M3 (``net2727``, ``net3877``,
  ``net2981``) get 25 to 38% more resistance from the global-route estimate
  than from extraction.

Timing under each estimate
--------------------------

The trials set the following values (kohm and fF per um, as the commands
take them) and run one estimate:

* ``placement_median``: ``set_wire_rc -signal -resistance 0.0334
  -capacitance 0.183``, the median over all nets of 20 um or more.
* ``placement_detour2``: twice those values, as a uniform detour factor of 2.
* ``global_route_fit``: ``set_layer_rc`` on M2 to M7 with the fitted values
  (M2 0.0458 and 0.143, M3 0.0282 and 0.179, M4 0.0165 and 0.179, M5 0.0146
  and 0.205, M6 0.0124 and 0.210, M7 0.0089 and 0.210).
* ``global_route_median``: ``set_layer_rc`` on M2 to M7 with the median
  values (M2 0.0356 and 0.165, M3 0.0334 and 0.181, M4 0.0230 and 0.182, M5
  0.0210 and 0.205, M6 0.0146 and 0.155, M7 0.0143 and 0.208).

.. list-table::
   :header-rows: 1

   * - Parasitics (SS)
     - Setup (ps)
     - TNS (ps)
     - Slew violations
     - Load violations
     - Worst endpoint
   * - placement estimate, flow's RC
     - +11.3
     - 0
     - 0
     - 0
     - ``_50373_/ENA`` (a clock gate's enable)
   * - global-route estimate, flow's RC
     - -196.2
     - -6,168.7
     - 69
     - 2
     - ``u_collector.count[1]_reg/D``
   * - ``placement_median``
     - -8.8
     - -15.7
     - 0
     - 0
     - ``_50373_/ENA``
   * - ``placement_detour2``
     - -647.4
     - -422,019.2
     - 3,089
     - 0
     - ``u_collector.entries[0][63]_reg/D``
   * - ``global_route_fit``
     - -287.1
     - -15,867.4
     - 116
     - 17
     - ``u_station3.cfg_wdata_out[20]_reg/D``
   * - ``global_route_median``
     - -271.4
     - -14,044.5
     - 117
     - 1
     - ``u_station3.cfg_wdata_out[20]_reg/D``
   * - extraction
     - -583.5
     - -33,299.6
     - 130
     - 16
     - ``u_station3.cfg_wdata_out[22]_reg/D``

All 20 worst endpoints under extraction are the stations' ``cfg_wdata_out``
registers (``u_station3.cfg_wdata_out[22]_reg`` at -583.5 ps to
``u_station1.cfg_wdata_out[20]_reg`` at -439.3 ps). With the kit's values the
global-route estimate ranks the collector's count first, and with either set
of layer values from extraction it ranks the configuration bus first, as
extraction does.

Wire RC for the route stage
---------------------------

No wire RC lets the placement estimate see these misses. With extraction's
median per um it reads -8.8 ps against -583.5 ps. A uniform factor overprices
every other net: at twice the median, setup reads -647.4 ps, but on the
collector's FIFO rather than the configuration bus, and with 3,089 slew
violations where extraction has 130. We therefore suggest the median values
for repair before the global route (``set_wire_rc -signal -resistance 0.0334
-capacitance 0.183``), which adds the 6% of capacitance that ordinary nets
lack, and the median layer values (``global_route_median``) for every
estimate after the global route. The global-route estimate then reads
-271.4 ps with 117 slew violations (-196.2 ps and 69 with the kit's values),
against -583.5 ps and 130 after extraction, and finds the same endpoints.
The remaining 312 ps lie on the same configuration paths. Their long nets
run side by side, and the estimate, which sees no neighbours, gives them 81
to 85 fF with the kit's values against 91 to 126 fF extracted. These nets have to be repaired on the global route's or the extracted
parasitics, or kept short by giving the configuration bus its own tracks
through the spine.

Not checked
-----------

* Hold and the FF corner were not compared.
* The fit treats coupling capacitance as grounded, as timing without
  crosstalk does, and its constant per net mixes vias and pin access.
* The Elmore delays are computed by the script from each SPEF and are not
  the timer's wire delays.
* The trials were run only on R14's routed top, whose repair had already
  been made on the flow's values. The route stage was not run again with the
  suggested values: it will place other buffers, and the global route and its
  detours will change with them.
