Slice-build-10, top-build-6 and the release run
===============================================

This record covers one rebuild of both levels from an empty build folder on a new machine, with
one change to the slice flow (the detoured nets routed again, below), and the sign-off runs and
checks on its databases. Every build used ``NUM_CORES=8``, and the sign-off runs say their ``-j``.
The targets that ``make signoff`` runs were run one after another (``slice-views``, ``top-final``,
``signoff-slice``, ``signoff-top``, then the scripts), with the slice's sign-off alongside the
top's build. ``make signoff`` itself was not run as one command.

Slice-build-10
--------------

The slice was built by the flow of commit 7d36ecf. Up to its detailed route it is slice-build-7's
flow and repeats it: the same gate copies, the same global route, and the leaf net of
``clock_gate_clone_47`` again routed over 149.5 um for five pins 33.5 um apart.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (flow reports; the flow's extraction, with the 5% derates)
   * - clock tree (placement estimates)
     - registers at 230.4 to 264.9 ps at SS, gated-register clock pins at most 51.2 ps of slew at SS
   * - global route
     - no overflow; setup +39.0 ps at SS, hold +3.7 ps at FF; 706 hold buffers, 1.01% of cell area
   * - detailed route
     - 23,652 markers after the first pass, none after the 11th (28 min)
   * - routed-database repair (route_eco_select.tcl, route_eco.tcl)
     - 717 pins over 288 ps on 48 nets; 34 nets detoured (15 leaf clock nets of gate copies, 19 nets
       over 288 ps) routed again in the box of their pins, every other net along its guides: 25,147
       markers after the first pass, none after the 17th (about 32 min)
   * - final
     - registers at 237.2 to 286.4 ps at SS, gated-register clock pins at most 72.0 ps of slew at SS;
       setup +8.4 ps at SS, hold +1.6 ps at FF

The repair first routed only the 34 nets, with every other wire kept. That route stopped twice
with DRT-1231 on pins of nets it had not touched (two scan flops' SE and D pins before the first
pass, two more SE pins after a first pass with 2,719 markers): its repair passes tear up
neighbours whose pin access the incremental route never computed. Routing every signal net again
along its guides, with the box guides for the 34, converged as the first route did. Wire lengths
of some of the 34 nets, before and after:

.. list-table::
   :header-rows: 1

   * - Net
     - Routed before (um)
     - Routed after (um)
   * - clock_gate_clone_47_clk (5 pins)
     - 149.5
     - 34.1
   * - clock_gate_clone_48_clk (6 pins)
     - 76.7
     - 41.4
   * - net1417 (10 pins)
     - 153.6
     - 66.5
   * - u_output/net3717 (12 pins)
     - 239.3
     - 95.7
   * - u_output/net5510 (8 pins)
     - 238.1
     - 83.9

Slice sign-off runs
-------------------

``signoff run signoff/tlr_slice.toml -j 4`` ran three times on slice-build-10. slice-signoff-7
ended SIGNOFF FAIL only because the clocks pending row was no longer needed. slice-signoff-8, with
that row removed, ended SIGNOFF OPEN with 27 checks passed and electrical open. slice-signoff-9 is
the same run with ``--record``, in which the record check writes runs/signoff.csv instead of
comparing it, so it counts 26 passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-6 (slice-build-7)
     - slice-signoff-8 (slice-build-10)
   * - setup at SS (ps)
     - +10.0
     - +13.1
   * - hold at SS / TT / FF (ps)
     - +20.3 / +12.6 / +5.4
     - +21.1 / +11.4 / +5.5
   * - register clock-pin slew at TT
     - 184.7 ps on 5 pins (FAIL)
     - 55.0 ps at most (pass)
   * - clock latency, skew inside the slice at SS (ps)
     - 238.7, 91.3
     - 237.9, 45.9
   * - pins over 320 ps at SS / TT / FF
     - 481, up to 503 ps
     - 349 / 275 / 289, up to 403.2 / 399.0 / 418.6 ps
   * - static drop VSS / VDD
     - 0.338% / 0.255%
     - 0.338% / 0.256%
   * - power at the workload, cell area
     - not recorded here
     - 41.2 mW, 5,083.9 um2

The 349 pins at SS lie on 16 nets. Six are wide nets of fanout 39 to 114 whose loads spread further
than one driver reaches in 320 ps once extracted: u_rob/_1558_ (INVx8, 68 pins over), the output
stage's u_output/_06859_ (INVx11, 69), the scan-enable nets of the gate copies net5575 and net5576
(BUFx24 each, 53 and 54), net3482 (BUFx5, 24) and net1187 (INVx4, 22). The other ten are nets of
fanout 4 to 15, eight of them behind AO21x1, over about 100 um of wire, each with 3 to 8 pins over.
At TT and FF only the six wide nets remain. The global route's estimates read all of them under
the limit, so the stock repairs left them; none of them is a detour.

The global route of the next slice should split the six wide nets into trees before it is judged.
slice-trial-11 (below) tries that.

Top-build-6 and its sign-off runs
---------------------------------

top-build-6 (flow of commit 7f0227a) was built from synthesis on slice-build-10's views. Its only
change is the slice insertion that the tree allows for, 244 ps, the mean arrival at the 591 port
registers of slice-build-10 at SS without derates on its extracted wires (238.7 ps for
slice-build-7 in slice-signoff-6). The global route had no overflow, the band's worst cut at
67.4% and hold buffers at 8.41% of cell area. The detailed route went from 7,246 markers to none in
seven passes, so the route repair had nothing to do. The stages from the tree to GDS took 48
minutes.

top-signoff-6 (``-j 8 --record``) ended SIGNOFF FAIL, with 26 checks passed. Electrical failed on
two pins that no pending row covered. drc and levels stayed open. top-signoff-7 is the same run
with a pending row for the two pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-5 (top-build-5)
     - top-signoff-6 (top-build-6)
   * - setup at SS (func), hold at SS / FF (ps)
     - +65.7, +28.1 / +7.9
     - +128.4, +21.2 / +8.3
   * - pins over 320 ps at SS
     - 0 (worst 293.9 ps)
     - 2 (341.2 and 333.5 ps)
   * - static drop VDD / VSS
     - 1.55% / 0.94%
     - 1.51% / 0.94%
   * - register clock-pin slew at TT, port skew at SS
     - pass
     - 30.0 ps, 36.7 ps
   * - DRC on the windows drawn
     - 1,696 markers of M4.W.3
     - 1,476 markers of M4.W.3

The two slow pins are u_regs/_2713_/A1 and u_regs/_2688_/A1, the only loads of net343 and net349.
Their drivers are the register-port input buffers input344 and input350, which the repair at
global route makes BUFx12f and moves to the foot of the west margin. From there each net runs
about 179 um, up the margin on M3 and across to u_regs. The global-route estimate had both under
the repair's 240 ps target. The 1,476 M4.W.3 markers were located with the slices' macros placed
through each slice instance's orientation: all lie inside the footprints of the slices' kit SRAMs,
as in top-signoff-5, so the drc row stays a tool row.

Checks on the databases of top-build-6 and slice-build-10
---------------------------------------------------------

flat-timing-5 (netlists and parasitics of the two sign-off runs) meets setup and hold in func and
shift at SS and FF, with every one of the 34,179 register clock pins clocked in both modes. The
worst hold is +4.1 ps at FF from the top into a gate copy of u_slice3
(u_slice3/clock_gate_clone_685/ENA), and +5.4 ps inside each slice.

.. list-table::
   :header-rows: 1

   * - Clock insertion (ps), min / mean / max, skew
     - clock-report-4, SS
     - clock-report-5, SS
     - clock-report-5, FF
   * - each slice's registers (u_slice0)
     - 328.9 / 346.7 / 420.6, 91.6
     - 340.7 / 359.0 / 387.5, 46.8
     - 210.4 / 224.6 / 243.6, 33.2
   * - slice port registers
     - 328.0 / 346.8 / 357.0
     - 310.5 / 348.0 / 367.3
     - 200.2 / 220.9 / 234.8
   * - top core registers
     - 325.4 / 366.0 / 396.0
     - 329.8 / 368.2 / 400.8
     - 199.8 / 225.1 / 246.5
   * - cache data, tag macros
     - 346.7, 320.8
     - 348.2, 323.0
     - 224.6, 201.6
   * - clk, block (34,097 sinks)
     - 320.8 / 348.6 / 424.3, 103.5 (FAIL)
     - 308.2 / 350.0 / 400.8, 92.6
     - 197.2 / 220.6 / 246.5, 49.2

u_slice3's registers arrive about 32 ps before those of u_slice0 and u_slice1 (308.2 to 355.1 ps):
its clock pin was already reached about 30 ps earlier than the other slices' after the tree (107.5
against 129.6 to 139.4 ps at SS on the global-route estimates), and the balance does not delay it. shares-5: hold
buffers 1.01% of cell area in the slice, 8.41% in the top and 2.02% in the block; SLVT 12.10%,
8.37% and 11.40% of cells; L utilization 56.74% routed. scan-shift-6 shifted 4 of 4 slice chains
and 21 of 21 block chains, four-state-3 passed, and ``make handoff`` (handoff-1) built every view
of both levels with both abstract checks passing.

Top-trial-8 (stopped)
---------------------

top-trial-8 started from top-build-6's tree with one change to the repair at global route: a
west-margin port buffer whose farthest load lies more than 120 um of path from the margin's foot
gets a BUFx12f repeater half way along the path. All eleven buffers qualified (loads 164.8 to
181.8 um away). Made in odb inside the incremental route, the repeaters left the parasitics
inconsistent, and the next ``repair_design`` stopped with EST-0104. Made with ``insert_buffer``,
the resizer's legalization crashed in the detailed placer (``dpl::Opendp::pointOffMacro``), which
had not been set up in that session. With a ``detailed_placement`` ahead of ``insert_buffer`` the
repair ran through: no overflow, the band at 67.4%, hold buffers at 8.40%, no slew violation on
the estimates. The detailed route went from 7,244 markers to 5 in seven passes, and the run was
stopped in the route repair when the session's time ran out, so its slews were not measured and
the flow at HEAD stays top-build-6's. The measurement for the next run is at hand: the flow's own
extraction of top-build-6 reads the two pins at 341.2 and 333.5 ps, exactly as sign-off does.

Slice-trial-11 (stopped)
------------------------

slice-trial-11 (``NUM_CORES=4``) built the slice from synthesis with a fanout limit of 24 set at
the floorplan and a 20% slew margin in the stock repairs, aimed at the six wide nets. The
placement's repair buffered 441 nets (219 over the fanout limit, 1,835 buffers). The global route
had no overflow, 376,553 um of wire (slice-build-10's flow: about 362,000), 28,511 cells and
5,126.9 um2 (27,717 and 5,081.1), setup +11.4 ps at SS and hold +6.2 ps at FF. On the detailed
route's extraction the repair stage found 181 pins over 288 ps on 25 nets, against 717 pins on
48 nets in slice-build-10, and 39 detoured nets to route again. Its route was at 25 markers after
14 passes when it was stopped with the session's time, so its sign-off slews were not measured.

.. list-table::
   :header-rows: 1

   * - Figure (flow reports)
     - slice-build-10
     - slice-trial-11
   * - cells, area at global route
     - 27,717, 5,081.1 um2
     - 28,511, 5,126.9 um2
   * - setup at SS, hold at FF, global route (ps)
     - +39.0, +3.7
     - +11.4, +6.2
   * - pins over 288 ps after the detailed route, on nets
     - 717 on 48
     - 181 on 25
