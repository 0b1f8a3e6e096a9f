Top grid and band for the next build
====================================

The routed top of top-route missed two floorplan figures: the static drop at sign-off (2.51% on
VDD, 2.05% on VSS, against the top's 2.0%) and the band's track use at global route (72.6% at the
worst cut, against 70%). Both were mended in the floorplan and judged on the placed top and at
global route (run top-next, flow commits on top of 9afd16a, RTL 0f406d9), without a detailed route.
The slice content of the outline is that of the slice synthesis of the main build, and the slice
views are those of the routed slice.

Drop estimate before routing
----------------------------

flow/tlr_top/ir_estimate.tcl (``make top-ir``) runs the drop analysis on a placed database. It
feeds each rail at the points that bumps.tcl places on its M9 straps, takes the kit's resistances
(M8 and M9 at 0.01 kohm/um, as sign-off), and sets every power by hand: each slice at its own
sign-off figure (38.88 mW), each cache macro at the specification's power plus its Liberty power at
the workload (11.29 and 7.28 mW), and every top cell at the top's mean density in sign-off's power
check (8.71 mW over 2,992.5 um2). The total is sign-off's 194.09 mW.

On the routed top that sign-off judged, with sign-off's own source points, the estimate reads low
by 6% on VDD and 3% on VSS, and the same places lead:

.. list-table:: Drop on the routed top of top-route (mV)
   :header-rows: 1

   * - Rail
     - Sign-off ir
     - Estimate
     - Cache data (low, high), tag
     - Slices 0 to 3
   * - VDD
     - 17.57 (2.51%)
     - 16.52 (2.36%)
     - 16.5, 10.3, 14.7 (sign-off 17.6, 11.2, 15.8)
     - 13.1, 14.2, 5.6, 14.2 (sign-off 13.7, 14.6, 6.0, 14.7)
   * - VSS
     - 14.37 (2.05%)
     - 13.94 (1.99%)
     - 10.0, 10.7, 11.8 (sign-off 10.8, 11.5, 12.2)
     - 6.5, 6.3, 13.9, 6.3 (sign-off 7.1, 6.9, 14.4, 6.9)

Estimates below are therefore scaled by 1.065 (VDD) and 1.034 (VSS) where they are compared with
the 2.0% share. The placed database of top-route gives 16.38 and 13.93 mV, so the placed top can
stand in for the routed one.

Cause of the drop
-----------------

The voltage files of sign-off list a slice or a macro as one point, and that point is over the
share at the slices too (S1 and S3 14.6 and 14.7 mV on VDD, S2 14.4 mV on VSS), not only in the
strip. The analysis takes a block's current at the centre of each of its supply pin shapes: a
slice's 55 mA enter the top's grid along the slice's centre line, and a cache macro's along its own.
Halving one layer's resistance at a time on the placed top showed where the drop lies:

.. list-table:: Drop with one layer's resistance halved (placed top of top-route, mV)
   :header-rows: 1

   * - Layers halved
     - Cache data low, VDD
     - Tag, VDD
     - S1, VDD
     - S2, VSS
   * - none
     - 16.4
     - 14.6
     - 14.2
     - 13.9
   * - M8, M9, V8
     - 12.5
     - 12.7
     - 12.0
     - 11.9
   * - M7, V7
     - 15.6
     - 14.1
     - 13.6
     - 13.5
   * - M6
     - 14.6
     - 12.6
     - 9.3
     - 9.1
   * - M5, V5
     - 15.0
     - 12.7
     - 14.2
     - 13.9
   * - M4, V4
     - 15.2
     - 13.3
     - 14.2
     - 13.9

M6 at the slices is the slices' own pin shapes, which carry the current from the centre to the
nearest M7 strap; V6 and the layers below M4 changed less than 0.2 mV.

Grid changes
------------

Trial grids were drawn on the placed top of top-route (its grid ripped up and pdn.tcl run again)
and estimated the same way:

.. list-table:: Trial grids on the placed top of top-route (estimate, mV)
   :header-rows: 1

   * - Grid
     - VDD worst
     - VSS worst
   * - as built
     - 16.38 (cache data)
     - 13.93 (S2)
   * - M8 and M9 2.0 um at 6.4 um
     - 12.34 (S1)
     - 11.84 (S2)
   * - and M7 0.544 um at 5.4 um over the slices
     - 11.79 (tag)
     - 10.66 (tag)
   * - and a cache macro grid with M5, M6 and M7 at twice the top's density
     - 7.80 (S1)
     - 7.13 (S2)
   * - the same without the M8 and M9 change
     - 11.69 (cache data)
     - 9.66 (S2)
   * - M8 and M9 1.6 um at 5.6 um instead
     - 8.25 (S1)
     - 7.87 (S2)
   * - and M7 over the slices at 0.288 um (chosen)
     - 8.99 (S1)
     - 8.88 (S2)

pdn.tcl now has:

* M8 and M9 straps of 1.6 um at 5.6 um per rail (29% of each layer per rail, was 20% at 8.0 um),
  1.2 um apart, which straps wider than 1 um need;
* a grid over each slice with M7 straps of 0.288 um every 5.4 um per rail, in place of the top's
  0.544 um every 10.8 um, so the same share of M7 with twice the landings on the slice pins;
* a grid over the cache macros and their 2 um halos with M5 (0.12 um every 2.7 um), M6 (0.288 um
  every 5.4 um) and M7 (0.544 um every 5.4 um), each twice the top's density, joined from M4 to M8.

Nothing changes in the band, where M6 keeps the top's half density. M6-M7 vias keep the cut pitch
of 0.078 um. The grid over the slices stands in other M7 columns than the band's, so south_pins.tcl
now counts only the straps over S1 when it spreads the register and test pins: they stand over
35.1 um of free columns, 0.28 um apart (51.9 um and 0.41 um before). The router's checker
(``drt::check_drc``) finds no marker on the grid and cells of the globally routed top.

The points of the bumps follow the new M9 straps (288 for VDD, 277 for VSS, from 198 each), and
signoff/tlr_top.toml now holds those that bumps.tcl writes from the placed top; the grid and the
macros are fixed at the floorplan, so the final database gives the same.

Band width
----------

outline.tcl set the band from TOP_BAND_NETS (540) at 70% of the adjusted tracks, 19.14 um, and then
took the width of the L from its area. At 52% that width was within 0.7 um of the south row (the
west margin, three slices and two 12 um channels), so no wider band fitted, and the global route
carried 560 wires across the cut 10 um east of the inner corner. The band is now set from 575 wires
(560 and a margin), and where the L is then narrower than the south row, outline.tcl narrows both
channels, never below TOP_CHANNEL_MIN (10 um), and hands the width on to floorplan.tcl:

.. code-block:: text

   bounding box W x H (um)      267.300 x 293.760
   L utilization (%)            52.00
   nets passing the corner      493 from the netlist, 575 used
   band from tracks (um)        20.38
   band (um)                    20.52
   channels (um)                11.070
   strip east of S0 (um)        48.62

Every rule of the floorplan check holds (channels measured 11.03 um, band 20.48 um over S2 and S3
and 40.97 um under S0, pins on their sides, 494 nets by their pins on 825 tracks at the worst cut,
59.9%). The strip is 1.2 um narrower, which leaves 13.1 um between the data macros' pin edges.

Results
-------

.. list-table:: top-route (before) and top-next
   :header-rows: 1

   * - Figure
     - top-route
     - top-next
   * - drop estimate on the placed top, VDD (scaled to sign-off)
     - 16.38 mV, 2.34% (17.4 mV, 2.49%)
     - 8.65 mV, 1.24% (9.2 mV, 1.32%)
   * - drop estimate on the placed top, VSS (scaled to sign-off)
     - 13.93 mV, 1.99% (14.4 mV, 2.06%)
     - 8.63 mV, 1.23% (8.9 mV, 1.27%)
   * - band track use at global route, worst cut
     - 72.6% (560 wires on 771 tracks)
     - 67.7% (559 wires on 826 tracks, x 144.7)
   * - global route overflow
     - 0
     - 0
   * - placed setup WNS at SS, func mode
     - +170.0 ps
     - +146.4 ps (reset gate of tri0_valid)
   * - setup at global route, flow constraints (scan_en free)
     - -178.9 ps, 631 endpoints
     - -139.5 ps, 165 endpoints
   * - hold at global route, FF
     - -13.0 ps, 27 endpoints
     - -15.4 ps, 77 endpoints
   * - L utilization at synthesis content
     - 52.00% of 58,892.5 um2
     - 52.00% of 58,891.5 um2
   * - cells at global route, hold buffers
     - 22,797, 4.37%
     - 22,939, 5.65%

The router's resources fall by 5% on M7 (876,640 to 832,792), 1.3% on M5 and 1.2% on M6, and
its demand stays under 28% on every layer:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M5              436877        109722           25.12%             0 /  0 /  0
   M6              330304         69180           20.94%             0 /  0 /  0
   M7              832792         50429            6.06%             0 /  0 /  0
   Total          2860597        552101           19.30%             0 /  0 /  0

The placed WNS is now the asynchronous reset gate of tri0_valid on the west edge, at +146.4 ps
(+174.7 ps on the placement of top-route); the worst path between the top's own registers has
+435.8 ps (+346.4 ps before).
The new hold misses at FF include AXI inputs into the read arbiter (m_axi_rid[7] into error_rid,
-15.4 ps); the repair after global route is skipped as before, and they go to the repair on the
routed database. The hold buffers that the repair after the tree inserted rose from 1,795 to 2,330,
still under 6% of the top's cell area.

The run was made with these commands, the slice's synthesized database copied into
build/flow/tlr_slice first:

.. code-block:: text

   make top-place NUM_CORES=6
   make top-check NUM_CORES=6
   SIGNOFF_MODE=func make top-report NUM_CORES=6
   make top-ir NUM_CORES=6
   make top-route NUM_CORES=6

What is open
------------

* No detailed route, so sign-off's ir check has not run on this grid; the figures above are
  estimates at placement, calibrated on one routed top.
* The sign-off deck (drc) has not seen the new grid; only the router's checker has.
* The band figure is that of one global route; the wire count at the worst cut changes with
  placement, and 575 leaves 2.3 points of margin at this one.
