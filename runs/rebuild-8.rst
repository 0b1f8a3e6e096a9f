Macro-grid vias, slice-signoff-12 and top-signoff-10
====================================================

The top's last open item was its DRC, with 1,696 markers of rule M4.W.3 in top-signoff-9. This
record gives their cause, the fix on the routed slice, and the sign-off runs and checks on the
result.

Cause
-----

Each marker is a pair of vertical M4 edges 96 nm long and 216 nm apart, for example at x = 130.506
and 130.722 um, y = 14.592 to 14.688 um. That is the M4 pad of the via that pdngen drew where a
macro-grid M5 strap of the slice (0.216 um) crosses an SRAM's M4 supply bar (0.096 um tall):

::

   via4_5_216_96_2_1_250_58
     M4 -108 -48 108 48
     M5 -108 -41 108 41
     V4 -108  17 108 41
     V4 -108 -41 108 -17

M4.W.3 forbids an M4 vertical width that is an even multiple of the layer's 24 nm minimum, so the
pad is an illegal shape by itself. The kit's SRAMs have no layout here, so the pads are the only M4
in those footprints. The slice's own drc takes the SRAMs as black boxes with their LEF pins and
does not judge inside them. The top's drc reads the slice's GDS as layout and found the pads. The
earlier pending row blamed the tool for that difference. The pads themselves were at fault, since
the deck forbids them wherever they stand. The top's own cache macros are met by the top's 0.12 um
M5 straps through the kit's VIA45 form (a 24 nm pad), so the top has no such via.

Fix
---

A new stage after the slice's final stage, ``make slice-vias`` (``flow/tlr_slice/macro_vias.tcl``),
keeps the final database as ``6_final_routed.odb`` and redraws each of these vias in place. The two
full-width cut rows move to the bar's top and bottom edges. Each row sits in an M4 pad of its own,
24 nm tall and 11 nm wider than the cut on each side, as in VIA45. The cut count and size are
unchanged, and every M4 shape stays inside the bar. The stage then writes ``6_final.odb`` and
``6_final.def`` and streams the GDS again. It stops if any special via is left with an M4 pad of an
even multiple of 24 nm. With ``MACRO_VIAS_DRY=1``, which redraws nothing, that test failed on the
unredrawn database, as it should.

::

   macro-grid vias redrawn on 6_final_routed.odb
     via4_5_216_96_2_1_250_58: 2201 placed, redrawn as via4_5_216_96_2_1_250_58_rows
   special vias read: 20379; with an M4 pad of an even multiple of 24 nm left: 0

The stage ran on slice-build-11 (commit b26b95e, 7 s). The slice's LEF and its three Liberty views
came out byte for byte the same as before, and only the GDS changed. The top's final stage keys on
the slice's GDS, so it ran again on top-build-8's detailed route (2 minutes). It gave the same
database as before (same ``6_final.odb`` and ``6_final.def`` checksums), with the new slice GDS
merged.

Sign-off runs
-------------

slice-signoff-12 (``-j 6 --record``, 15 minutes) ended **SIGNOFF PASS** with 27 checks passed,
and every figure was the same as in slice-signoff-11. The static drop stayed at 0.338% on VSS and
0.231% on VDD, so moving the cut rows to the bar's edges did not change it. The slice's drc again
judged no marker on its 36 of 117 windows.

top-signoff-10 (``-j 6 --record``, 30 minutes), run after slice-signoff-12 so that levels reads
it, ended **SIGNOFF PASS** with 29 checks passed. The drc deck ran on 162 of the die's 810
windows. It found no M4.W.3 marker and no other judged marker. 141,918 markers in 18 rules that
stock blocks also break were not judged, the same rules and counts as in top-signoff-9. Every
other figure was the same as in top-signoff-9. The pending row tlr_top:drc was removed, and
signoff/pending is now empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-9
     - top-signoff-10
   * - verdict
     - SIGNOFF OPEN (28 passed, drc open)
     - SIGNOFF PASS (29 passed)
   * - DRC markers judged on the windows drawn
     - 1,696 of M4.W.3
     - none
   * - setup at SS, hold at SS / TT / FF (ps)
     - +127.3, +22.8 / +15.4 / +7.0
     - +127.3, +22.8 / +15.4 / +7.0
   * - worst slew, register clock-pin slew at TT, port skew at SS
     - 300.7 ps, 39.5 ps, 31.4 ps
     - 300.7 ps, 39.5 ps, 31.4 ps
   * - static drop VDD / VSS, power
     - 1.46% / 0.94%, 203.7 mW
     - 1.46% / 0.94%, 203.7 mW

Checks on these databases
-------------------------

``make signoff-scripts`` (``NUM_CORES=6``) ran on the databases of top-signoff-10 and
slice-signoff-12 and passed. Each figure was the same as in the runs of rebuild-7.rst.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state-5
     - PASS: no unknown control output after reset
   * - scan-shift-8
     - PASS: 4 of 4 slice chains, 21 of 21 block chains
   * - flat-timing-7
     - PASS: setup +114.5 ps at SS and +331.3 ps at FF in func, +542.2 ps and +828.0 ps in shift;
       hold +10.8 ps at SS and +3.7 ps at FF in both modes; 34,179 of 34,179 register clock pins
       clocked in both modes
   * - clock-report-7
     - PASS: block skew 85.7 ps at SS and 64.2 ps at FF; insertion at most 394.6 ps at SS
   * - shares-7
     - PASS: hold buffers 0.99% slice, 8.25% top, 1.97% block; SLVT 11.91%, 8.49%, 11.29%;
       L utilization 57.02%
   * - handoff-3 (``make handoff``)
     - every view built (rc 0, 2 min 51 s); both abstract checks pass; the hand-off GDS of each
       level equals the one signed off

make-signoff-1
--------------

``make signoff NUM_CORES=8`` ran once on a fresh clone of commit b26b95e, with ``build`` a link to
an empty folder, from 09:44 to 14:57 UTC (5 h 13 min, exit status 0). It built both levels from
RTL, ran ``signoff run`` at both levels (``-j 4 --record``) and then the project's scripts.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - slice-build-12, synthesis to detailed route
     - 48 min
     - same ``3_place.odb``, ``5_1_grt.odb`` and ``5_2_route_raw.odb`` checksums as slice-build-11
   * - its routed-database repair, fill, final report, GDS
     - 2 h 19 min
     - same 39 nets routed again; 0 markers
   * - slice-vias and views
     - 1 min
     - 2,201 vias redrawn; ``6_final.odb`` byte-identical to the one of slice-signoff-12
   * - top-build-9, synthesis to GDS
     - 41 min
     - ``6_final.odb`` byte-identical to top-build-8's (which was built on 10 threads)
   * - slice-signoff-13
     - 16 min
     - **SIGNOFF PASS**, 26 passed
   * - top-signoff-11
     - 36 min
     - **SIGNOFF PASS**, 28 passed
   * - four-state-6, scan-shift-9, flat-timing-8, clock-report-8, shares-8
     - 31 min
     - PASS, every figure as in the runs on the same databases above

::

   SIGNOFF PASS tlr_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tlr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check was not applicable because the clone lies outside the project's own folder. It
passed in slice-signoff-12 and top-signoff-10. Every other figure of both runs equals that of the
runs in the project's folder. The slice's mutants check passed with 26 of 30 caught and 18 of 20
in control. The six survivors are listed in bench-mutants.rst.

The repair on the routed slice again took 2 h 19 min. As in slice-build-11, most of that time went
to two passes along the guides that each ran on one thread.

release-1
---------

``signoff run --release`` (``-j 4``, own output folders) ran in the project's folder on the same
databases as slice-signoff-12 and top-signoff-10. Both runs ended **SIGNOFF PASS**, with 28 checks
passed at the slice and 30 at the top. Under ``--release`` the record check compares the figures
with runs/signoff.csv and passed at both levels.

::

   SIGNOFF PASS tlr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS tlr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
