Error-count saturation run and a rebuild on a new machine
=========================================================

Cause
-----

A count that stops at 0xFFFE passed every bench run, because no run counted more than a few
thousand error beats. The bench run ``test=error_count`` (commit 01022a0) drives the count into
saturation and reads ERROR_STATUS below, at and held at 0xFFFF, then again after COUNTER_CLEAR.
runs/bench-mutants.rst, section Error count saturation, gives its sequence and the failing lines
with the fault applied by hand to a copy of the RTL. The RTL is unchanged (commit a83e540).

Rebuild
-------

The build folder of the earlier machine was gone, so both levels were built again from the
committed files with ``make slice-views NUM_CORES=8`` and then ``make top-final NUM_CORES=8``, and
signed off with the bench of twelve runs. Both builds came out as slice-build-13 and top-build-11:
the slice's repair route reached 0 markers, the top's detailed route went 6,980, 982, 728, 23, 1,
1 and 0 markers in seven passes as before, and every sign-off figure in runs/signoff.csv was
written again with the same value.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - bench-errcount-1 (``--only lock,design,bench,mutants,coverage -j 4``)
     - 16:42 to 16:53
     - PASS; bench 16 of 16, mutants 29 of 30 and 20 of 20, coverage 99.4% and 98.3%
   * - ci-11, clean clone of 01022a0 with an empty environment and HOME
     - 17:00 to 17:11
     - passed in 11 min 14 s, beside the slice's build
   * - slice-build-14, synthesis to views
     - 16:21 to 19:48
     - 0 global-route overflow; 0 router markers after the repair route
   * - slice-signoff-16 (``-j 4 --record``)
     - 19:48 to 20:08
     - **SIGNOFF PASS**, 27 passed, every figure as in slice-signoff-15
   * - top-build-12, synthesis to GDS
     - 19:48 to 20:37
     - detailed route 6,980, 982, 728, 23, 1, 1, 0 markers in seven passes
   * - top-signoff-16 (``-j 8 --record``)
     - 20:37 to 20:59
     - **SIGNOFF PASS**, 29 passed, every figure as in top-signoff-15
   * - scripts-12: four-state-9, scan-shift-12, flat-timing-11, clock-report-11, shares-11 and ``make port-slew``
     - 20:59 to 21:25
     - PASS, every figure as in scripts-11; 11 scan outputs over 320 ps into 10 fF, worst
       ``scan_out[8]`` at 413.7 ps, as before
   * - regport-gls-2 at TT, SS and FF (3 processes each)
     - 20:59 to 21:09
     - PASS, 601 of 601 points at each corner, the same boundaries as regport-gls-1
   * - handoff-6 and ``make handoff-check-test``
     - 20:59 to 21:02
     - every view built, both abstract checks pass, both bad abstracts fail

The slice's sign-off bench keeps its eleven runs (designs/tlr_slice.json). The new run tests a
register of the top.

Sign-off
--------

top-signoff-16 ran the new run in the bench and in gate-level simulation on the synthesized and
the final netlist:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 232 s
   PASS  gatesim      24 of 24 items passed, 286 s
   PASS  mutants      2 of 2 items passed, 1154 s
   PASS  coverage     3 of 3 items passed, 264 s
   SIGNOFF PASS tlr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-15
     - top-signoff-16
   * - setup at SS, func
     - +111.9 ps
     - +111.9 ps
   * - hold at SS, TT, FF
     - +29.3, +16.4, +6.6 ps
     - +29.3, +16.4, +6.6 ps
   * - worst slew, clock-pin slew at TT
     - 275.7 ps, 36.7 ps
     - 275.7 ps, 36.7 ps
   * - static IR drop, VDD and VSS
     - 1.43%, 0.94%
     - 1.43%, 0.94%
   * - power
     - 203.7 mW
     - 203.7 mW
   * - bench runs
     - 11 of 11
     - 12 of 12
   * - gate-level runs (synthesized and final netlist)
     - 22 of 22
     - 24 of 24
   * - mutants, coverage
     - 29/30, 20/20; 99.4%, 98.3%
     - 29/30, 20/20; 99.4%, 98.3%

regport-gls-2 acknowledged the read at its edge up to d = 83, 122 and 60 ps at TT, SS and FF, and
performed it again after the release from 84, 123 and 61 ps, as regport-gls-1 did.

Not run: ``signoff run --release`` on these databases.
