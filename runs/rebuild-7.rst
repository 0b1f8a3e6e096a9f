Slice-build-11, top-build-7 and top-build-8
===========================================

This record covers one slice build with a new fanout limit and slew margin, two top builds with
repeaters on the west margin, and the sign-off runs and checks on their databases. The builds give
their thread counts; the sign-off runs give their ``-j``. Each build ran by the flow's targets in a
work folder of its own (``SLICE_WORK``, ``TOP_WORK``) and was moved into ``build/`` once chosen.
The stage keys depend on content only, and make then found every stage of both levels current.

Slice-build-11
--------------

The slice was built from synthesis by the flow of commit e49cae1 (``NUM_CORES=8``), the flow of
slice-build-10 with two changes that slice-trial-11 had tried:

- a fanout limit of 24 (``set_max_fanout`` in the floorplan hook, ``SLICE_MAX_FANOUT``), which
  the stock repairs then keep from the floorplan on, aimed at the six wide nets of fanout 39 to
  114 that slice-signoff-9 found over the slew limit;
- a 20% slew margin in the stock repairs (``SLEW_MARGIN``), since the global route's estimates
  had read those nets under the limit.

It repeats slice-trial-11 exactly up to the detailed route: the same 28,511 cells at global route
and the same 181 pins over 288 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (flow reports; the flow's extraction, with the 5% derates)
   * - global route
     - no overflow, 376,553 um of wire; 28,511 cells, 5,126.9 um2; setup +11.4 ps at SS, hold
       +6.2 ps at FF; 699 hold buffers, 0.99% of cell area
   * - detailed route
     - 25,482 markers after the first pass, none after the 15th (26 min)
   * - routed-database repair (route_eco_select.tcl, route_eco.tcl)
     - 181 pins over 288 ps on 25 nets (717 on 48 in slice-build-10); 39 nets detoured (19 leaf
       clock nets, 20 nets over 288 ps) routed again in the box of their pins, every other net
       along its guides: 26,754 markers after the first pass, 87 after the 12th, none after the
       19th (2 h 19 min)
   * - final
     - registers at 241.4 to 289.4 ps at SS, gated-register clock pins at most 64.9 ps of slew at
       SS; setup -25.2 ps at SS (TNS -540.5 ps), hold +9.7 ps at SS and +1.0 ps at FF
   * - port registers (``make slice-insertion``)
     - mean clock arrival 248.4 ps at SS without derates (231.7 to 269.1 ps) over 591 port
       registers; 244.1 ps for slice-build-10

The repair's route took 2 h 19 min against about 32 min for slice-build-10. Once fewer than 100
markers were left, the router's passes worked along the guides of the nets with markers. Two of
those passes, the 13th and the 14th, each ran about 45 minutes on one thread: ``gdb`` showed a
single worker in its maze search. Meanwhile the other workers had finished. A second run of the
same stage from the same database, on six threads, gave the same marker counts after its first
two passes. It was stopped.

A third run tried an incremental repair: only the 39 detoured nets, with every other wire kept.
Its first two tries stopped on pins without an access point (DRT-1231), at
``u_output/g_meta[122].meta[12]$_DFF_P_/SE`` and then ``u_output/g_meta[92].meta[14]$_DFF_P_/D``.
The third try went from 3,396 markers to 61 in eight passes. It then stayed in its first pass along
the guides and was stopped when the full run ended. That variant is not in the flow.

The full run's script, route_eco.tcl, was edited while the run was reading it, which adds nothing
to the record of this build. The run wrote its routed database (``5_2_route.odb``, 0 markers) and
then stopped on the edited text (``invalid command name "t]"``). The rest of the final stage was
run by hand with the recipe's own commands: fill, final report, GDS, clock report, the three
Liberty views one corner per session, and ``make slice-insertion``. The edit was then undone, so
the script at HEAD is the one that wrote the database.

The flow's final report read setup at -25.2 ps, but sign-off found +6.4 ps (see below). The
flow's five worst endpoints are all SE pins of clock gates (``clock_gate_clone_568/SE`` at
-25.2 ps), on scan_en paths. The flow's constraints leave scan_en free, while sign-off holds it at
0 in func and times it in shift against the shift budget (+5.56 ns there).

Slice sign-off runs
-------------------

``signoff run signoff/tlr_slice.toml`` ran twice on slice-build-11. slice-signoff-10 (``-j 6
--record``) ended SIGNOFF FAIL, with only the electrical check failing: no pin failed any more, so
the pending row had to go. slice-signoff-11 (``-j 4 --record``), with that row removed, ended
**SIGNOFF PASS** with 27 checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-9 (slice-build-10)
     - slice-signoff-11 (slice-build-11)
   * - setup at SS (ps)
     - +13.1
     - +6.4 (output ``done_group[1]``); +71.4 register to register
   * - hold at SS / TT / FF (ps)
     - +21.1 / +11.4 / +5.5
     - +15.3 / +11.9 / +3.7
   * - pins over 320 ps at SS / TT / FF
     - 349 / 275 / 289, up to 403.2 ps
     - none; worst 313.5 / 266.2 / 261.1 ps, at clock-gate enables of the output stage
   * - worst capacitance at SS
     - not recorded here
     - 19.45 fF at ``u_rob/_1870_/Y`` (limit 23.04)
   * - register clock-pin slew at TT
     - 55.0 ps
     - 47.1 ps at most
   * - clock latency, skew inside the slice, port skew at SS (ps)
     - 237.9, 45.9, not recorded here
     - 242.2, 45.5, 19.6
   * - static drop VSS / VDD
     - 0.338% / 0.256%
     - 0.338% / 0.231%
   * - power at the workload, cell area, wire
     - 41.2 mW, 5,083.9 um2, 297,037 um
     - 41.3 mW, 5,129.7 um2, 309,042 um
   * - DRC on the windows drawn
     - none judged on 36 of 117
     - none judged on 36 of 117

The worst slew pins are now the output stage's clock-gate inputs at 313.5 ps, 6.5 ps under the
limit. Hold at FF inside the slice is 1.8 ps lower than in slice-build-10.

Top-build-7 and top-signoff-8
-----------------------------

top-build-7 was built from synthesis on slice-build-10's views by the top flow of commit e49cae1
(``NUM_CORES=6``), with top-trial-8's change to the repair at global route. A west-margin port
buffer whose farthest load lies more than 120 um of path from the margin's foot gets a BUFx12f
repeater half way along the path (``TOP_MARGIN_REPEAT``). All eleven buffers qualified, with loads
164.8 to 181.8 um away. The repeater goes in by ``insert_buffer``, after a ``detailed_placement``.
The global route had no overflow, the band's worst cut at 67.4% and hold buffers at 8.40% of cell
area (3,698 cells, 269.6 um2 of 3,207.8 um2). The detailed route went from 7,244 markers to 5 in
seven passes (40 min). All five were M3 spacing to VSS, each 18 nm long, on three nets. The route
repair routed those three nets again: 232 markers after its first pass (a full pass over the
block), none after its sixth. top-trial-8 had stopped at this same point, with the same five
markers on the same three nets.

top-signoff-8 (``-j 8 --record``) ended SIGNOFF FAIL, with 26 checks passed. Electrical failed only
because its pending row was no longer needed: no pin was over the limit. drc stayed open on the
tool row, and levels stayed open on slice-signoff-9.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-7 (top-build-6)
     - top-signoff-8 (top-build-7)
   * - setup at SS (func), hold at SS / FF (ps)
     - +128.4, +21.2 / +8.3
     - +128.1, +24.4 / +9.2
   * - pins over 320 ps at SS
     - 2 (341.2 and 333.5 ps)
     - none; worst 258.8 ps at ``u_mask_cache/_11350_/A``
   * - static drop VDD / VSS
     - 1.51% / 0.94%
     - 1.51% / 0.94%
   * - register clock-pin slew at TT, port skew at SS
     - 30.0 ps, 36.7 ps
     - 30.1 ps, 36.0 ps
   * - DRC on the windows drawn
     - 1,476 markers of M4.W.3
     - 1,476 markers of M4.W.3

The drc tool row was tried again here and gave the same 1,476 M4.W.3 markers. On the flow's own
extraction (the measurement of top-trial-8), the two pins of top-build-6 now read 73.1 and
63.8 ps.

The flow's extraction also reads the scan outputs. On top-build-6, ten of them carry more than
320 ps into the constraints' 10 fF load, up to 420.6 ps at ``scan_out[4]``. That port sits on
the south edge under S1, at x = 74.8 um. Its output buffer stands in the band, about 130 um
north, and the net runs down the S1-S2 channel on M3 (130.3 um of M3). ``scan_out[0]``, whose
net crosses S1 on M7, reads under the limit. Sign-off's electrical check judges cell pins, not
ports, so these slews are not in any sign-off run. On top-build-8 (below) the same extraction reads
eight scan outputs over 320 ps, up to 419.3 ps at ``scan_out[3]``, and no cell pin over the limit.
They are listed here and in the README as a weakness of the top's outputs.

Top-build-8 and top-signoff-9
-----------------------------

top-build-8 was built from synthesis on slice-build-11's views by the top flow of commit c69f504
(``NUM_CORES=10``). That flow is top-build-7's, with the slice insertion that the tree allows for
raised from 244 to 248 ps, the mean arrival at slice-build-11's port registers. The eleven
west-margin repeaters went in as in top-build-7, with loads 165.6 to 182.6 um from the foot. The
global route had no overflow, the band's worst cut at 67.0% and hold buffers at 8.25% of cell area
(3,610 cells, 263.2 um2 of 3,188.9 um2). The detailed route went from 7,005 markers to none in seven
passes (23 min), so the route repair had nothing to do. The stages from synthesis to GDS took 46
minutes.

top-signoff-9 (``-j 10 --record``, 21 minutes) ended SIGNOFF OPEN with 28 checks passed, levels and
electrical among them. drc is the only open check, on its tool row. The slice's sign-off run that
levels reads is slice-signoff-11, on the same GDS as the slice views.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-8 (top-build-7)
     - top-signoff-9 (top-build-8)
   * - setup at SS (func), hold at SS / TT / FF (ps)
     - +128.1, +24.4 / +17.0 / +9.2
     - +127.3, +22.8 / +15.4 / +7.0
   * - worst slew at SS, pins over 320 ps
     - 258.8 ps, none
     - 300.7 ps (``place4670/A``), none
   * - register clock-pin slew at TT, port skew at SS
     - 30.1 ps, 36.0 ps
     - 39.5 ps, 31.4 ps
   * - static drop VDD / VSS
     - 1.51% / 0.94%
     - 1.46% / 0.94%
   * - power at the workload
     - 203.4 mW
     - 203.7 mW
   * - levels
     - open (slice-signoff-9 OPEN)
     - pass (slice-signoff-11 PASS)
   * - DRC on the windows drawn
     - 1,476 markers of M4.W.3
     - 1,696 markers of M4.W.3

The drc tool row was tried again and kept. The 1,696 markers were located as before, with the
slices' macros placed through each slice instance's orientation, and all 1,696 lie inside the
footprints of the slices' fakeram7_128x64 and fakeregfile_64x64. The count follows the slice's
layout (1,476 on slice-build-10's, 1,696 on slice-build-11's, as in top-signoff-5).

Checks on the databases of top-build-8 and slice-build-11
----------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat-timing-6 (``make flat-timing``)
     - PASS: setup +114.5 ps at SS and +331.3 ps at FF in func, +542.2 ps and +828.0 ps in
       shift; hold +10.8 ps at SS and +3.7 ps at FF in both modes; 34,179 of 34,179 register
       clock pins clocked in both modes
   * - clock-report-6 (``make clock-report``)
     - PASS: block skew 85.7 ps at SS and 64.2 ps at FF; insertion 308.9 to 394.6 ps at SS and
       190.8 to 255.0 ps at FF; 45.6 to 45.7 ps inside each slice at SS
   * - shares-6 (``make shares``)
     - PASS: hold buffers 0.99% of cell area in the slice, 8.25% in the top and 1.97% in the
       block; SLVT 11.91%, 8.49% and 11.29% of cells; L utilization 57.02% routed
   * - scan-shift-7 (``make scan-shift-slice``, ``make scan-shift-top``)
     - PASS: 4 of 4 slice chains and 21 of 21 block chains
   * - four-state-4 (``make four-state``)
     - PASS: no unknown control output after reset, 1,637 core cycles
   * - handoff-2 (``make handoff``)
     - every view built (rc 0); both abstract checks pass

The worst hold in flat timing is +3.7 ps at FF inside each slice, as in slice-signoff-11. In
flat-timing-5 it was +4.1 ps, from the top into a gate copy of u_slice3. Across the boundary,
hold is now +8.8 ps at FF from the top into the slices and +17.3 ps from the slices to the top.

u_slice2's registers now arrive about 17 ps after those of the other slices at SS (348.0 to 393.7
ps), where in clock-report-5 u_slice3's arrived about 32 ps before them. Block skew is 85.7 ps at SS.

CI
--

A clean-clone run of ``.ci/run`` on commit 79e663c failed in the slice's floorplan check. The rule
caps the slice's utilization at global placement at 63%, and the fanout limit's buffers took it
from 62.9% to 63.2%. The cap is now 64% (commit a4b161f), so the check has been seen to fail on
this input. A clean-clone run on a4b161f passed in 12 min 41 s with an empty environment and HOME,
at low priority beside the top's build and sign-off run.
