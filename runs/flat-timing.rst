Flat timing, clock report and shares
====================================

Sign-off times each level on its own, the top with the slice's Liberty view, so it sees neither the
slices' own paths under the top's clock tree nor the skew between the two levels' trees. The project's own
scripts in flow/check/ cover that and the targets that sign-off does not measure:

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Fails on
   * - ``make flat-timing``
     - flat_timing.tcl (OpenSTA)
     - negative setup or hold slack, an unconstrained endpoint, a missing file or tool, a cell without a
       Liberty view, an unread SPEF line, a loaded driver without parasitics
   * - ``make clock-report``
     - clock_report.tcl (OpenSTA)
     - insertion over 600 ps at any flop or SRAM clock pin, skew over 100 ps across ``clk`` or ``reg_clk``,
       ideal clocks, a clock pin without a rising edge
   * - ``make shares``
     - shares.tcl (OpenROAD)
     - hold buffers at 10% of standard-cell area or more, SLVT over 35% of standard cells, at either level
       or for the block

flat_timing.tcl and clock_report.tcl share flat_design.tcl, which links the top's final netlist with the
slice's final netlist under ``u_slice0`` to ``u_slice3``, reads the top's SPEF and the slice's SPEF once
for each instance (``read_spef -path``), and reads constraints/tlr_top.sdc in the mode given, with
``::clock_tree_built`` set so that port budgets count from the mean clock arrival. One corner is loaded
a session: the LVT and SLVT NLDM views at SS or FF and the four fakeram views. The SDC's 5% derates
apply, and the slice's fakeram7_128x64 and fakeregfile_64x64 get the 10% that the slice's own SDC
gives them. Paths are grouped by where they start and end: inside each slice, top to slices (top
registers and input ports to slice registers), slices to top, and inside the top.

The clock report takes the rising arrival at every flop and SRAM clock pin without the OCV derates,
measured from the clock's port, and groups it by slice instance, the slices' SRAMs, the slice port
registers (found by walking from each slice port through buffers and inverters), the cache data
macros, the cache tag macro, the top's core registers and the ``reg_clk`` registers. Skew is the spread
of arrivals over all ``clk`` sinks of the block, and over the ``reg_clk`` registers.

shares.tcl reads both final databases. Standard cells exclude the physical-only cells (taps, fillers,
decaps and antenna diodes); tie cells count. Hold buffers are the instances named ``hold*``, and SLVT
cells are the masters ending in ``_SL``. The block figures count the slice four times. The L's core area
is the core polygon of the top database, and its content is the top's cells, the cache macros and four
times the slice's cells and macros.

Inputs are make variables, with signoff's outputs of each level as defaults (layout/final.v and
parasitics/CORNER.spef under build/signoff/tlr_top and build/signoff/tlr_slice) and each flow's
6_final.odb for the shares. ``CHECK_TOP_ODB`` and ``CHECK_SLICE_ODB`` take placed databases instead: the
netlists are then written from them, with the platform's placement estimate as parasitics (the same file
at both corners) and ideal clocks. Every tool runs on two threads.

Placed development run
----------------------

The scripts were brought up on the placed slice (build/flow/tlr_slice, 3_place.odb of 12:26) and the
placed top with that slice's views (build/flow/tlr_top_p8, 3_place.odb of 12:39), with the SDC of commit
0f406d9 on the netlist from before that commit's register-port change::

   make flat-timing CHECK_RUN=placed CHECK_TOP_ODB=... CHECK_SLICE_ODB=...

.. list-table:: Flat timing, func, ideal clocks, placement parasitics (ps)
   :header-rows: 1

   * - Group
     - Setup WNS SS
     - Hold WNS SS
     - Setup WNS FF
     - Hold WNS FF
   * - inside each slice
     - +318.7
     - +34.3
     - +707.3
     - -9.1 (8 endpoints)
   * - top to slices
     - +236.7
     - +104.4
     - +369.2
     - +48.3
   * - slices to top
     - +156.8
     - +102.8
     - +357.3
     - +49.6
   * - inside the top
     - -3,164.1 (32 endpoints)
     - +10.8
     - -3,020.8
     - -15.4 (156 endpoints)

The setup misses are the register-port outputs (``reg_rdata``, ``reg_ack``) of the netlist before the
register-port change; hold before the tree and hold repair is not meaningful. A session takes about
2.5 minutes (132,364 instances, 34,147 clock pins).

The clock report on this data, with clocks propagated over the unbuffered clock nets, gives 13.5 to 25.1 ns
of insertion and fails every limit, as it must. shares.tcl gives the following on the placed databases:

.. code-block:: text

   level         cells    cell um2    hold   hold um2  hold %     slvt  slvt %
   tlr_slice     24751      4547.7       0        0.0    0.00     3313   13.39
   tlr_top       19589      2663.6       0        0.0    0.00     1993   10.17
   block        118593     20854.6       0        0.0    0.00    15245   12.85

   tlr_slice utilization: 6226.4 um2 (cells 4547.7, macros 1678.7) over its core of 9890.6 um2 = 62.95%
   tlr_top utilization: cells 2663.6 and cache macros 3160.1 um2 over the L less the slices (18419.6 um2) = 31.62%
   L utilization: top 2663.6 + cache macros 3160.1 + 4 x slice content 6226.4 over the L core of 58868.9 um2 = 52.20%

Runs on the clock-tree and routed databases
-------------------------------------------

Two later pairs were run with propagated clocks. The first (14:40) took both levels after the clock
tree (build/flow/tlr_slice_cts2 and build/flow/tlr_top_r1, 4_cts.odb, placement parasitics). The second
(16:50) took the routed slice as sign-off exported it (build/signoff/tlr_slice, layout/final.v and
parasitics/SS.spef and FF.spef, extracted from 6_final.odb of 15:55) and the top after its clock tree
on the routed slice's views (build/flow/tlr_top, 4_cts.odb of 16:28, placement parasitics).

.. list-table:: Flat timing, func (ps)
   :header-rows: 1

   * - Figure
     - Clock-tree pair
     - Routed slice, top after its tree
   * - setup WNS, SS
     - +92.3
     - +88.1 (top to cache data macro address)
   * - hold WNS, SS
     - +7.6
     - -12.2 (64 endpoints inside the top)
   * - setup WNS, FF
     - +301.8
     - +328.1
   * - hold WNS, FF
     - -3.8 (3 top-to-slice endpoints)
     - -10.5 (197 endpoints in each slice), -8.9 (255 inside the top)
   * - hold inside each slice, SS
     - +7.6
     - +0.4

With the routed slice's SPEF a flat session takes about 10 minutes and a clock-report session about
4 minutes, each on two threads. The slice's FF hold miss in the flat run (-10.5 ps on 197 scan-input endpoints) equals the figure of the
slice's own report before its ECO. The clock report of the second pair:

.. code-block:: text

   group                                              sinks      min     mean      max     skew
   u_slice0 (SS)                                       7678    282.7    343.7    402.1    119.4
   u_slice3 (SS)                                       7678    268.0    329.0    387.4    119.4
   slice SRAMs (SS)                                      20    268.0    281.8    289.7     21.7
   slice port registers (SS)                           2364    313.0    336.3    358.7     45.7
   cache data macros (SS)                                 2    329.9    330.8    331.7      1.9
   cache tag macro (SS)                                   1    333.9    333.9    333.9      0.0
   top core registers (SS)                             3382    348.0    371.4    403.5     55.5
   slice port registers, top registers and macros     5749    313.0    357.0    403.5     90.5
   clk, block (SS)                                    34097    268.0    343.8    404.3    136.3
   clk, block (FF)                                    34097    175.0    216.1    266.2     91.2
   reg_clk registers (SS)                                82    155.4    157.7    167.7     12.3

Insertion stays under 600 ps everywhere (404.3 ps at most), but the block's skew at SS is 136.3 ps
against 100 ps, and the slice's own tree spreads 119.4 ps, so the limit cannot be met by the top's
balancing alone. The clock-tree pair gave 150.6 ps at SS (137.5 ps inside the slice).

shares.tcl on the routed slice (6_final.odb) and the top after global route (build/flow/tlr_top,
5_1_grt.odb of 17:07):

.. code-block:: text

   level         cells    cell um2    hold   hold um2  hold %     slvt  slvt %
   tlr_slice     29348      4992.8    3944      287.5    5.76     3313   11.29
   tlr_top       22797      2992.5    1795      130.9    4.37     2158    9.47
   block        140189     22963.8   17571     1280.9    5.58    15410   10.99

   tlr_slice utilization: 6671.5 um2 (cells 4992.8, macros 1678.7) over its core of 9890.6 um2 = 67.45%
   L utilization: top 2992.5 + cache macros 3160.1 + 4 x slice content 6671.5 over the L core of 58892.5 um2 = 55.76%

The slice's hold buffers are all BUFx2_ASAP7_75t_L named ``hold*``; its 113 ``clock_pad_*`` buffers
belong to the clock tree and are not counted.

Failing probes
--------------

Each script was run once on a bad input and failed with exit status 2 from make:

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Result
   * - flat timing
     - slice SPEF folder that does not exist
     - ``FAIL: missing file '.../SS.spef'``
   * - flat timing
     - slice netlist copy with one flop's master renamed to SDFHx9_ASAP7_75t_L
     - ``FAIL: 4 instances have pins but no Liberty view``
   * - flat timing
     - top netlist cut off at 2 MB
     - ``Error: ... line 51250, syntax error``
   * - flat timing
     - slice SPEF copy with one ``*D_NET`` renamed
     - ``FAIL: 4 SPEF lines were not read``
   * - flat timing
     - SDC copy without the triangle output delays
     - ``864 unconstrained endpoints``
   * - flat timing
     - ``STA=/nonexistent/sta``
     - ``FAIL: /nonexistent/sta not found``
   * - clock report
     - placed data with propagated, unbuffered clocks
     - insertion up to 25,083.3 ps and skew 19,589.8 ps, every limit failed
   * - shares
     - ``HOLD_PATTERN='*'``
     - hold buffers 100% at each level
   * - shares
     - slice database copy with 8,000 LVT cells swapped to SLVT
     - ``FAIL: tlr_slice SLVT 45.71% of cells``, block 39.84%
   * - shares
     - database that does not exist, ``OPENROAD=/nonexistent/openroad``
     - ``FAIL: missing database``, ``FAIL: ... not found``

Not checked
-----------

The routed top was not finished when this record was written (its detailed route was in progress at
17:35), so no run here covers the routed top, and every top figure above rests on placement parasitics.
The fakeram views are typical only, so all timing through the SRAMs is an estimate.

Shift mode is not timed flat. OpenSTA passes no rising edge through a clock gate whose test enable is held
at 1, so in shift every gated register is left unclocked: the placed block gave 31,002 unconstrained
endpoints (23,737 SI and 5,112 D pins, 873 ports, the SRAM write-data pins). Sign-off times shift at each
level. The clock report leaves out the OCV derates, which flat timing applies. In flat timing the mean
clock arrival that the port budgets count from includes the 23 SRAM clock pins among 34,147, which
sign-off leaves out.

Routed levels
-------------

With the routed top (its sign-off layout run's netlist and parasitics) and the routed slice
(its whole sign-off run's netlist and parasitics under each of the four instances), ``make
flat-timing clock-report`` gave at SS in the func mode:

.. code-block:: text

   setup WNS 71.3 ps, TNS 0.0 ps; hold WNS -29.8 ps, TNS -97.3 ps; unconstrained endpoints 0
   group            setup_wns  setup_tns  fails   hold_wns   hold_tns  fails
   inside u_slice0      237.2        0.0      0        0.5        0.0      0
   top to slices        119.0        0.0      0       35.2        0.0      0
   slices to top        139.8        0.0      0        9.9        0.0      0
   inside top            71.3        0.0      0      -29.8      -97.3     33

.. code-block:: text

   clock insertion from the block clock pin, mode func, corner SS, without OCV derates (ps)
   group                                              sinks      min     mean      max     skew
   u_slice0                                            7678    281.7    342.7    401.1    119.4
   u_slice3                                            7678    261.5    322.5    380.9    119.4
   cache data macros                                      2    319.3    319.6    320.0      0.7
   cache tag macro                                        1    310.4    310.4    310.4      0.0
   top core registers                                  3382    336.1    367.3    405.6     69.5
   slice port registers, top registers and macros      5749    306.5    352.8    405.6     99.1
   FAIL: clk, block: skew 144.1 ps over 100 ps

At FF:

.. code-block:: text

   setup WNS 301.7 ps, TNS 0.0 ps; hold WNS -16.3 ps, TNS -2691.7 ps; unconstrained endpoints 0
   inside u_slice0      604.2        0.0      0      -10.5     -414.2    197
   top to slices        328.0        0.0      0       15.4        0.0      0
   slices to top        317.7        0.0      0        2.9        0.0      0
   inside top           301.7        0.0      0      -16.3    -1030.6    207

The slices miss hold at FF on the same 197 scan inputs as in their own sign-off run, and the top
on 207 endpoints, 96 of which its own sign-off run also reports. The paths between the levels
meet hold at both corners. At FF the insertion is at most 259.4 ps and the block skew 85.9 ps,
within the limit. The
block skew at SS fails because each slice's own tree spreads its registers over 119.4 ps; the
slice port registers, the top's registers and the cache macros lie within 99.1 ps of each
other. The hold misses at SS are all inside the top, at the cache SRAM address pins, whose
fakeram views carry 10% derate in this run. Sign-off at the top level alone reads +3.0 ps of
hold at SS, because it times the slices by their views.
