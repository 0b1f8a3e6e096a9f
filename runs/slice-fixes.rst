Slice sign-off items after the first routed run
===============================================

The flow changes of these runs are kept on branch slice-fixes (commits d3125db to 46a1d86) and are
not part of the main flow: the slice of the second run failed sign-off on hold, clocks and IR,
and the one of the first had its signal pins moved against the abstract that the top is built on.
The main flow, its routed slice and the figures of the README remain those of slice-route. The
causes and remedies found here are the starting point of the slice's next build.

The whole sign-off run of slice-route (slice-route.rst) left five checks open: clock-pin slew on
the clock-gate driver nets, hold at FF and TT behind them, the ``scan_en`` slew at 16 moved clock
gates, two M4 spacing markers between stacked vertex banks and the static drop at the
reorder-buffer macro. Run slice-fixes took the slice again from the floorplan with
``make slice-floorplan slice-gp slice-place slice-cts slice-route slice-views NUM_CORES=4``
(RTL, outline, pins and ports unchanged) and ended with a whole sign-off run.

Vertex banks
------------

Banks 2 and 3 stood directly on banks 0 and 1, so the upper bank's lowest output pin
(``rd_out[0]``, M4) lay 48 nm above the lower bank's M4 obstruction. ``macros.tcl`` now places
the upper banks 2.16 um higher, which is 8 rows and 45 M4 tracks, so that the upper banks keep
the lower ones' alignment to both. The block of four banks is 45.4 um tall.

Power grid
----------

Sign-off feeds each supply over its M6 pin straps, which therefore carry no drop, and the
macros draw 33.6 of the slice's 38.9 mW (each bank 2.3 mW from Liberty and 4 mW added, the
reorder buffer 4.4 and 4 mW). The reorder buffer (8.36 x 28 um) has 18 M4 bars a supply, and
the core's M5 straps (0.12 um every 5.4 um) crossed it twice. Each crossing had two small
M4-M5 cuts and each M5-M6 crossing one pair of bar cuts, about 1 mA a crossing.

The drop was estimated with ``analyze_power_grid`` on the database, with every macro's
sign-off power set by ``set_pdnsim_inst_power`` and the standard cells left out. On the old
routed slice it gave 9.28 mV at the reorder buffer and 4.38 mV at a bank, against sign-off's
9.13 and 4.30 mV. On the floorplan, variants of a macro grid of M5 straps over every macro
(connected to the macro's M4 bars and to the core's M6 straps) gave:

==============================  =========  =========  ==========================
M5 over the macros              VDD (mV)   VSS (mV)   M5 tracks over the macros
==============================  =========  =========  ==========================
core straps only (before)       13.9       13.2       9%
0.12 um, 1.08 um pitch          5.1        4.8        36%
0.12 um, 1.08 um, M6 at 2.7 um  4.0        3.8        36%
0.216 um, 1.08 um pitch         2.9        2.9        53%
0.312 um, 2.16 um pitch         5.1        4.4        36%
0.312 um, 1.62 um pitch         3.8        2.9        47%
0.216 um, 1.62 um pitch         2.4        2.5        36%
==============================  =========  =========  ==========================

On the floorplan the estimate is about 1.5 times the routed one (13.9 against 9.28 mV before
the change), so only the comparison between variants counts. The 0.216 um straps take the wide-power bar vias on both sides (two
0.216 x 0.024 um M4-M5 bars and four 0.024 x 0.288 um M5-M6 bars a crossing), where 0.312 um
straps only get rows of small cuts, which is why they come out worse. Doubling the M6 pins
gained less than widening M5 and would have changed the slice's supply pins, so ``pdn.tcl``
takes 0.216 um straps at a 1.62 um pitch over every macro and keeps the M6 pins as they were.
The offset of the pattern moved the drop between 2.3 and 3.8 mV, and the one chosen (first
strap 2.8 um inside the macro) gave the lowest worst case of both supplies.

Clock tree
----------

The routed slew came from one BUFx16f driving the 18 registers of a metadata gate, spread over
up to 35 x 60 um. Leaf drivers per cluster cure it, but below a gate that already has its own
driver they add a stage to every gated register. The structures below were built by the
slice's own scripts in a session on the placed database, balanced by ``clock_balance.tcl`` and
read with placement parasitics (late arrival at SS, derated):

=====  ==========================================================  ============================  ============
No.    Structure                                                   registers min/mean/max (ps)   leaf drivers
=====  ==========================================================  ============================  ============
0      old structure (gate, one BUFx16f onto its registers)        228.1 / 248.6 / 270.3         72
1      gate, BUFx16f, BUFx12 leaf drivers                          256.6 / 271.4 / 289.1         1,121
2      as 1, gates on the stem level (38 stems under the root)     280.8 / 294.4 / 311.2         1,121
3      as 1, stems of up to 30 gates within 70 um, BUFx24 root     252.6 / 271.5 / 294.3         1,121
4      gate sized to ICGx4, BUFx12 leaf drivers                    250.7 / 266.3 / 289.1         1,121
5      ICGx5, BUFx6f leaf drivers, BUFx24 root at the center       240.3 / 256.6 / 276.3         1,121
6      as 5, leaf drivers of gates within 55 um                    235.1 / 254.1 / 280.7         640
7      as 5, root at the clock pin                                 239.0 / 257.3 / 280.9         1,121
=====  ==========================================================  ============================  ============

The gate's own stage is what costs: a gate with a BUFx16f beside it takes 30 ps at SS before
its net leaves, and the root cannot drive the gates one level higher (attempt 2, 97 ps from
root to stem at 179 ps of slew). ICGx1 to ICGx5 share the function and the clock pin load
(2.13 fF), so structure 5 sizes every gate to ICGx5, which drives its BUFx6f leaf drivers
itself; the leaf drivers follow the free registers' rule (at most 20 registers within 35 um).
BUFx4f leaf drivers were slower (260.2 ps mean and 64 ps of slew), balancing to the median
instead of the 75th percentile gave 254.5 ps mean at 44 ps of spread, and smaller trunks (8
within 35 um) gave 260.7 ps. Structure 5 was taken, with ``repair_design`` (20% slew and
capacitance margins) after the tree for the moved gates' enables.

Results
-------

The flow's own report (``report_clock.tcl``, late arrival at SS and early at FF, derates
included) at each stage:

.. code-block:: text

   4_cts    all registers 7673   SS 241.1 257.1 280.6   FF 123.5 132.7 143.2
            SRAM clock pins 6    SS 198.7 215.4 222.2   FF 107.6 114.7 120.2
            hold buffers 2748, 200.3 um2, 4.02% of cell area
            slow: setup WNS 5.6 ps, hold WNS 4.2 ps; fast: setup WNS 102.7 ps, hold WNS 2.5 ps
   5_1_grt  [INFO GRT-0096] Total 1083925 453067 41.80%  0 / 0 / 0
            [INFO RSZ-0046] Found 273 endpoints with hold violations.
            [INFO RSZ-0032] Inserted 332 hold buffers.
   5_2      [INFO DRT-0199]   Number of violations = 0.   (17,422 after the first pass, ten passes)
   6_final  free registers 1997  SS 246.9 255.2 270.4   FF 124.8 131.0 143.2
            gated registers 5676 SS 246.2 268.8 332.0   FF 122.3 133.0 178.1
            all registers 7673   SS 246.2 265.2 332.0   FF 122.3 132.5 178.1
            SRAM clock pins 6    SS 195.7 216.5 225.9   FF 102.7 112.8 120.0
            slow: setup WNS 30.6 ps, hold WNS -3.5 ps TNS -3.5 ps
            fast: setup WNS 116.9 ps, hold WNS -7.4 ps TNS -187.6 ps

Detailed routing took 67 minutes on four threads. The register clock-pin slew at TT, read
from the routed database with its SPEF, is at most 42.7 ps (a BUFx6f leaf driver on 19
registers), and no register pin is over 60 ps; before, 753 were, up to 190 ps.

The gated registers did not keep their balance. The gate nets (an ICGx5 to four to eight leaf
drivers over up to 80 um) were estimated on M5 at 19 ohm/um, but global routing put clock nets
on M2 to M6 ("Min routing layer: M2", "Global adjustment: 0%"; the platform's clock layers of
M4 up are set at the floorplan and not kept to this step). The gate net of ``g_meta[108]``
runs 29 um on M3 along the core's west edge, and its leaf drivers see 126 ps of slew and
arrive 81 ps after the gate, against about 46 ps estimated. Of the 244 gates, 47 have a
register later than 290 ps at SS and two reach 332 ps. The spread of register arrivals at SS is
therefore 86 ps (246 to 332), as before, and the mean 265 ps.

A second run with ``set_routing_layers -clock M4-M6`` in a hook before global routing gave a
byte-identical global route (the same ``5_1_grt.odb``) and the same 17,422 markers after the
first detailed pass, so it was stopped and the hook dropped; the layer setting does not reach
these nets in this step.

=============================  ===============  ===============  ===============
Figure                         placed           after tree       routed (RCX)
=============================  ===============  ===============  ===============
cells                          24,694           28,941           29,332
cell area (um2)                4,544.3          4,987.7          5,016.4
utilization                    62.9%            n/a              68%
SLVT share of cells            13.4%            11.4%            11.3%
hold buffers, share of area    0                4.02%            4.56%
setup WNS SS / FF (ps)         -1.6 / +100.5    +5.6 / +102.7    +30.6 / +116.9
hold WNS SS / FF (ps)          n/a              +4.2 / +2.5      -3.5 / -7.4
register clock arrival SS      ideal            241 to 281       246 to 332
register clock arrival FF      ideal            124 to 143       122 to 178
=============================  ===============  ===============  ===============

Sign-off
--------

``signoff run signoff/tlr_slice.toml -j 4 --record --out build/signoff/tlr_slice`` on this database
took 32 minutes and ended ``SIGNOFF FAIL``: 22 checks passed, routing, ir and clocks failed only
because their pending rows no longer had anything to cover, and slack and electrical stayed
open. Its figures, which were recorded on the branch only:

.. code-block:: text

   routing     0 router violations (was 2); drc 0 judged markers on 36 of 117 windows
   ir          drop/VDD 0.44143 % (at most 0.5), 3.09 mV at clock_pad_171 (50.544, 22.41)
               drop/VSS 0.39529 % (at most 0.5), 2.77 mV at clock_pad_171 (50.544, 22.14)
   clocks      slew/func/TT 42.682 ps (at most 60), 0 of 7673 pins over
               port_skew/func/SS/clk 0.037633 ns (at most 0.0625), mean 0.2466
   slack       setup +19.3 ps SS, +75.8 ps TT, +109.7 ps FF
               hold/func/SS -0.015828 ns, scan_in[1] to u_output/g_meta[34].meta[15]$_DFF_P_/SI; 2 miss
               hold/func/TT -0.008373 ns, 6 miss
               hold/func/FF -0.00642 ns, u_output/g_meta[55].meta[15] to g_meta[96].meta[7] SI; 109 miss
   electrical  slew/func/SS 66 pins over; worst u_output/_10807_/A1 0.3546 ns (at most 0.32)
   figures     clock_latency_ns=0.2466 clock_skew_ns=0.0805 clock_slew_ps=42.7 ir_drop_pct=0.441
               placed_cells=29396 cell_area_um2=5019.2 utilisation_pct=68.31 power_mw=38.93

The reorder buffer now drops 1.55 mV and the banks 1.6 mV; the worst point is a clock pad
buffer in the first row segment east of the banks' halo, which the macro grid's straps do not
reach and the next core strap feeds from 4.4 um away. Gate-level simulation, equivalence and
the RTL match pass with the ICGx5 gates.

=========================  ==================  ==================
Figure                     slice-route         slice-fixes
=========================  ==================  ==================
setup WNS SS / TT / FF     +38.2 / +86.5 /     +19.3 / +75.8 /
(ps)                       +113.3              +109.7
hold WNS SS / TT / FF      +0.5 / -3.6 /       -15.8 / -8.4 /
(ps)                       -10.5 (197)         -6.4 (109)
register clock-pin slew    190.1 (753 over)    42.7 (none over)
TT (ps)
register arrival SS, flow  224.3 / 248.4 /     246.2 / 265.2 /
min / mean / max (ps)      309.7               332.0
port register mean SS      229.1               246.6
(sign-off, ps)
IR drop VDD / VSS          1.30% / 1.23%       0.44% / 0.40%
router markers             2                   0
electrical slew over 320   16 pins             66 pins
ps at SS
placed cells, cell area    29,348, 4,992.8     29,396, 5,019.2
utilization                68.04%              68.31%
=========================  ==================  ==================

What failed or went unchecked
-----------------------------

* Pin positions. The IO placer sets the pins within the regions of ``pins.tcl`` by the placement,
  and the new floorplan moved the placement: 588 of the 608 signal pins moved along their edges
  (median 2.3 um, at most 26.7 um, same edges and layers), against the abstract that the top is
  routed to. The supply pins, the outline and the port list are unchanged. The pins must be
  fixed to the committed abstract's positions (a pin list placed before global placement) and
  the slice run again from global placement; that run did not fit in this session, so neither
  this database nor its views (build/views) may replace the top's slice yet.
* Mean register arrival. 265.2 ps at SS in the flow's report and 246.6 ps at the port registers
  in sign-off, against the 248 ps that the top's trunk is balanced to; at the tree it was 257.1
  ps. The ICGx5 gates keep gated and free registers at equal depth, but the leaf stage under
  every gate costs about 8 ps more than the old single driver.
* Skew and hold. The gated registers behind the longest gate nets arrive up to 86 ps after the
  earliest register (246 to 332 ps at SS), as before, and all hold misses sit on them. The gate
  nets were routed on M2 and M3, 1.5 to 2 times slower than the M5 wires that the balancing
  step estimated. Clock nets must be held to M4 to M6 in global routing in a way that reaches
  these nets (the layer setting in a hook before global routing did not), or the balancing must
  use the routed delays; either needs another run from the clock tree.
* Electrical. One output-stage inverter with 110 loads (43 pins over), ``scan_en`` at 14 moved
  gates and 9 metadata data inputs exceed 320 ps once routed. The repair after the tree (20%
  margin) and the repair after global routing saw them under the limit.
* The IR margin is small (0.44% of 0.5%) at the row segments east of the vertex banks' halo.
* The flat timing and the clock report across both levels, the scan shift simulation and the
  routed picture were not run again on this database.

Second run: pins, clock routes and margins
------------------------------------------

The second run took the slice again from global placement, with the floorplan, RTL, outline and
ports unchanged, through
``make slice-gp slice-place slice-cts slice-route slice-final slice-views NUM_CORES=6``, and ended
with a whole sign-off run. It fixed the signal pins to the abstract that the top is built on and
changed the clock tree's root, the treatment of the clock nets at global routing and the margins
of the repair after global routing.

Pins
~~~~

``flow/tlr_slice/slice_pins.tcl`` is generated by ``pin_file.tcl`` (``make slice-pin-file
SLICE_PIN_SOURCE=...``) from the slice LEF of the top's build. It holds the outline (80.028 x
126.36 um) and one ``place_pin`` for each of the 608 signal pins. ``pins.tcl``, the hook before
pin placement, sources it, checks the die against the outline, fails on a port that the file
lacks and marks every pin FIRM, so the stock pin placer that follows finds nothing to place
("Number of I/O w/sink 0"). The pin regions are dropped. After each abstract is written,
``flow/check/slice_pins.tcl`` compares its pins (name, layer, rectangle) and outline with the
file and fails on any difference. On the views of the first run it reported 588 moved pins, and
on ``tests/cases/slice_pins/moved.lef`` (a wrong width, one moved pin, one pin on M3, one extra
pin and the rest missing) it failed with 610 differences.

Clock nets on M4 to M6
~~~~~~~~~~~~~~~~~~~~~~~

The block's clock layer range was set (M4 to M6, stored in the database), and a hook with
``set_routing_layers -clock`` changed nothing, because the global router already takes it for
most nets above the leaves. It still left runs on M2 and M3 on some of them: 77 nets and 699 um
on the first run's global route, 71 nets and 614 um on this one's, up to 38 um on one gate net
(``u_walker/g_slot[5].slot_clk`` ran 36 um on M3 on a fresh route as well). ``clock_layers.tcl``,
run after the global route and after every later change to it, moves each guide of those nets
that runs along M2 or M3 to M4 or M5 and adds a via stack wherever the moved guide meets another
guide of the net.

Balance on the global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the gate nets on M4 to M6 the gated registers were still late. On the global routes a gate
net (an ICGx5 onto four to eight leaf drivers over up to 80 um) is 20 to 40 ps slower than the
placement estimate that the tree was balanced on, and 16 of the 30 latest gates of the first
run's tree had been padded at the tree as early. ``grt_balance.tcl`` therefore balances the
branches again on global-route parasitics, to their median: a branch late by more than 12 ps
loses one of its pads or, in the first round only, has its input moved to the net above its
trunk or branch driver, and a branch early by more than 12 ps gets a pad. Moves in every round
loaded the nets above and took the latest register from 301 to 327 ps in three rounds on the
first run's database, so they are kept to the first. The repair after it moved leaf drivers by up
to 15 um, and ``grt_trim.tcl`` trims the branches once more without moves.

.. code-block:: text

   before balancing      registers at SS 216.1 / 258.5 / 314.1 ps (min / mean / max)
   round 1               29 pads removed, 20 branches moved up, 12 padded   217.8 / 259.1 / 294.1
   rounds 2 and 3        28 pads removed, 18 padded                         217.8 / 258.2 / 294.1
   after the repair                                                         215.4 / 258.6 / 302.8
   trim                  14 pads removed, 13 padded                         224.3 / 257.8 / 294.1

The root buffer is now BUFx24 in SLVT. On the first run's tree it moved every register about 10
ps earlier (mean 257.1 to 247.1 ps at SS on the placement estimate), and the new tree's report
reads 248.3 ps.

Repair after global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stock repair after global routing ran without margin. It is skipped now, and
``grt_repair.tcl`` repairs slew and capacitance with margins of 30% and 20% and setup and hold
with 8 ps of hold margin at both corners, in two rounds because legalizing the new buffers moves
their neighbours. ``grt_hold.tcl`` repairs hold again after the trim. The test controls are left
free, so every SI pin and the scan inputs are repaired with the rest.

.. code-block:: text

   before repair          setup -2.4 ps, hold -30.0 ps
   repair_design          19 slew violations at the margin, 27 buffers in 19 nets
   first round            1,620 hold endpoints, 1,953 hold buffers   setup +10.2, hold -36.9 after the reroute
   second round           211 endpoints, 247 buffers                 setup +10.2, hold +7.3
   after the trim         183 hold buffers                           setup +7.1, hold +6.1

The inverter with 110 loads (``u_output/_10388_``, INVx11 on ``u_output/_06859_``, driven by
``stage_rotation[0]``) was not held back by anything: it is not dont_touch, the net is not
constant and nothing limits fanout in Liberty or the SDC. Its slew on the estimates was simply
under 320 ps, so ``repair_design`` sized the driver and did not split the net. In this run the
same net (``u_output/net3491``, 114 loads behind a BUFx10 placement buffer) stayed under the 30%
margin as well and was not split either.

Each of these steps ran in a session of its own that loads the global routes from the database,
and each such session wrote every net's guides back on top of the old ones: after four sessions
89,833 of 445,654 guides were copies (some nets carried 16), and detailed routing stood at 24,730
markers after three passes, against 55 after five in the first run. It was stopped.
``grt_reroute.tcl`` now routes all nets once more with clean guides (1,766 copies in 376,880, as
the stock route has) and lifts the clock nets again (121 nets, 1,718 um); the detailed route
then started at 21,417 markers, against 17,422 in the first run.

Results
~~~~~~~

Detailed routing with the fresh guides took 96 minutes on six threads and 17 passes (21,417,
6,621, 5,526, 1,344 and 733 markers after the first five, none after the last). The flow's
report (late arrival at SS and early at FF, derates included) at each stage:

.. code-block:: text

   3_place  cells 24,665, 4,542.9 um2, 62.9%      slow: setup WNS -1.4 ps (ideal clocks)
   4_cts    all registers 7673   SS 230.2 248.3 270.6   FF 119.7 130.6 139.6   (placement estimate)
            slow: setup WNS 3.4 ps, hold WNS 6.2 ps; fast: hold WNS 1.7 ps; hold buffers 4.09%
   5_1_grt  all registers 7673   SS 224.4 257.9 294.1   FF 115.0 136.0 166.0   (global routes, before the fresh route)
            slow: setup WNS 7.1 ps, hold WNS 7.3 ps; fast: hold WNS 6.1 ps; hold buffers 7.30%
   6_final  free registers 1997  SS 226.7 247.6 271.5   FF 118.8 130.1 143.7
            gated registers 5676 SS 224.4 262.0 351.4   FF 111.7 132.6 196.8
            all registers 7673   SS 224.4 258.3 351.4   FF 111.7 131.9 196.8
            SRAM clock pins 6    SS 184.0 198.8 207.4   FF  99.0 105.2 110.9
            slow: setup WNS 28.5 ps, hold WNS -36.7 ps TNS -1073.7 ps
            fast: setup WNS 113.8 ps, hold WNS -53.1 ps TNS -6467.3 ps
            slew over 320 ps at SS on 114 pins, up to 604 ps (u_output/place3664/A)

The routed slice is worse than the global route that was repaired, because it is not that global
route. The fresh route in ``grt_reroute.tcl`` ran without the pin access step that precedes the
stock global route and with 2,382 more nets, and it came out 11.6% longer (362,070 um against
324,507 um at the stock route; M4 38.9%, M5 43.8% and M6 26.0% of their tracks, against 32.6%,
36.3% and 19.2%). It also left 121 clock nets with runs on M2 and M3 (1,718 um). Nothing was
repaired on it and it was not judged before detailed routing, so its longer data nets (the output
stage's clock gate enables and metadata nets, up to 604 ps of slew) and longer gate nets (gated
registers up to 351 ps at SS) went straight into the routed slice.

Sign-off
~~~~~~~~

``signoff run signoff/tlr_slice.toml -j 6 --record --out build/signoff/tlr_slice_run2`` took 33
minutes and ended ``SIGNOFF FAIL``: 23 checks passed, clocks and ir failed without pending rows,
and slack and electrical failed on theirs (the rows of the branch).

.. code-block:: text

   routing     0 router violations; drc 0 judged markers on 36 of 117 windows
   slack       setup +11.5 ps SS, +70.5 ps TT, +101.3 ps FF
               hold/func/SS -0.036743 ns, g_meta[144].meta[12] QN to g_meta[70].meta[8] SI; 105 miss
               hold/func/TT -0.048795 ns, 254 miss
               hold/func/FF -0.055569 ns, g_meta[148].meta[13] QN to g_meta[160].meta[10] SI; 461 miss
   electrical  slew/func/SS 114 pins over; worst u_output/place3664/A 0.6039 ns (at most 0.32)
   clocks      port_skew/func/SS/clk 0.065098 ns (at most 0.0625), g_meta[5].meta[15] at 0.3051, mean 0.24
               slew/func/TT 74.281 ps (at most 60) at g_meta[140].meta[6]/CLK, 1 of 7673 pins
   ir          drop/VDD 0.43543 %, drop/VSS 0.50586 % (at most 0.5), 3.54 mV at clock_pad_215
   figures     clock_latency_ns=0.2400 clock_skew_ns=0.1188 port_skew_ns=0.0651 clock_slew_ps=74.3
               placed_cells=31454 cell_area_um2=5176.1 utilisation_pct=69.89 power_mw=38.99

The slice's abstract has exactly the pins and outline of the one the top is built on: the views'
LEF passes ``slice_pins.tcl``, and its 610 PIN blocks, supplies included, are identical to those
of that abstract. Gate-level simulation, equivalence, LVS, DRC and the bench pass.

=========================  ==================  ==================
Figure                     slice-fixes         slice-fixes-2
=========================  ==================  ==================
signal pins as the top's   20 of 608           608 of 608
abstract
setup WNS SS / TT / FF     +19.3 / +75.8 /     +11.5 / +70.5 /
(ps)                       +109.7              +101.3
hold WNS SS / TT / FF      -15.8 / -8.4 /      -36.7 / -48.8 /
(ps)                       -6.4 (109)          -55.6 (461)
register arrival SS, flow  246.2 / 265.2 /     224.4 / 258.3 /
min / mean / max (ps)      332.0               351.4
register arrival FF, flow  122.3 / 132.5 /     111.7 / 131.9 /
min / mean / max (ps)      178.1               196.8
mean arrival at SS         246.6               240.0
(sign-off, ps)
register clock-pin slew    42.7 (none over)    74.3 (one over)
TT (ps)
electrical slew over 320   66 pins             114 pins
ps at SS
IR drop VDD / VSS          0.44% / 0.40%       0.44% / 0.51%
placed cells, cell area    29,396, 5,019.2     31,454, 5,176.1
utilization                68.31%              69.89%
=========================  ==================  ==================

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The routed slice is not the repaired global route. The next run must start again from the
  repaired global route (``5_1_grt_held.odb``, setup +7.1 ps, hold +6.1 ps, registers 224.4 to
  294.1 ps at SS) with its duplicate guides removed, or with the balance and the repairs run in
  the session of the global route, so that no guide is written twice; ``grt_reroute.tcl`` is then
  dropped. That run was not made: detailed routing takes about 70 to 100 minutes here.
* Every figure of the repaired global route rests on its estimates; none was confirmed on a
  routed database.
* Skew inside the slice stays over what the block-wide 100 ps allows once the top adds its own
  (127 ps inside the slice at SS on the flow's report). The balance at global route brought the
  latest register from 314 to 294 ps on the estimates; the branches it cannot trim are gates with
  no pad that were already moved once.
* The clock report across both levels, flat timing, the scan shift simulation and the routed
  picture were not run on this database, and the views are not for the top: their pins are right,
  but their timing carries the hold and skew above.
