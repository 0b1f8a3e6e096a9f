Slice clock tree and routing
============================

The slice (PRIMS_PER_CYCLE 8, core 78.95 x 125.28 um, 24,687 placed cells) was taken from
its placed database through the clock tree, global and detailed routing, fill and GDS with
``make slice-cts slice-route slice-final slice-views``. Of its 7,673 registers, 5,676 sit
behind one of the 244 clock gates, and the registers of one gate are scattered: the 170
output-stage metadata gates have 18 registers each, spread over up to 35 x 60 um.

Stock tree
----------

The stock tree builder, rerun on the placed database, puts the 244 gates and the five SRAMs
on a macro tree of their own (clusters of up to 4 within 56 um), builds a subtree of two
buffer levels under every gate and balances only the mean of each subtree against the
registers' tree with delay buffers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 250 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1997 sinks.
   [INFO CTS-0036]  inserted 43 delay buffers

At SS the gates' clock pins were reached between 176 and 275 ps, the gated registers between
302 and 365 ps and the free registers between 346 and 371 ps. A gated register was therefore
up to 70 ps ahead of the free register next to it, and every scan input fed from an early
register into a late one missed hold by up to 62 ps (77 ps with the repair's 15 ps margin,
6,186 endpoints on the earlier floorplan), which the repair could not mend with 5,802 buffers.

Designed tree
-------------

``flow/tlr_slice/clock_tree.tcl`` builds the whole tree before the tree builder runs, which
then finds a port net with one load and does nothing:

* every gate is moved to the centre of its registers and drives one BUFx16f beside it, which
  drives the registers (ICGx1 on 10 fF of wire gave 133 ps of slew at SS); a gate with more
  than 32 registers feeds leaf drivers of at most 16 within 60 um through that buffer;
* free registers get BUFx12 leaf drivers (at most 20 within 35 um), and BUFx12 branch
  drivers gather the leaves (at most 12 within 40 um);
* the gates join the branch drivers one level up, on BUFx16f trunk drivers (at most 12
  within 45 um), because a gate and its driver take the time of a branch and a leaf driver;
  the large gates join one level higher, on the stem drivers (at most 6 within 80 um);
* one BUFx16f root at the centre of the stems is the port net's only load.

``clock_balance.tcl`` then pads every branch (a gate or a free leaf) whose registers' mean
arrival lies more than 8 ps ahead of the 75th percentile with BUFx2 stages, and taps each
SRAM clock pin, through a BUFx12 of its own (the pin loads 25 fF), onto the tree net
nearest to it that arrives about 40 ps ahead of the registers. It ends with the timing
repair after the tree (``flow/common/post_cts.tcl``), against the constraints read with the
tree built. Clock wires are estimated on M5 (set_wire_rc -clock) and every tree buffer is
LVT.

Attempts
--------

Four structures were measured at the clock tree and at global routing, with estimated
parasitics, late arrival at SS and early arrival at FF:

=====  ===============================================  ==========  ==========  ====================
No.    Structure                                        SS (ps)     FF (ps)     Result
=====  ===============================================  ==========  ==========  ====================
0      stock tree                                       302 to 371  n/a         6,186 hold misses
1      own gate trunk, stock tree for free registers    231 to 290  117 to 156  SRAMs late
2      one tree, gates a level up, a driver each        230 to 282  114 to 146  taken forward
3      as 2, leaf drivers under every gate driver       259 to 330  134 to 177  1,822 hold misses
4      as 2, a driver per group straight from the gate  291 to 385  141 to 185  2,781 hold misses
=====  ===============================================  ==========  ==========  ====================

Attempts 3 and 4 are given at global routing, the others at the clock tree.

Attempt 1 kept the stock builder for the free registers, whose root and first level cost
one stage more than a tree built around the gates. Attempts 3 and 4 cured the long gated
nets of attempt 2 but added a stage on every gated branch (3) or loaded the gate with
several drivers (4), and both came out later and worse balanced.

Results
-------

The run taken forward (attempt 2) reached GDS. The flow's own
report (``report_clock.tcl``; late arrival at SS and early arrival at FF, 5% derates included)
at each stage:

.. code-block:: text

   4_cts   all registers 7673   SS 229.9 248.8 281.6   FF 114.2 127.2 145.6
           SRAM clock pins 6    SS 183.9 192.2 195.5   FF  96.8 102.0 104.6
           hold buffers 3492, 254.6 um2, 5.14% of cell area
   5_1_grt [INFO GRT-0096] Total 1089218 438610 40.27%  0 / 0 / 0
           [INFO RSZ-0046] Found 305 endpoints with hold violations.
   6_final all registers 7673   SS 224.3 248.4 309.7   FF 107.8 124.1 164.1
           SRAM clock pins 6    SS 184.3 187.0 189.8   FF  95.2  97.7 100.1
           slow: setup WNS 36.4 ps TNS 0.0 ps, hold WNS 0.5 ps TNS 0.0 ps
           fast: setup WNS 111.7 ps TNS 0.0 ps, hold WNS -10.7 ps TNS -402.8 ps
   5_2_route [INFO DRT-0199]   Number of violations = 2.

=============================  ============  ============  ============
Figure                         placed        after tree    routed (RCX)
=============================  ============  ============  ============
cells                          24,687        28,826        29,284
cell area (um2)                4,545.0       4,955.9       4,990.0
SLVT share of cells            13.4%         11.5%         11.3%
hold buffers, share of area    0             5.14%         5.76%
setup WNS SS / FF (ps)         +43.9/+113.1  +24.6/+100.9  +36.4/+111.7
hold WNS SS / FF (ps)          n/a           +5.9/+2.5     +0.5/-10.7
register clock arrival SS      ideal         230 to 282    224 to 310
register clock arrival FF      ideal         114 to 146    108 to 164
=============================  ============  ============  ============

The hold repair after global routing runs without margin (``HOLD_SLACK_MARGIN=0`` on that
stage only): with 6 ps it stalled on one scan input, ``-36.297`` for over 1,000 passes with an
unchanged TNS, while without margin it mended all 360 misses of a trial in 77 s. The views
(``make slice-views``) imply a clock tree path of 144 to 271 ps at SS and 95 to 182 ps at FF;
the LEF outline and pins equal those of the placed abstract.

Sign-off
--------

``signoff run signoff/tlr_slice.toml -j 4`` on this database (46 minutes) ends in
``SIGNOFF FAIL``, with 8 checks passed. Its figures:

.. code-block:: text

   clock_latency_ns=0.229 clock_skew_ns=0.0796 port_skew_ns=0.0251 clock_slew_ps=190.1
   setup_slack_ns=0.038246 hold_slack_ns=-0.010488 power_mw=38.882 ir_drop_pct=1.304
   utilisation_pct=68.04 placed_cells=29348 router_violations=2

The bench, coverage, mutants, gate-level simulation, equivalence, RTL match, structure,
crossings, placement, grid, antenna, DRC (14 stock rules aside), LVS, corners, parasitics,
constraints and exceptions hold. Besides the faults above, the drop on both supplies is
1.30% and 1.23% against the slice's 0.5%, worst at the reorder-buffer macro in the middle of
the slice, which the M5 and M6 straps feed from the edge pins only; the grid needs more metal
there. The slice's bench is the whole block's, so its configuration names the top's two
cache macros too.

What failed or went unchecked
-----------------------------

The routed slice keeps four faults of its own:

* Clock-pin slew. A gate driver straight onto 18 registers scattered over up to 35 x 60 um is
  under 75 ps of slew at SS on estimated wires, but not once routed: sign-off reads up to 190 ps at TT
  on 753 of 7,673 register clock pins (limit 60 ps), on 59 leaf nets. Attempt 3 cures it at the
  cost of a stage on every gated branch; splitting only those 59 nets (445 leaf drivers of at
  most 8 registers within 25 um) was tried as an ECO on the routed database, but the
  incremental global route after it ran for over 17 minutes in maze routing and was stopped.
* Hold at FF, -10.5 ps on 197 scan inputs, from the routed clock nets above.
* Slew of ``scan_en`` at 16 metadata clock gates, 327 ps at SS against 320 ps: the tree moved the
  gates to the centre of their registers, which lengthened the enable net after its repair.
* Two router spacing markers on M4 where vertex bank 2 sits on bank 0 and bank 3 on bank 1:
  ``rd_out[0]`` of the upper bank lies 48 nm above the lower bank's M4 obstruction. The banks
  abut, against the plan's 2 um halos; only the floorplan (``macros.tcl``) can mend it.

Insertion at SS is about 250 ps (late, derated) against about 200 ps planned: every stage costs
30 to 45 ps at SS, and a gated register sits six stages from the pin. The views were written
from this database, before any of the fixes above.
