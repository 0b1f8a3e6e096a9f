Rebuild from an empty build folder, and the top's second whole run
==================================================================

Both levels were built again from synthesis in an empty build folder, with
``make signoff-build NUM_CORES=8`` at commit faf1406, on a machine about three times faster than
the one of the earlier runs. The slice took 30 minutes (detailed route 16) and the top 62
(detailed route 42).

Both builds repeated the earlier ones. The slice's detailed route ended with the same two M4
markers between the vertex banks, and its whole sign-off run reads the same figures as
slice-signoff (below). The top's global route and its repair gave the figures of top-build-2
(band 68.0% at the worst cut, 1,853 hold buffers, 24,896 cells, hold +12.2 ps at FF), and its
detailed route the same markers pass for pass (8,391, 1,195, 838, 80, 40, 40, 4 and 4).

Whole run of the top
--------------------

``signoff run signoff/tlr_top.toml -j 8 --record`` on that routed top (run top-signoff-2) took 22
minutes:

.. code-block:: text

   SIGNOFF FAIL tlr_top (not signed off): 24 passed; failed: crossings, lvs;
     open: routing, electrical, levels
   FAIL  crossings  static/u_reset.regs_port_rst_n: u_reset.regs_port_rst_n, scan_out: matches no crossing
   FAIL  lvs        shorts: 1 shorts: VDD to reg_rdata[10]
   OPEN  routing    four markers on reg_rdata[10] and u_regs/_0711_ (pending)
   OPEN  electrical slew/func/SS: 29 pins over; worst u_regs/_2352_/A 0.4358 ns (pending)
   PASS  drc        the deck ran on 162 of the die's 810 windows; no judged marker
   PASS  slack, clocks, ir, power, gatesim, equiv, rtl, bench, mutants, coverage, macros, grid,
         placement, structure, design, sdc, constrained, exceptions, corners, parasitics, size

The crossing entry from ``u_reset.regs_port_rst_n`` to ``scan_out`` dates from before chain 20's
scan ports were timed against reg_clk. Its path is now inside one clock, so the entry matched
nothing and was removed; ``--only crossings`` then passed (6 of 6). The LVS short is the M7
marker of ``reg_rdata[10]`` against a VDD strap, which top-signoff-1's route did not have.

Markers after the route
-----------------------

Both marker nets lie at an edge of S1. ``reg_rdata[10]`` runs from its output buffer in the band
(44.66, 129.60 um) to its port on the south edge (43.39, 0 um) on M7 over S1, on a track at
x = 40.05 um. North of S1 that track ends against the top's VDD strap on M7 (40.068 to 40.612 um,
from y = 127.008 um), and the net cannot leave M7 inside S1, so its last via lands within the
spacing of S1's edge. ``u_regs/_0711_`` runs from a cell in the channel east of S1 to the band,
and passes through the 0.445 um on S1's east side that the slice's abstract leaves without
obstruction on M1 to M6 (it ends at 79.583 of 80.028 um). Its M6 wire there meets the
obstruction's edge.

The route stops after seven passes, and ``route_fix.tcl`` takes the routed database, removes the
wires of the nets that the route's markers name and routes them again with every other wire kept.
Three versions were tried:

============================================  ==================================  ==========
Version                                       Markers after the passes            Minutes
============================================  ==================================  ==========
the two nets routed again                     174 in pass 0, 2 after ten passes   about 25
as above, and S1's unobstructed strip         428 in pass 0, 167 after ten        about 25
blocked on M1 to M6 in the top
the two nets routed again, with each          see below
marker's layer blocked 0.25 um round it
for that route only
============================================  ==================================  ==========

The first version left the same two markers. The second showed that the top's own wires use the
strips beside the slices (after ten passes 167 markers named 47 nets, on M2 to M7), so blocking them after the
route conflicts with them; such a blockage belongs in the floorplan of the next build. The third
is the final stage's (top.mk: the route keeps its database as 5_2_route_raw.odb, and the final
stage runs route_fix.tcl with TOP_FIX_PASSES = 10 ahead of fill and GDS).

The same stage then ran on the rebuilt route. The nets' first pass had 173 markers and the last
three passes kept 3:

.. code-block:: text

   Short  inst:u_slice1 net:u_regs/_0711_   (85.109, 28.032) - (85.151, 28.064) on M6
   Short  net:reg_rdata[10] net:VDD         (40.437, 126.208) - (40.811, 126.240) on M6
   Short  net:reg_rdata[10] inst:u_slice1   (40.437, 126.208) - (40.811, 126.240) on M6

The blocks moved the markers rather than removing them: ``u_regs/_0711_`` met S1's edge 0.64 um
further north, just outside its block, and ``reg_rdata[10]`` now drops to M6 inside S1's outline,
onto a VDD shape. Of the three versions, the first (the nets routed again without blocks) is the
best, with two markers and no short to a supply, and the final stage returns to it. Both nets
are held by the geometry at S1's edges: the unobstructed strip of the slice's abstract, and the
top's M7 VDD strap that ends the net's only free M7 track north of S1. They need the strip
blocked in the top's floorplan and the output buffer of ``reg_rdata[10]`` placed over its port's
track, in the next build.

``make top-final NUM_CORES=8`` with that stage (26 minutes) left two markers, as the first
version had:

.. code-block:: text

   Short          inst:u_slice1 net:u_regs/_0711_   (85.109, 27.392) - (85.151, 27.424) on M6
   Metal Spacing  net:reg_rdata[10] net:VDD         (40.032, 127.008) - (40.068, 127.211) on M7

Slice run, flat timing and clock report
---------------------------------------

``signoff run signoff/tlr_slice.toml -j 6 --record`` on the rebuilt slice (run slice-signoff-2)
took 13 minutes and ended SIGNOFF OPEN with the figures of slice-signoff: hold -10.5 ps at FF on
197 scan inputs and -3.6 ps at TT on 8, clock-pin slew 190.06 ps at TT on 753 pins, scan_en slew
326.7 ps at 16 clock gates, the two M4 markers between the vertex banks, and a drop of 1.3041% on
VDD and 1.234% on VSS at the reorder buffer.

``make flat-timing clock-report CHECK_RUN=final2`` on the netlists and parasitics of
top-signoff-2 and slice-signoff-2 (runs flat-timing-2 and clock-report-2):

.. code-block:: text

   func SS  setup WNS 41.5 ps, TNS 0.0 ps; hold WNS 0.4 ps, TNS 0.0 ps   PASS
   func FF  setup WNS 227.9 ps, TNS 0.0 ps; hold WNS -10.5 ps, TNS -1661.0 ps
            inside u_slice0   hold -10.5 ps, 197 fails; top to slices +19.1; slices to top +17.8;
            inside top +5.6                                                FAIL
   clock SS clk, block 34097 sinks 276.2 / 351.3 / 412.2 ps, skew 136.0 ps  FAIL (over 100 ps)
            u_slice0 skew 119.4 ps; slice port registers, top registers and macros 102.3 ps
   clock FF clk, block 184.3 / 223.5 / 272.5 ps, skew 88.2 ps               PASS

Flat hold at SS, -29.8 ps on the top's scan inputs with the routed top of top-signoff-1, is met
since the repair at global route gives the scan inputs 45 ps of extra margin. What misses at FF
is the slice's own hold, which its own run reports too.

``make shares CHECK_RUN=final2`` on the final databases of both levels (run shares-2):

.. code-block:: text

   level         cells    cell um2    hold   hold um2  hold %     slvt  slvt %
   tlr_slice     29348      4992.8    3944      287.5    5.76     3313   11.29
   tlr_top       24896      3157.7    3873      282.3    8.94     2161    8.68
   block        142288     23129.1   19649     1432.4    6.19    15413   10.83
   L utilization: top 3157.7 + cache macros 3160.1 + 4 x slice content 6671.5 over the L core
   of 58891.5 um2 = 56.04%

Third whole run of the top
--------------------------

``signoff run signoff/tlr_top.toml -j 12 --record`` on the top of that final stage (run
top-signoff-3, flow commit bee1629) took 14 minutes:

.. code-block:: text

   SIGNOFF OPEN tlr_top (not signed off): 26 passed; open: routing, electrical, levels
   OPEN  routing     rules/Metal_Spacing/M7: VDD and reg_rdata[10] at 40.050 127.109 um
                     rules/Short/M6: inst:u_slice1 and u_regs/_0711_ at 85.130 27.408 um
   OPEN  electrical  slew/func/SS: 30 pins over; worst u_regs/_2352_/A 0.4358 ns
   OPEN  levels      tlr_slice: build/signoff/tlr_slice/report.json says OPEN
   PASS  lvs, drc (162 of 810 windows), crossings, gatesim, equiv, rtl, slack (setup +61.1 ps,
         hold +8.2 ps at FF), clocks, ir (1.926% VDD, 1.2127% VSS), and the other checks

LVS passes again, since the short to VDD is gone. The slew pins went from 29 to 30 at SS with the
two nets' new wires. The run was not followed by flat timing or the clock report, whose figures
above come from the netlists of top-signoff-2; the two runs differ only in two nets' wires.
