Runs
====

Every run that decided something, with the stage it reached. Setup is at SS and hold at the
corner named, with scan flops, clock gates, 5% OCV (10% on the typical-only macros) and 40 ps
of setup uncertainty. Before the clock trees, clocks are ideal and parasitics are placement
estimates; routed figures use extracted parasitics. Figures through the fakeram macros are
estimates, because their views are typical only.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - GR overflow
     - DRC
     - Cells, area
     - Record
   * - slice-synth
     - 58b5c21
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24,578 cells
     - below
   * - slice-place
     - 6154298
     - detailed placement
     - -4.3
     - -4.3
     - not run
     - not run
     - not run
     - 25,554 cells, 60.0%
     - slice-aspect.rst
   * - slice-tall
     - 6154298
     - detailed placement
     - -6.6
     - -9.7
     - not run
     - not run
     - not run
     - 25,501 cells, 61.9%
     - slice-aspect.rst
   * - slice-tall2
     - 6154298
     - detailed placement
     - +8.3
     - 0.0
     - not run
     - not run
     - not run
     - 25,519 cells, 62.9%, 80.6 x 125.3 um
     - slice-aspect.rst
   * - top-stand-in
     - c996d3f
     - detailed placement
     - not valid
     - not valid
     - not run
     - not run
     - not run
     - slice stand-in of 85 x 95 um
     - top-place.rst
   * - top-tall
     - c996d3f
     - global placement
     - -3218.3
     - -208,974
     - not run
     - not run
     - not run
     - 19,633 cells, band 16.74 um
     - top-place.rst
   * - top-tall2
     - c996d3f
     - detailed placement
     - -3245.3 (ports), +246.8 inside
     - -198,442
     - not run
     - 268
     - not run
     - 19,619 cells, L 52.00%, band 19.17 um
     - top-place.rst
   * - top-place-8
     - e80b751
     - detailed placement
     - -3245.9 (ports), +230.8 inside
     - -160,026
     - not run
     - not run
     - not run
     - 19,589 cells, L 52.00% of 58,869 um2, band 19.13 um
     - top-place.rst
   * - bench-first
     - c7080d6
     - RTL bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10 of 10 runs, 992 beats
     - bench-mutants.rst
   * - bench-mutants
     - 87f05a3
     - RTL bench, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28/30 and 20/20 caught, 970 beats
     - bench-mutants.rst
   * - slice-place-8
     - f2f30d0
     - detailed placement
     - +43.9
     - 0.0
     - not run
     - not run
     - not run
     - 24,687 cells, 62.9%, 78.95 x 125.28 um
     - slice-aspect.rst
   * - bench-mutants-8
     - f2f30d0
     - RTL bench, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28/30 and 20/20 caught, 969 beats
     - bench-mutants.rst
   * - slice-synth-8
     - f2f30d0
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24,853 cells (24,848 standard cells)
     - below
   * - model
     - e58a759
     - Murphi models
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,634,994 and 957,861 states, no error
     - model/README.rst
   * - ci-clean
     - 3178bfc
     - make ci on a clean checkout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed in 16 min 45 s
     - below
   * - rtl-regs
     - 0f406d9
     - RTL bench, mutants, coverage; top synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10 of 10 runs, 969 beats, 28/30 and 20/20 caught, 99.4% lines; top 18,403 cells
     - four-state.rst
   * - four-state
     - 0f406d9
     - four-state Icarus run, top RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - no unknown control output, 1,637 cycles
     - four-state.rst
   * - ci-clean-2
     - adbf9ab
     - make ci on a clean checkout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed in 18 min 46 s
     - below
   * - slice-route
     - f2f30d0
     - GDS (flow a9cd444)
     - +36.4
     - 0.0
     - -10.7 (FF)
     - 0
     - 2 router markers
     - 29,284 cells, 4,990.0 um2, 68.0%
     - slice-route.rst
   * - slice-signoff
     - f2f30d0
     - whole signoff run (flow a9cd444)
     - +38.2
     - 0.0
     - -10.5 (FF)
     - 0
     - 0 judged (deck on 36 of 117 windows)
     - SIGNOFF OPEN: 22 passed, open routing, ir, slack, clocks, electrical; 29,353 cells, 4,992.8 um2
     - slice-route.rst
   * - slice-fixes
     - f2f30d0
     - GDS (flow c73afc1, branch slice-fixes)
     - +30.6
     - 0.0
     - -7.4 (FF)
     - 0
     - 0 router markers
     - 29,332 cells, 5,016.4 um2, 68%
     - slice-fixes.rst
   * - slice-fixes-signoff
     - f2f30d0
     - whole signoff run (flow c73afc1)
     - +19.3
     - 0.0
     - -15.8 (SS), -6.4 (FF)
     - 0
     - 0 judged (deck on 36 of 117 windows)
     - SIGNOFF FAIL: 22 passed; routing, ir, clocks pass but kept pending rows (removed); open slack, electrical; 29,396 cells, 5,019.2 um2
     - slice-fixes.rst
   * - slice-fixes-2
     - f2f30d0
     - GDS (flow 46a1d86, branch slice-fixes)
     - +28.5
     - 0.0
     - -36.7 (SS), -53.1 (FF)
     - 0
     - 0 router markers
     - 31,390 cells, 5,173.3 um2, hold buffers 7.30%
     - slice-fixes.rst
   * - slice-fixes-2-signoff
     - f2f30d0
     - whole signoff run (flow of slice-fixes-2)
     - +11.5
     - 0.0
     - -36.7 (SS), -48.8 (TT), -55.6 (FF)
     - 0
     - 0 judged (deck on 36 of 117 windows)
     - SIGNOFF FAIL: 23 passed; failed clocks, ir; open slack, electrical; 31,454 cells, 5,176.1 um2, 69.89%
     - slice-fixes.rst
   * - top-place-final
     - 0f406d9
     - detailed placement (func mode)
     - +170.0
     - 0.0
     - not run
     - not run
     - not run
     - 19,613 cells, 2,684.1 um2, L 52.00%
     - top-place.rst
   * - top-route
     - 0f406d9
     - GDS (flow 6cc8d48)
     - -178.9 at global route (scan_en only)
     - n/a
     - -13.0 (FF) at global route
     - 0
     - 0 router markers
     - 22,797 cells, 2,992.5 um2, band 72.6%
     - top-route.rst
   * - top-signoff-layout
     - 0f406d9
     - signoff layout and timing checks of the routed top
     - +71.3 (func), -3,262 (shift)
     - n/a
     - +3.0 (SS), -9.5 (FF)
     - 0
     - 0 routing violations; deck not run
     - IR 2.51% VDD, 2.05% VSS; 194.1 mW
     - top-route.rst
   * - top-signoff-1
     - 0f406d9
     - whole signoff run of the routed top
     - +71.3 (func), -3,262 (shift)
     - n/a
     - +3.0 (SS), -9.5 (FF)
     - 0
     - deck clean on 168 of 840 windows; 0 routing violations; LVS traced clean
     - 790 slew misses; IR 2.51% VDD, 2.05% VSS; 194.1 mW
     - top-signoff.rst
   * - top-shift-sdc
     - 0f406d9
     - signoff slack, sdc, exceptions, constrained on the routed top, constraints of 9afd16a
     - +71.3 (func), +231.0 (shift)
     - n/a
     - +3.0 (SS), -9.5 (FF)
     - n/a
     - n/a
     - chain 20 against reg_clk
     - top-signoff.rst
   * - top-eco-1
     - 0f406d9
     - routed repair: placement check failed
     - n/a
     - n/a
     - +15.0 in its own timing
     - n/a
     - n/a
     - slew 790 to 565, 1,931 hold buffers; 69 overlaps
     - top-eco.rst
   * - top-eco-2
     - 0f406d9
     - routed repair, route around it stopped
     - +71.3 in its own timing
     - n/a
     - +15.0 in its own timing
     - n/a
     - 418,892 markers halfway through the first pass
     - slew 790 to 82, 222 buffers, 1,931 hold buffers
     - top-eco.rst
   * - top-eco-3
     - 0f406d9
     - routed repair, full reroute stopped in pass 16
     - +71.3 in its own timing
     - n/a
     - +15.0 in its own timing
     - n/a
     - 1 router marker from pass 8 on
     - as top-eco-2
     - top-eco.rst
   * - tb-mut-mutants
     - 0f406d9
     - signoff bench and mutants with the mask-arbitration case
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 29 of 30, 20 of 20; bench 10 of 10
     - bench-mutants.rst
   * - shares-final
     - 0f406d9
     - shares on both routed databases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 140,189 cells, hold buffers 5.58%, SLVT 10.99%, L 55.76%
     - top-route.rst
   * - flat-timing
     - 0f406d9
     - flat timing: routed slice, top after its tree
     - +88.1
     - 0.0
     - -12.2 (SS), -10.5 (FF)
     - n/a
     - n/a
     - insertion 404.3 ps, skew 136.3 ps at SS
     - flat-timing.rst
   * - scan-shift
     - 0f406d9
     - scan shift, routed slice, top at global route
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4 of 4 and 21 of 21 chains
     - scan-shift.rst
   * - flat-timing-final
     - 0f406d9
     - flat timing and clock report, routed levels
     - +71.3 (SS)
     - 0.0
     - -29.8 (SS)
     - n/a
     - n/a
     - hold -16.3 (FF); insertion at most 405.6 ps, skew 144.1 ps at SS, 85.9 ps at FF
     - flat-timing.rst
   * - scan-shift-final
     - 0f406d9
     - scan shift on the routed netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4 of 4 and 21 of 21 chains
     - scan-shift.rst
   * - top-next
     - 0f406d9
     - global route (new grid and band width)
     - +146.4 placed (func); -139.5 at global route (scan_en only)
     - 0.0 placed
     - -15.4 (FF) at global route
     - 0
     - 0 router markers on the grid
     - 22,939 cells, 3,004.5 um2, band 67.7%, drop estimate 1.32% VDD, 1.27% VSS
     - top-next.rst
   * - top-build-2
     - 0f406d9
     - global route with repairs; detailed route stopped in pass 20 at 2 markers
     - -139.5 at global route (scan_en only, free in the flow); +50.6 with the test controls at 0
     - n/a
     - +31.6 (SS), +12.2 (FF) at global route
     - 0
     - 2 router markers from pass 10 on (stopped)
     - 24,896 cells, 3,157.7 um2, band 68.0%, hold buffers 8.94% of the top's cell area
     - top-build-2.rst
   * - top-build-2-layout
     - 0f406d9
     - second route (seven passes), sign-off timing, routing, ir, power and layout checks
     - +60.5 (func), +359.1 (shift)
     - 0.0
     - +34.5 (SS), +8.1 (FF)
     - 0
     - 4 router markers on two nets; deck not run
     - IR 1.93% VDD, 1.21% VSS; 29 slew pins at SS; skew 53.3 ps; 194.2 mW
     - top-build-2.rst
   * - slice-rebuild
     - 0f406d9
     - GDS (flow faf1406, empty build folder)
     - +38.2
     - 0.0
     - -10.5 (FF)
     - 0
     - 2 router markers
     - same as slice-route
     - rebuild.rst
   * - slice-signoff-2
     - 0f406d9
     - whole signoff run (flow faf1406)
     - +38.2
     - 0.0
     - -10.5 (FF)
     - 0
     - 0 judged
     - SIGNOFF OPEN: 22 passed, open routing, ir, slack, clocks, electrical; figures of slice-signoff
     - rebuild.rst
   * - top-rebuild
     - 0f406d9
     - GDS (flow faf1406, empty build folder)
     - +60.5
     - 0.0
     - +8.1 (FF)
     - 0
     - 4 router markers
     - 24,896 cells, 3,157.7 um2 (as top-build-2)
     - rebuild.rst
   * - top-signoff-2
     - 0f406d9
     - whole signoff run (flow faf1406)
     - +60.5
     - 0.0
     - +8.1 (FF)
     - 0
     - 0 judged (deck on 162 of 810 windows); 4 router markers
     - SIGNOFF FAIL: 24 passed; failed crossings, lvs; open routing, electrical, levels
     - rebuild.rst
   * - flat-timing-2
     - 0f406d9
     - flat timing of top-signoff-2 and slice-signoff-2
     - +41.5 (SS)
     - 0.0
     - +0.4 (SS), -10.5 (FF)
     - n/a
     - n/a
     - hold misses only inside the slices
     - rebuild.rst
   * - clock-report-2
     - 0f406d9
     - clock report of the same netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - insertion at most 412.2 ps SS; skew 136.0 ps SS, 88.2 ps FF
     - rebuild.rst
   * - slice-next
     - 0f406d9
     - global route (flow 38f8f0c, branch slice-next)
     - +25.6
     - n/a
     - -130.9 (FF)
     - 0
     - not routed
     - 29,042 cells after the tree
     - slice-next.rst
   * - shares-2
     - 0f406d9
     - shares of the rebuilt levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 142,288 cells, hold buffers 6.19%, SLVT 10.83%, L 56.04%
     - rebuild.rst
   * - top-signoff-3
     - 0f406d9
     - whole signoff run of the top after the route repair (flow bee1629)
     - +61.1
     - 0.0
     - +8.2 (FF)
     - 0
     - 0 judged (deck on 162 of 810 windows); 2 router markers
     - SIGNOFF OPEN: 26 passed; open routing, electrical, levels
     - rebuild.rst
   * - slice-rebuild-2
     - 0f406d9
     - GDS and views (flow e8aecbb, empty build folder, new machine)
     - +38.2
     - 0.0
     - -10.5 (FF)
     - 0
     - 2 router markers
     - same as slice-route
     - rebuild-3.rst
   * - slice-signoff-3
     - 0f406d9
     - whole signoff run of the slice of slice-rebuild-2
     - +38.2
     - 0.0
     - -10.5 (FF)
     - 0
     - 0 judged (deck on 36 of 117 windows); 2 router markers
     - SIGNOFF OPEN: 22 passed; open routing, ir, slack, clocks, electrical
     - rebuild-3.rst
   * - slice-fix
     - 0f406d9
     - repair of the routed slice (SLICE_FIX=1), three runs; no routed slice
     - +36.4
     - n/a
     - +8.0 (extracted, before rerouting)
     - 0 (third run)
     - router crashed (first two), 215,133 markers after one pass (third, stopped)
     - 1,724 hold buffers
     - slice-fix.rst
   * - top-build-3
     - 0f406d9
     - global route with repairs (flow e5e6e56)
     - +30.4 (func)
     - n/a
     - +32.0 (SS), +13.2 (FF)
     - 0
     - not run
     - 25,201 cells, 3,178.0 um2, hold buffers 9.10%
     - rebuild-3.rst
   * - top-build-3-route
     - 0f406d9
     - detailed route, stopped in its eighth pass (flow e5e6e56)
     - not run
     - not run
     - not run
     - 0
     - 53 router markers after the fifth to seventh passes (47 at S1's north-east corner)
     - as top-build-3
     - rebuild-3.rst
   * - clock-trial-1 to clock-trial-5
     - 0f406d9
     - slice clock tree on the placement of slice-rebuild-2 (gate copies, chains in tree order)
     - +18.8 to +43.0 (estimates)
     - 0.0
     - +0.5 to +4.9 (FF, estimates)
     - not run
     - not run
     - 4,970.2 to 5,322.0 um2
     - slice-clock.rst
   * - slice-build-4
     - 0f406d9
     - GDS and views (flow e302c02, NUM_CORES 8)
     - -9.0 (flow report)
     - -9.0
     - +3.4 (FF, flow report)
     - 0
     - 0 router markers
     - 27,497 cells, 5,001.4 um2, hold buffers 1.18%
     - slice-clock.rst
   * - slice-signoff-4
     - 0f406d9
     - whole signoff run of slice-build-4 (-j 7)
     - -0.7
     - -0.7
     - +6.6 (FF)
     - 0
     - clean; 0 router markers
     - SIGNOFF FAIL: 22 passed; failed routing (its pending row no longer needed) and record; open ir, slack, clocks, electrical
     - slice-clock.rst
   * - slice-build-5
     - 0f406d9
     - global route, failed with congestion (flow b2cb3b8: core M5 every 2.7 um)
     - +18.4 (tree, estimate)
     - 0.0
     - +4.2 (FF, tree)
     - 140 edges
     - not run
     - 28,304 cells, 5,175.3 um2 at the tree
     - slice-clock.rst
   * - slice-build-5b
     - 0f406d9
     - global route, failed with congestion (flow be3fdf0 on the placement of slice-build-4, NUM_CORES 14)
     - +21.4 (tree, estimate)
     - 0.0
     - +4.5 (FF, tree)
     - 35 edges
     - not run
     - 28,226 cells, 5,165.4 um2 at the tree
     - slice-clock.rst
   * - top-trial-4
     - 0f406d9
     - detailed route (flow e92686c without the slew change, slice views of slice-signoff-3, NUM_CORES 6)
     - +12.2 (func, global route)
     - n/a
     - +24.3 (SS), +12.1 (FF), global route
     - 0
     - 0 router markers after eight passes; no fill or GDS
     - 24,859 cells, 3,130.7 um2, hold buffers 9.01%
     - top-trial-4.rst
   * - top-trial-5
     - 0f406d9
     - global route (flow e92686c)
     - not counted
     - n/a
     - +29.4 (SS), +13.1 (FF)
     - 0
     - not run (detailed route stopped unfinished)
     - 26,083 cells, 3,395.3 um2, hold buffers 9.21%
     - top-trial-4.rst
   * - slice-build-6
     - 0f406d9
     - GDS and views (flow 57c1d67; tree and global route of slice-trial-7 at NUM_CORES 7)
     - +27.2 (slice-signoff-5)
     - 0.0
     - +4.2 (FF)
     - 0
     - 0 router markers after 30 passes
     - 27,746 cells, 5,082.8 um2
     - rebuild-4.rst
   * - slice-signoff-5
     - 0f406d9
     - whole signoff run of slice-build-6 (-j 6, not recorded)
     - +27.2
     - 0.0
     - +4.2 (FF)
     - 0
     - clean on 36 windows
     - SIGNOFF FAIL: 23 passed; failed slack (pending row no longer needed) and record; open ir (0.506%), clocks (118.1 ps), electrical (408 pins)
     - rebuild-4.rst
   * - slice-build-7
     - 0f406d9
     - GDS and views (flow 327e43f)
     - +10.0 (slice-signoff-6)
     - 0.0
     - +5.4 (FF)
     - 0
     - 0 router markers after 10 passes
     - 27,781 cells, 5,083.9 um2, hold buffers 1.01%
     - rebuild-4.rst
   * - slice-signoff-6
     - 0f406d9
     - whole signoff run of slice-build-7 (-j 6, recorded)
     - +10.0
     - 0.0
     - +5.4 (FF)
     - 0
     - clean on 36 windows
     - SIGNOFF FAIL: 24 passed; failed ir (pending row no longer needed; drop 0.338%); open clocks (184.7 ps on 5 pins), electrical (481 pins)
     - rebuild-4.rst
   * - slice-build-8
     - 0f406d9
     - detailed route, stopped (flow d4f329d: clock layers set at global route)
     - not judged
     - n/a
     - not judged
     - 0
     - not run
     - global route identical to slice-build-7
     - rebuild-4.rst
   * - slice-build-9
     - 0f406d9
     - global route, stopped (flow 40ad485: last slew repair at global route)
     - not run
     - n/a
     - not run
     - not run
     - not run
     - not run
     - rebuild-4.rst
   * - slice-eco-1
     - 0f406d9
     - repair on the routed wires of slice-build-6; the detailed router stopped (checkConnectivity)
     - not judged
     - n/a
     - not judged
     - n/a
     - no database written
     - 448 to 231 slew violations before the route
     - rebuild-4.rst
   * - top-trial-6
     - 0f406d9
     - global route (flow e92686c and 726c0d8, slice-build-4 views, NUM_CORES 6 and 4)
     - +58.2 (func, global route)
     - n/a
     - +14.6 (FF, global route)
     - 0
     - not run
     - 25,620 cells, 3,361.8 um2, hold buffers 8.79%
     - rebuild-4.rst
   * - top-build-4
     - 0f406d9
     - GDS (flow 30a4f0a, slice-build-7 views, NUM_CORES 8 then 7)
     - +63.3 (top-signoff-4)
     - 0.0
     - +8.7 (FF)
     - 0
     - 0 router markers after seven passes
     - 24,805 cells, 3,145.9 um2, hold buffers 7.79% at global route
     - rebuild-4.rst
   * - top-signoff-4
     - 0f406d9
     - whole signoff run of top-build-4 (-j 8, recorded, 43 minutes)
     - +63.3
     - 0.0
     - +8.7 (FF)
     - 0
     - 1,696 M4.W.3 markers on 162 of 810 windows
     - SIGNOFF FAIL: 25 passed; failed routing (pending row no longer needed), drc; open electrical (5 pins), levels
     - rebuild-4.rst
   * - flat-timing-3
     - 0f406d9
     - flat timing of top-signoff-4 and slice-signoff-6, func and shift, SS and FF
     - +63.3 (SS), +309.4 (FF)
     - 0.0
     - +9.1 (SS), +2.0 (FF)
     - n/a
     - n/a
     - PASS; 34,179 of 34,179 register clock pins clocked in both modes
     - rebuild-4.rst
   * - clock-report-3
     - 0f406d9
     - clock report of the same databases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - block skew 129.3 ps at SS (FAIL), 93.9 ps at FF; insertion at most 427.5 ps at SS
     - rebuild-4.rst
   * - shares-3
     - 0f406d9
     - hold-buffer and SLVT shares of the databases of top-build-4 and slice-build-7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: hold buffers 1.01% slice, 7.79% top, 1.92% block; SLVT 12.10%, 8.65%, 11.47%; L 56.64%
     - rebuild-4.rst
   * - slice-trial-9ra
     - 0f406d9
     - global route of slice-build-7's tree in resistance-aware mode, then one more repair (flow 40ad485 with the mode set, NUM_CORES 6)
     - +39.0 (global route)
     - 0.0
     - -9.8 (global route)
     - 0
     - not run
     - 55 slew violations up to 610.3 ps after the extra repair (0 before it); leaf clock nets over 10 um beyond twice their half perimeter 109 (166)
     - rebuild-5.rst
   * - slice-trial-10
     - 0f406d9
     - gate copies for clusters of at most 26 um (NUM_CORES 4, then 6)
     - +10.9 (tree)
     - 0.0
     - +0.4 (FF, tree)
     - 150 edges
     - not run
     - stopped at global route (GRT-0116): 1,354 copies, 52.2% of the resources, 400,496 um of wire
     - rebuild-5.rst
   * - slice-build-9
     - 0f406d9
     - resistance-aware global route, box guides for 23 detoured leaf clock nets (flow 544b532, NUM_CORES 6 then 8)
     - +25.7 (global route)
     - 0.0
     - +8.6 (global route)
     - 0
     - 97 router markers after 23 passes
     - stopped after 3 h 24 min of detailed route; no database
     - rebuild-5.rst
   * - top-trial-7
     - 0f406d9
     - top from the tree on slice-build-7's views: cache pins 30 ps early, late-register threshold 20 ps, west-margin port buffers at the margin's foot (NUM_CORES 5)
     - -94.3 (global route, test controls free)
     - n/a
     - +13.4 (FF, global route)
     - 0
     - not routed
     - registers 335.1 to 419.1 ps after the tree; no slew violation at global route once the buffers were BUFx12f
     - rebuild-5.rst
   * - top-build-5
     - 0f406d9
     - GDS (flow 2b70e7d, slice-build-7 views, NUM_CORES 7, 1 h 56 min)
     - +65.7 (top-signoff-5)
     - 0.0
     - +7.9 (FF)
     - 0
     - 0 router markers (30 after seven passes, 0 after the route repair)
     - 25,556 cells, 3,203.4 um2, hold buffers 8.39% at global route
     - rebuild-5.rst
   * - top-signoff-5
     - 0f406d9
     - whole signoff run of top-build-5 (-j 8, recorded, 39 minutes)
     - +65.7
     - 0.0
     - +7.9 (FF)
     - 0
     - 1,696 M4.W.3 markers inside the slices' kit macros
     - SIGNOFF FAIL: 26 passed; failed electrical (pending row no longer needed, now removed); open drc (tool), levels
     - rebuild-5.rst
   * - flat-timing-4
     - 0f406d9
     - flat timing of top-signoff-5 and slice-signoff-6, func and shift, SS and FF
     - +57.5 (SS), +308.7 (FF)
     - 0.0
     - +8.2 (SS), +1.9 (FF)
     - n/a
     - n/a
     - PASS; 34,179 of 34,179 register clock pins clocked in both modes
     - rebuild-5.rst
   * - clock-report-4
     - 0f406d9
     - clock report of the same databases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - block skew 103.5 ps at SS (FAIL), 85.9 ps at FF; 75.2 ps at SS over slice port registers, top registers and macros; insertion at most 424.3 ps at SS
     - rebuild-5.rst
   * - shares-4
     - 0f406d9
     - shares of the databases of top-build-5 and slice-build-7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: hold buffers 1.01% slice, 8.39% top, 2.02% block; SLVT 12.10%, 8.39%, 11.41%; L 56.74%
     - rebuild-5.rst
   * - scan-shift-5
     - 0f406d9
     - scan shift on the netlists of top-signoff-5 and slice-signoff-6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: 4 of 4 slice chains, 21 of 21 block chains
     - rebuild-5.rst
   * - four-state-2
     - 0f406d9
     - four-state Icarus run of the top RTL, repeated
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: no unknown control output after reset, 1,637 core cycles
     - rebuild-5.rst
   * - slice-build-10
     - 0f406d9
     - GDS and views (flow 7d36ecf, from an empty build folder; detoured nets routed again)
     - +13.1 (slice-signoff-9)
     - 0.0
     - +5.5 (FF)
     - 0
     - 0 router markers after 11 passes, and after 17 passes of the repair's route
     - 27,781 cells, 5,083.9 um2, hold buffers 1.01%
     - rebuild-6.rst
   * - slice-signoff-7
     - 0f406d9
     - whole signoff run of slice-build-10 (-j 4)
     - +13.1
     - 0.0
     - +5.5 (FF)
     - 0
     - clean on 36 windows
     - SIGNOFF FAIL: 26 passed; failed clocks (pending row no longer needed, now removed); open electrical (349 pins)
     - rebuild-6.rst
   * - slice-signoff-8
     - 0f406d9
     - the same, with the clocks row removed (-j 4)
     - +13.1
     - 0.0
     - +5.5 (FF)
     - 0
     - clean on 36 windows
     - SIGNOFF OPEN: 27 passed; open electrical (349 pins at SS up to 403.2 ps)
     - rebuild-6.rst
   * - slice-signoff-9
     - 0f406d9
     - the same, recorded (-j 4)
     - +13.1
     - 0.0
     - +5.5 (FF)
     - 0
     - clean on 36 windows
     - SIGNOFF OPEN: 26 passed (record not compared); open electrical; clock-pin slew 55.0 ps at TT, skew 45.9 ps
     - rebuild-6.rst
   * - top-build-6
     - 0f406d9
     - GDS (flow 7f0227a, slice-build-10 views, from an empty build folder, 48 min)
     - +128.4 (top-signoff-7)
     - 0.0
     - +8.3 (FF)
     - 0
     - 0 router markers after seven passes
     - 25,532 cells, 3,204.9 um2, hold buffers 8.41%; band 67.4%
     - rebuild-6.rst
   * - top-signoff-6
     - 0f406d9
     - whole signoff run of top-build-6 (-j 8, recorded, 35 minutes)
     - +128.4
     - 0.0
     - +8.3 (FF)
     - 0
     - 1,476 M4.W.3 markers inside the slices' kit macros
     - SIGNOFF FAIL: 26 passed; failed electrical (2 pins, 341.2 ps at most, no pending row); open drc (tool), levels
     - rebuild-6.rst
   * - top-signoff-7
     - 0f406d9
     - the same, with a pending row for the 2 pins (-j 8, recorded)
     - +128.4
     - 0.0
     - +21.2 (SS), +8.3 (FF)
     - 0
     - 1,476 M4.W.3 markers inside the slices' kit macros
     - SIGNOFF OPEN: 26 passed; open electrical (2 pins, 341.2 ps at most), drc (tool), levels
     - rebuild-6.rst
   * - flat-timing-5
     - 0f406d9
     - flat timing of the sign-off netlists and parasitics of top-build-6 and slice-build-10, func and shift, SS and FF
     - +116.1 (SS), +319.5 (FF)
     - 0.0
     - +21.2 (SS), +4.1 (FF)
     - n/a
     - n/a
     - PASS; 34,179 of 34,179 register clock pins clocked in both modes
     - rebuild-6.rst
   * - clock-report-5
     - 0f406d9
     - clock report of the same databases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: block skew 92.6 ps at SS, 49.2 ps at FF; insertion at most 400.8 ps at SS
     - rebuild-6.rst
   * - shares-5
     - 0f406d9
     - shares of the databases of top-build-6 and slice-build-10
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: hold buffers 1.01% slice, 8.41% top, 2.02% block; SLVT 12.10%, 8.37%, 11.40%; L 56.74%
     - rebuild-6.rst
   * - scan-shift-6
     - 0f406d9
     - scan shift on the same netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: 4 of 4 slice chains, 21 of 21 block chains
     - rebuild-6.rst
   * - four-state-3
     - 0f406d9
     - four-state Icarus run of the top RTL, repeated
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: no unknown control output after reset, 1,637 core cycles
     - rebuild-6.rst
   * - handoff-1
     - 0f406d9
     - make handoff on the databases of top-build-6 and slice-build-10
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every view built; both abstracts agree with their routed databases
     - rebuild-6.rst
   * - top-trial-8
     - 0f406d9
     - top-build-6's tree with repeaters half way up the west margin (stopped in the route repair)
     - -140.7 (global route, test controls free)
     - n/a
     - +14.8 (FF, global route)
     - 0
     - 5 router markers after seven passes
     - two ways of adding the repeaters stopped the repair (EST-0104, a crash in legalization); the third ran; slews not measured
     - rebuild-6.rst
   * - slice-trial-11
     - 0f406d9
     - slice with a fanout limit of 24 and a 20% slew margin (NUM_CORES 4, stopped in the repair's route)
     - +11.4 (global route)
     - 0.0
     - +6.2 (FF, global route)
     - 0
     - 25 router markers after 14 passes of the repair's route
     - 181 pins over 288 ps on 25 nets after the detailed route (717 on 48 in slice-build-10); 28,511 cells
     - rebuild-6.rst
   * - slice-build-11
     - 0f406d9
     - GDS (flow e49cae1: fanout limit 24, 20% slew margin; NUM_CORES 8)
     - -25.2 (flow extraction, scan_en free); +6.4 at sign-off
     - -540.5 (flow)
     - +1.0 (FF, flow)
     - 0
     - 0 router markers after 15 passes; the repair's route 0 after 19 passes (2 h 19 min)
     - 28,575 cells, 5,129.7 um2; 181 pins over 288 ps before the repair (717 in slice-build-10)
     - rebuild-7.rst
   * - slice-trial-12
     - 0f406d9
     - slice-build-11's repair routing only the 39 detoured nets (NUM_CORES 6, stopped)
     - n/a
     - n/a
     - n/a
     - 0
     - tries 1 and 2 stopped on DRT-1231; try 3 at 61 markers after 8 passes, then one pass stalled
     - stopped when slice-build-11's repair ended
     - rebuild-7.rst
   * - slice-signoff-10
     - 0f406d9
     - whole signoff run of slice-build-11 (-j 6, recorded)
     - +6.4
     - 0.0
     - +3.7 (FF)
     - 0
     - clean on 36 windows
     - SIGNOFF FAIL: 26 passed; failed electrical only because its pending row was no longer needed (no pin over 320 ps)
     - rebuild-7.rst
   * - slice-signoff-11
     - 0f406d9
     - the same, with the electrical row removed (-j 4, recorded)
     - +6.4
     - 0.0
     - +3.7 (FF)
     - 0
     - clean on 36 windows
     - **SIGNOFF PASS**: 27 passed; worst slew 313.5 ps at SS, clock-pin slew 47.1 ps at TT, IR 0.338%
     - rebuild-7.rst
   * - top-build-7
     - 0f406d9
     - GDS (flow e49cae1: margin repeaters; slice-build-10 views, NUM_CORES 6)
     - +128.1 (top-signoff-8)
     - 0.0
     - +9.2 (FF)
     - 0
     - 5 router markers after seven passes; none after the repair's sixth pass
     - 25,543 cells, 3,207.8 um2, hold buffers 8.40%; band 67.4%
     - rebuild-7.rst
   * - top-signoff-8
     - 0f406d9
     - whole signoff run of top-build-7 (-j 8, recorded)
     - +128.1
     - 0.0
     - +24.4 (SS), +9.2 (FF)
     - 0
     - 1,476 M4.W.3 markers inside the slices' kit macros
     - SIGNOFF FAIL: 26 passed; failed electrical only because its pending row was no longer needed (worst slew 258.8 ps); open drc (tool), levels
     - rebuild-7.rst
   * - top-build-8
     - 0f406d9
     - GDS (flow c69f504: slice insertion 248 ps; slice-build-11 views, NUM_CORES 10)
     - +127.3 (top-signoff-9)
     - 0.0
     - +7.0 (FF)
     - 0
     - 0 router markers after seven passes (23 min)
     - 25,344 cells, 3,188.9 um2, hold buffers 8.25%; band 67.0%
     - rebuild-7.rst
   * - top-signoff-9
     - 0f406d9
     - whole signoff run of top-build-8 (-j 10, recorded, 21 minutes)
     - +127.3
     - 0.0
     - +22.8 (SS), +7.0 (FF)
     - 0
     - 1,696 M4.W.3 markers inside the slices' kit macros
     - SIGNOFF OPEN: 28 passed, levels and electrical among them (worst slew 300.7 ps); open drc (tool)
     - rebuild-7.rst
   * - flat-timing-6
     - 0f406d9
     - flat timing of the sign-off netlists and parasitics of top-build-8 and slice-build-11, func and shift, SS and FF
     - +114.5 (SS), +331.3 (FF)
     - 0.0
     - +10.8 (SS), +3.7 (FF)
     - n/a
     - n/a
     - PASS; 34,179 of 34,179 register clock pins clocked in both modes; worst hold +3.7 ps at FF inside each slice
     - rebuild-7.rst
   * - clock-report-6
     - 0f406d9
     - clock report of the same databases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: block skew 85.7 ps at SS, 64.2 ps at FF; insertion at most 394.6 ps at SS
     - rebuild-7.rst
   * - shares-6
     - 0f406d9
     - shares of the databases of top-build-8 and slice-build-11
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: hold buffers 0.99% slice, 8.25% top, 1.97% block; SLVT 11.91%, 8.49%, 11.29%; L 57.02%
     - rebuild-7.rst
   * - scan-shift-7
     - 0f406d9
     - scan shift on the same netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: 4 of 4 slice chains, 21 of 21 block chains
     - rebuild-7.rst
   * - four-state-4
     - 0f406d9
     - four-state Icarus run of the top RTL, repeated
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: no unknown control output after reset, 1,637 core cycles
     - rebuild-7.rst
   * - handoff-2
     - 0f406d9
     - make handoff on the databases of top-build-8 and slice-build-11
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every view built (rc 0); both abstracts agree with their routed databases
     - rebuild-7.rst
   * - slice-vias
     - 0f406d9
     - the macro-grid vias of slice-build-11 redrawn (make slice-vias, flow b26b95e)
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,201 vias redrawn; none left with a 96 nm M4 pad
     - LEF and Liberty views unchanged, GDS new
     - rebuild-8.rst
   * - slice-signoff-12
     - 0f406d9
     - whole signoff run of slice-build-11 with its vias redrawn (-j 6, recorded)
     - +6.4
     - 0.0
     - +15.3 (SS), +3.7 (FF)
     - 0
     - none judged on 36 of 117 windows
     - SIGNOFF PASS: 27 passed; figures as slice-signoff-11
     - rebuild-8.rst
   * - top-signoff-10
     - 0f406d9
     - whole signoff run of top-build-8 with the new slice GDS merged (-j 6, recorded, 30 minutes)
     - +127.3
     - 0.0
     - +22.8 (SS), +7.0 (FF)
     - 0
     - none judged on 162 of 810 windows
     - SIGNOFF PASS: 29 passed; pending row tlr_top:drc removed
     - rebuild-8.rst
   * - flat-timing-7, clock-report-7, shares-7, scan-shift-8, four-state-5
     - 0f406d9
     - make signoff-scripts on the databases of slice-signoff-12 and top-signoff-10
     - +114.5 (SS)
     - 0.0
     - +10.8 (SS), +3.7 (FF)
     - n/a
     - n/a
     - PASS, every figure as in the runs of rebuild-7.rst
     - rebuild-8.rst
   * - handoff-3
     - 0f406d9
     - make handoff on the same databases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every view built (rc 0); both abstract checks pass
     - rebuild-8.rst
   * - make-signoff-1
     - 0f406d9
     - one make signoff from a clean checkout of b26b95e, empty build folder, NUM_CORES 8, sign-off -j 4 (5 h 13 min, rc 0): slice-build-12, top-build-9, slice-signoff-13, top-signoff-11, four-state-6, scan-shift-9, flat-timing-8, clock-report-8, shares-8
     - +6.4 slice, +127.3 top
     - 0.0
     - +3.7 (FF) slice, +7.0 (FF) top; flat +3.7 (FF)
     - 0
     - no router marker; DRC none judged
     - SIGNOFF PASS at both levels (26 and 28 passed, lock not applicable in the clone); databases byte-identical to slice-signoff-12 and top-signoff-10; every script passed
     - rebuild-8.rst
   * - release-1
     - 0f406d9
     - signoff run --release at both levels on the databases of slice-signoff-12 and top-signoff-10 (-j 4)
     - +6.4 slice, +127.3 top
     - 0.0
     - +3.7 (FF) slice, +7.0 (FF) top
     - 0
     - none judged
     - SIGNOFF PASS at both levels (28 and 30 passed, record compared)
     - rebuild-8.rst
   * - reg-core-reset
     - 58691dc, 26b98be
     - bench run test=reg_core_reset on the RTL before and after the acknowledge fix
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 21 of 33 points failed before (reg_ack while rst_n low at 15, ID 0 at 10, write lost at 9); all pass after
     - rebuild-9.rst
   * - mut-slice-1
     - cc7f3f9
     - signoff --only bench,mutants,coverage on the slice with the two new edges cases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 26 of 30, 20 of 20 in control (was 18 of 20); coverage 100%
     - bench-mutants.rst
   * - mut-top-2
     - cc7f3f9
     - signoff --only lock,design,bench,mutants,coverage on the top
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 29 of 30, 20 of 20; lines 99.4%, branches 98.6%
     - bench-mutants.rst
   * - ci-7
     - cc7f3f9
     - .ci/run on a clean clone, empty environment and HOME
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed in 11 min 49 s
     - rebuild-9.rst
   * - slice-build-13
     - 26b98be
     - GDS and views from an empty build folder (new machine), NUM_CORES 8
     - +6.4
     - 0.0
     - +3.7 (FF)
     - 0
     - 0 router markers
     - same as slice-build-12
     - rebuild-9.rst
   * - slice-signoff-14
     - 26b98be
     - whole signoff run of slice-build-13 (-j 4, recorded)
     - +6.4
     - 0.0
     - +3.7 (FF)
     - 0
     - none judged (36 of 117 windows)
     - SIGNOFF PASS, 27 passed
     - rebuild-9.rst
   * - top-build-10
     - 26b98be
     - synthesis to GDS on slice-build-13's views; core 267.192 x 293.760 um
     - +116.3
     - 0.0
     - +5.1 (FF)
     - 0
     - 0 router markers after seven passes
     - 25,013 cells, 3,163.2 um2
     - rebuild-9.rst
   * - top-signoff-12
     - 26b98be
     - whole signoff run of top-build-10 (-j 8, recorded)
     - +116.3
     - 0.0
     - +5.1 (FF)
     - 0
     - n/a
     - SIGNOFF FAIL on ir alone: 9 bump points on an M9 strap that the narrower core no longer has
     - rebuild-9.rst
   * - top-signoff-13
     - 26b98be
     - whole signoff run of top-build-10 with the bump points printed again (-j 6, recorded)
     - +116.3
     - 0.0
     - +5.1 (FF)
     - 0
     - none judged (162 of 810 windows); 0 router markers
     - **SIGNOFF PASS**, 29 passed
     - rebuild-9.rst
   * - scripts-10
     - 26b98be
     - four-state-7, scan-shift-10, flat-timing-9, clock-report-9, shares-9 on top-signoff-12 and slice-signoff-14
     - +101.0 flat (SS)
     - 0.0
     - +3.7 (FF) flat
     - n/a
     - n/a
     - all PASS; block skew 86.1 ps SS, 46.9 ps FF; hold buffers 1.89% of the block
     - rebuild-9.rst
   * - handoff-4
     - 26b98be
     - make handoff on top-build-10 and slice-build-13
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every view built; both abstract checks pass
     - rebuild-9.rst
   * - top-build-11
     - a83e540
     - synthesis to GDS on slice-build-13's views; core 267.192 x 293.760 um
     - +111.9
     - 0.0
     - +6.6 (FF)
     - 0
     - 0 router markers after seven passes
     - 25,121 cells, 3,167.6 um2
     - rebuild-10.rst
   * - top-signoff-14
     - a83e540
     - whole signoff run of top-build-11 (-j 8, recorded)
     - +111.9
     - 0.0
     - +6.6 (FF)
     - 0
     - none judged (162 of 810 windows); 0 router markers
     - SIGNOFF FAIL on levels alone: slice-signoff-14's report predates the change of rtl/top/tlr_regs.v
     - rebuild-10.rst
   * - slice-signoff-15
     - a83e540
     - whole signoff run of slice-build-13 (-j 8, recorded)
     - +6.4
     - 0.0
     - +3.7 (FF)
     - 0
     - none judged (36 of 117 windows); 0 router markers
     - **SIGNOFF PASS**, 27 passed, every figure as in slice-signoff-14
     - rebuild-10.rst
   * - top-signoff-15
     - a83e540
     - whole signoff run of top-build-11 (-j 8, recorded)
     - +111.9
     - 0.0
     - +6.6 (FF)
     - 0
     - none judged (162 of 810 windows); 0 router markers
     - **SIGNOFF PASS**, 29 passed
     - rebuild-10.rst
   * - scripts-11
     - a83e540
     - four-state-8, scan-shift-11, flat-timing-10, clock-report-10, shares-10 on top-signoff-14 and slice-signoff-14
     - +107.7 flat (SS)
     - 0.0
     - +3.7 (FF) flat
     - n/a
     - n/a
     - all PASS; block skew 77.5 ps SS, 46.0 ps FF; hold buffers 1.99% of the block
     - rebuild-10.rst
   * - regport-gls-1
     - a83e540
     - make regport-gls at TT, SS and FF on top-signoff-14's netlist and parasitics
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS, 601 of 601 points at each corner; top-build-10's netlist failed 89, 108 and 81
     - rebuild-10.rst
   * - handoff-5
     - a83e540
     - make handoff on top-build-11 and slice-build-13
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every view built; both abstract checks pass
     - rebuild-10.rst
   * - bench-errcount-1
     - a83e540
     - lock, design, bench, mutants and coverage of the top with the run test=error_count (bench of 01022a0)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS; bench 16 of 16, mutants 29/30 and 20/20, coverage 99.4% and 98.3%
     - rebuild-11.rst
   * - slice-build-14
     - a83e540
     - synthesis to views on a new machine (NUM_CORES 8), as slice-build-13
     - +6.4
     - 0.0
     - +3.7 (FF)
     - 0
     - 0 router markers after the repair route
     - 28,575 cells, 5,129.7 um2
     - rebuild-11.rst
   * - slice-signoff-16
     - a83e540
     - whole signoff run of slice-build-14 (-j 4, recorded)
     - +6.4
     - 0.0
     - +3.7 (FF)
     - 0
     - none judged (36 of 117 windows); 0 router markers
     - **SIGNOFF PASS**, 27 passed, every figure as in slice-signoff-15
     - rebuild-11.rst
   * - top-build-12
     - a83e540
     - synthesis to GDS on slice-build-14's views (NUM_CORES 8), as top-build-11
     - +111.9
     - 0.0
     - +6.6 (FF)
     - 0
     - 0 router markers after seven passes
     - 25,121 cells, 3,167.6 um2
     - rebuild-11.rst
   * - top-signoff-16
     - a83e540
     - whole signoff run of top-build-12 with the bench of 01022a0 (-j 8, recorded)
     - +111.9
     - 0.0
     - +6.6 (FF)
     - 0
     - none judged (162 of 810 windows); 0 router markers
     - **SIGNOFF PASS**, 29 passed; bench 12 of 12 runs, gate-level 24 of 24
     - rebuild-11.rst
   * - scripts-12
     - a83e540
     - four-state-9, scan-shift-12, flat-timing-11, clock-report-11, shares-11 on top-signoff-16 and slice-signoff-16
     - +107.7 flat (SS)
     - 0.0
     - +3.7 (FF) flat
     - n/a
     - n/a
     - all PASS, every figure as in scripts-11
     - rebuild-11.rst
   * - regport-gls-2
     - a83e540
     - make regport-gls at TT, SS and FF on top-signoff-16's netlist and parasitics
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS, 601 of 601 points at each corner
     - rebuild-11.rst
   * - handoff-6
     - a83e540
     - make handoff on top-build-12 and slice-build-14
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every view built; both abstract checks pass
     - rebuild-11.rst

Hold, global-route overflow and DRC are "not run" for the runs before the clock trees.

Trial synthesis
---------------

ORFS synthesis at the WC corner, hierarchical, LVT with SLVT, without ABC's adder map, at
PRIMS_PER_CYCLE = 16. The slice came to 24,578 cells on its first RTL and 25,753 after
the output stage was made to drain one triangle per cycle (7,853 flops, 244 clock gates).
The top's own logic came to about 13,800 cells (3,432 flops). The block is then about
4 x 25,750 + 13,800 = 116,800 cells against the estimate of 113,000 (3% over), so
PRIMS_PER_CYCLE stays at 16: at 8 a slice lost only about 600 cells (the decoder is a
small part of it, the 170-triangle output stage and the tag and response registers are
most of it), which would cut the decode rate in half for 2% of the block.

CI
--

``make ci`` on a fresh clone of commit 3178bfc (PRIMS_PER_CYCLE 16) passed in 16 min 45 s:
design, bench and mutants on the top (mutants 689 s), the slice flow through global placement
with its checks (check_gp.tcl and the slice's floorplan rules), and ``signoff run --early`` on
the globally placed slice (lock, placement, exceptions, constrained, sdc) and on the top's
synthesized netlist (exceptions, constrained, sdc). The lock check is not applicable in a clone
outside the project's own folder and was not judged there.

Each figure names the run that made it. The records say what was read and what was not.

A second ``make ci`` on a fresh clone, of commit adbf9ab (coverage and the four-state run
added), passed in 18 min 46 s.
A third, of commit bb4714c (both levels routed, crossings and allowed ports listed in the top's
configuration), passed in 17 min 18 s.
A fourth, of commit c0c4c47 (the mask-arbitration case in the bench, chain 20's scan ports against
reg_clk in the top's constraints), passed in 18 min 42 s with an empty environment and HOME.
A fifth, of commit b16db9d (the top's grid, band and repair at global route of top-build-2),
passed in 20 min 31 s with an empty environment and HOME.
A sixth, of commit 3458afd (the rebuild's records, the route repair stage), passed in 14 min 9 s
with an empty environment and HOME on the faster machine of the rebuild.
A seventh, of commit 0634fee (the route repair without blocks, the records of top-signoff-3),
passed in 8 min 48 s with an empty environment and HOME.
An eighth, of commit afab07f (the top's floorplan strips, register pins and repair at global
route), passed in 22 min 56 s with an empty environment and HOME on the new machine of
rebuild-3.rst, with the top's detailed route running beside it on 12 threads.
A ninth, of commit dc8b125 (records of top-build-3), passed in 16 min 8 s with an empty
environment and HOME and nothing else running.
A tenth, of commit e92686c (the slice's new clock, the top's new floorplan, flat timing in shift),
passed in 26 min 42 s with an empty environment and HOME, at low priority beside a slice build on
eight threads.
An eleventh, of commit e6ac7b4 (the slice flow back to that of slice-build-4, records), passed in
19 min 7 s with an empty environment and HOME, at low priority beside two slice trials on seven
threads each.
A twelfth, of commit dbfb927 (the flows of slice-build-7 and top-build-4 and their records), passed
in 15 min 19 s with an empty environment and HOME, at low priority beside the flat timing and
clock report runs.
A thirteenth, of commit 2551f4e (records of the sign-off runs of both levels), passed in 15 min
5 s with an empty environment and HOME and nothing else running.
A fourteenth, of commit 79e663c (the slice flow with the fanout limit), failed in the slice's
floorplan check: utilization 63.2% at global placement against the rule's 63% cap. A fifteenth, of
commit a4b161f (the cap at 64%), passed in 12 min 41 s with an empty environment and HOME, at low
priority beside the top's build and sign-off run.
A sixteenth, of commit c05af23 (the records and documents of this release), passed in 8 min 37 s
with an empty environment and HOME and nothing else running. A seventeenth, of commit 93fa7b5
(release 1.2), passed in 11 min 5 s with an empty environment and HOME.
An eighteenth (ci-7), of commit cc7f3f9 (the register-port fix and the new bench cases), passed in
11 min 49 s with an empty environment and HOME on a new machine, beside the slice's build. A
nineteenth, of commit d7c535b (the records of top-signoff-13), passed in 11 min 13 s with an empty
environment and HOME and nothing else running. A twentieth, of commit 2251ab5 (the register port on one gated
``reg_clk``, top-build-11 and its records, ``make regport-gls``), passed in 9 min 28 s with an empty
environment and HOME and nothing else running. A twenty-first, of commit 01022a0 (the bench run ``test=error_count``),
passed in 11 min 14 s with an empty environment and HOME on a new machine, beside the slice's build. A
twenty-second, of commit c616c82 (the records of top-signoff-16), passed in 9 min 41 s with an
empty environment and HOME and nothing else running.

Whole signoff run of the slice
------------------------------

``signoff run signoff/tlr_slice.toml -j 4 --record`` on the routed slice of slice-route
(commit a9cd444 for the flow) took 45 minutes and ended SIGNOFF OPEN: 22 checks passed,
and routing, ir, slack, clocks and electrical failed only on items of the pending list
(signoff/pending). Its figures are in runs/signoff.csv: setup slack +38.2 ps, hold slack
-10.5 ps (FF), 29,353 cells, 4,992.8 um2 of cells, 38.9 mW. The drc check ran the deck on
36 of the die's 117 windows, which it draws at random, and found no judged marker there.
The antenna check is not applicable, because the kit has no antenna rules.

The slice of slice-fixes (flow commit c73afc1, branch slice-fixes) had a second whole run,
``signoff run signoff/tlr_slice.toml -j 4 --record --out build/signoff/tlr_slice``, which took
32 minutes. Routing, ir and clocks passed; slack (hold -15.8 ps at SS) and electrical (66 slew
pins) stayed open, and its signal pins had moved against the top's abstract.
Its figures are in slice-fixes.rst; runs/signoff.csv keeps those of the main slice.

The slice of slice-fixes-2, with its pins fixed to the top's abstract, had a third whole run,
``signoff run signoff/tlr_slice.toml -j 6 --record --out build/signoff/tlr_slice_run2``, which
took 33 minutes and ended SIGNOFF FAIL: clocks (port skew 65.1 ps, one clock pin at 74.3 ps) and
ir (0.506% on VSS) failed without pending rows, and slack (hold -55.6 ps at FF) and electrical (114
slew pins) stayed open. The fresh global route taken before detailed routing was not repaired,
which slice-fixes.rst explains. Its figures are in slice-fixes.rst; runs/signoff.csv keeps those
of the main slice.

The rebuilt slice (rebuild.rst) had a fourth whole run, ``signoff run signoff/tlr_slice.toml -j 6
--record``, which took 13 minutes and ended SIGNOFF OPEN with the figures of slice-signoff: 22
checks passed, and routing, ir, slack, clocks and electrical stayed open on the items of the
pending list.
