Top built again from synthesis
==============================

The top was built again from synthesis (run top-build-2, ``make top-final NUM_CORES=8`` at commit
aa683b8, RTL 0f406d9) for three changes: chain 20's scan ports are constrained against reg_clk,
the grid and band of top-next replace the old ones (top-next.rst), and the repairs that the
routed top missed run at global route, ahead of the only detailed route. The slice views are
those of the routed slice of slice-route, whose pins the top is built on.

Repair at global route
----------------------

The flow's own repair after global route stays off, because with ``scan_en`` free its setup
repair loops on the slices' ``scan_en`` pins. ``grt_repair.tcl`` runs in its place on the global
routes' parasitics. It repairs slew and capacitance (20% and 10% margins) with both test controls
free, since under case analysis the resizer leaves the constant ``scan_en`` net alone, and then
hold with ``scan_en`` and ``test_mode`` at 0, a margin of 15 ps and the scan inputs' minimum input
delay taken 45 ps earlier (the flat hold misses at SS were on those inputs, see flat-timing.rst).

.. code-block:: text

   4_1_cts          1,010 hold endpoints, 2,624 hold buffers (flow margin 6 ps)
   5_1_grt          overflow 0, 2,860,597 tracks, 19.30% used, 359,068 um of wire
   before repair    363 slew misses at the margins, hold -35.2 ps
   slew repair      135 cells resized, 104 buffers on 231 nets, no slew or capacitance miss
   hold repair      1,762 endpoints, 1,853 hold buffers; setup +50.6 ps, hold +15.0 ps
                    (test controls at 0)
   after the route  test controls free: SS setup -139.5 ps on 146 scan_en paths into the
                    slices (held at 0 by sign-off in func), SS hold +31.6 ps, FF setup +125.1 ps,
                    FF hold +12.2 ps; no slew or capacitance miss

The summary of the global route (``5_1_grt_summary.txt``) gives:

.. code-block:: text

   worst band track use 68.0%
   slow clock latency (ps): u_slice0 141.1 u_slice1 140.8 u_slice2 145.8 u_slice3 132.9
     u_data_high 350.0 u_data_low 348.5 u_tag 312.9 registers mean 388.7 min 370.8 max 419.2
   fast clock latency (ps): u_slice0 87.0 u_slice1 86.7 u_slice2 94.4 u_slice3 94.2
     u_data_high 234.0 u_data_low 232.6 u_tag 199.8 registers mean 239.8 min 227.8 max 262.3
   cells 24896, area 3157.7 um2, SLVT 8.7%, hold buffers 3873 (282.3 um2, 8.94% of cell area)

The band's worst cut is at 68.0% of its tracks, under the 70% of the plan, where the old band
had 72.6%.

Detailed route
--------------

The detailed route ran on eight threads beside the slice's flow on six:

==========  =============  ==========
Pass        Markers after  Minutes
==========  =============  ==========
0           8,391          23.9
1           1,195          28.2
2           838            12.7
3           80             7.9
4           40             27.0
5           40             20.4
6           4              6.6
7 to 9      4              1.5 to 5.6
10 to 17    2              1.5 to 5.4
==========  =============  ==========

Passes 4 and 5 ran almost on one thread (31 minutes of processor time in 27), on the register
file's nets that cross the band north of S1. The two markers left from pass 10 on are a short
on M6 between a register-file net (``u_regs/_0711_``) and S1's obstruction at its west edge
(85.11, 27.46 um) and an M7 spacing marker between ``reg_rdata[10]`` and a VDD strap north of S1
(40.03, 127.0 um).

The route was stopped in its 20th pass, and the final stage now stops the router after seven
passes (``TOP_ROUTE_PASSES``), so that the markers left, four after pass 6 in this build, go to
the routing check and a scripted repair instead of hours of single-threaded passes. The same
global route was then routed again with that setting (below).

Second route and its sign-off checks
------------------------------------

The second route (``make top-final NUM_CORES=8`` at commit 4208122) repeated the first one pass
for pass (8,391, 1,195, 838, 80, 40, 4 and 4 markers) and stopped after pass 6 with four markers
on two nets. The final stage then wrote the fill, the final report and the GDS. The bump points
that bumps.tcl places on the final database equal the 565 of signoff/tlr_top.toml.

``signoff run signoff/tlr_top.toml --only timing,routing,ir,power,placement,macros,grid -j 8
--out build/signoff/top_build2`` (not a whole run) gave:

.. code-block:: text

   slack       setup func +60.5 SS, +168.9 TT, +232.3 FF; shift +359.1 SS
               hold +34.5 SS, +18.9 TT, +8.1 FF in both modes
               (fails only because the pending row had nothing left to cover)
   ir          drop/VDD 1.9259 % (at most 2), 13.5 mV at a read-arbiter leaf buffer
               drop/VSS 1.2127 % (at most 2), 8.49 mV at u_slice2
               (fails only because the pending row had nothing left to cover)
   electrical  slew/func/SS 29 pins over, worst u_regs/_2352_/A 0.4358 ns; TT 1 pin (open)
   clocks      pass: latency 364.4 ps at SS, skew 53.3 ps, port skew 21.0 ps, clock slew 48.3 ps
   routing     4 markers: reg_rdata[10] against S1 (M5, M6 spacing) and a VDD strap (M7 short)
               at 40.3, 127.0 um; u_regs/_0711_ against S1's west edge (M6 short) at 85.1, 27.4 um
   passed      placement, grid, parasitics, corners, macros, power (194.2 mW), constrained,
               exceptions, sdc
   figures     24,896 cells, 3,157.7 um2 of cells, utilization 59.78%, 318,173 um of wire

The rows for slack and ir are removed from signoff/pending, electrical is restated, and routing
has a row for the four markers. Not run on this database: drc, lvs, gatesim, equiv, rtl,
structure, crossings, levels and the other function checks of a whole run, flat timing, the
clock report and the scan shift simulation; the whole run started afterwards was stopped at the
end of the session.
