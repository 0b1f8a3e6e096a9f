Runs
====

Every run that decided something, with the stage it reached. Timing is setup at SS with
scan flops, clock gates, 5% OCV (10% on the typical-only macros) and 40 ps of setup
uncertainty, clocks ideal, placement parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Cells, area
     - Record
   * - slice-synth
     - 58b5c21
     - synthesis
     - n/a
     - n/a
     - 24,578 cells
     - below
   * - slice-place
     - 6154298
     - detailed placement
     - -4.3
     - -4.3
     - 25,554 cells, 60.0%
     - slice-aspect.rst
   * - slice-tall
     - 6154298
     - detailed placement
     - -6.6
     - -9.7
     - 25,501 cells, 61.9%
     - slice-aspect.rst
   * - slice-tall2
     - 6154298
     - detailed placement
     - +8.3
     - 0.0
     - 25,519 cells, 62.9%, 80.6 x 125.3 um
     - slice-aspect.rst
   * - top-stand-in
     - c996d3f
     - detailed placement
     - not valid
     - not valid
     - slice stand-in of 85 x 95 um
     - top-place.rst
   * - top-tall
     - c996d3f
     - global placement
     - -3218.3
     - -208,974
     - 19,633 cells, band 16.74 um
     - top-place.rst
   * - top-tall2
     - c996d3f
     - detailed placement
     - -3245.3 (ports), +246.8 inside
     - -198,442
     - 19,619 cells, L 52.00%, band 19.17 um
     - top-place.rst
   * - top-place-8
     - e80b751
     - detailed placement
     - -3245.9 (ports), +230.8 inside
     - -160,026
     - 19,589 cells, L 52.00% of 58,869 um2, band 19.13 um
     - top-place.rst
   * - bench-first
     - c7080d6
     - RTL bench
     - n/a
     - n/a
     - 10 of 10 runs, 992 beats
     - bench-mutants.rst
   * - bench-mutants
     - 87f05a3
     - RTL bench, mutants
     - n/a
     - n/a
     - 28/30 and 20/20 caught, 970 beats
     - bench-mutants.rst
   * - slice-place-8
     - f2f30d0
     - detailed placement
     - +43.9
     - 0.0
     - 24,687 cells, 62.9%, 78.95 x 125.28 um
     - slice-aspect.rst
   * - bench-mutants-8
     - f2f30d0
     - RTL bench, mutants
     - n/a
     - n/a
     - 28/30 and 20/20 caught, 969 beats
     - bench-mutants.rst
   * - slice-synth-8
     - f2f30d0
     - synthesis
     - n/a
     - n/a
     - 24,853 cells (24,848 standard cells)
     - below
   * - model
     - e58a759
     - Murphi models
     - n/a
     - n/a
     - 5,634,994 and 957,861 states, no error
     - model/README.rst
   * - ci-clean
     - 3178bfc
     - make ci on a clean checkout
     - n/a
     - n/a
     - passed in 16 min 45 s
     - below

Hold, global-route overflow and DRC counts are not run for any of these: no level has a
clock tree or routing yet.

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
