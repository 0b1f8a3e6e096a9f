Top clock tree and routing
==========================

The top was taken through its clock tree, global route and detailed route three times. The
first runs used the placed slice's views (build/flow/tlr_slice_p8f), whose clock pin still
carries the unbuffered slice clock net (1,594 fF) and whose arcs assume an ideal clock inside
the slice. For those runs a run-time copy of the views was used with the clock pin at 4 fF and
200 ps (SS) and 120 ps (FF) of slice insertion folded into the clock-to-output, setup and hold
arcs, standing in for the routed slice. The last run used the routed slice's views.

Register and test pins under S1
-------------------------------

The 125 register-port and test pins stand on the south edge under S1 on M7 and reach the band
over the slice, where M7 is the only free layer. Global route of the placed top left 273
overflowing edges, all on these nets, and the guides showed the cause: the nets did not climb
M7 over the slice but jogged along its bottom rows on M6, where the slice leaves no track, to
climb the west margin or the S1-S2 channel instead:

.. code-block:: text

   reg_addr[10]
   15390 0 15960 570 M7
   14820 16530 15390 17100 M6
   1710 16530 15390 17100 M6
   1710 16530 2280 129390 M5

Four global routes of the same placed database separated the causes:

.. list-table::
   :header-rows: 1

   * - Global route of the placed top
     - Overflow edges
   * - as placed (M7 adjustment 0.25)
     - 273
   * - only the nets of the pins under S1
     - 0
   * - only the nets with a pin in the band over S1, and all port nets
     - 0
   * - each pin moved onto its port buffer's column
     - 215
   * - M8 and M9 supply straps and their vias removed
     - 273
   * - M7 adjustment 0
     - 0

The router's M7 capacity over a slice comes out at about half the tracks that the layer has
there, and with the stock reduction of a quarter the few columns left were not enough once the
rest of the design loaded the router. M7 carries under 5% of the top's wiring, so its
adjustment is now 0 (TOP_LAYER_ADJUSTMENT). The pins also keep off the columns of the M7
supply straps: after the grid is drawn, south_pins.tcl spreads them again over the stretches
the straps leave free, with one routing cell of clearance (125 pins over 51.9 um, 0.41 um
apart). Every floorplan rule still holds on the placed top.

Two later faults came from cells that the repairs placed far from their pins. The top's own
scan ports (scan_in and scan_out of chains 16 to 20) are connected only when the chains are
stitched, after port buffering, so they had no port buffer, and the hold repair put a buffer
in the S1-S2 channel halfway down the long wire. The incremental route after the repair then
stopped the flow:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   violation type: Horizontal congestion
           srcs: net:scan_in[16]
           bbox = (84.3600, 5.1300) - (84.9300, 5.7000) on Layer -

global_place.tcl now gives those ports their buffers, which then move to the band above the
pin with the others, and pre_global_route.tcl lets the incremental passes finish with any
overflow, which route_report.tcl counts from the last congestion report.

Clock tree
----------

The tree builder puts the slices' and the cache macros' clock pins on a macro tree of its own.
pre_cts.tcl takes the seven pins off the clock, so the tree below contains only the top's
3,382 registers and 22 clock gates, and post_cts.tcl then builds the plan's trunk by hand:

* a BUFx16f root at the clock pin on the notch's south edge;
* a register tap (BUFx12f) ahead of the tree just built;
* three slice taps (BUFx12f): west between the clock pins of S0 and S1, centre at S2, east at S3;
* a cache tap in the strip for the three cache macro clock pins.

Each branch is padded beside its tap with BUFx4 buffers until it meets its target, and every
new buffer is legalized before the arrivals are read, because legalizing moved the first trial's
slice pins by up to 22 ps. The slice pins are brought to the registers' mean less the slice
insertion, the register tree is delayed only if the slices are still later, and the cache pins
follow 40 ps ahead of the registers.

The first tree was balanced before legalization, and its two passes overshot: the register
tree's spread came out at 129 ps (320.7 to 449.6 ps at SS), because the few core registers
that the placer had put at the foot of the S1-S2 channel and in the west margin (the
register-port read word and its synchronizers, before the register-port change) hung on leaf
wires of over 100 um. post_cts.tcl now takes any leaf buffer whose registers are more than
40 ps behind the mean (TOP_LATE_REGISTER), feeds it from the register tap and pads it back to
the mean. On the current RTL no leaf needed it, and the spread is 41 to 54 ps.

The placed slice views carry no insertion, so the interim runs stood in 200 ps at SS and
120 ps at FF (the top's own tree runs at 0.62 of its SS delay at FF). With 200 ps at both
corners the FF hold repair had inserted 4,110 buffers, nearly all at slice inputs. The routed
slice's own clock report gives its registers a mean of 248 ps at SS and 124 ps at FF, and the
final tree was balanced to 248 ps (TOP_SLICE_INSERTION). Because the slice's tree scales to
0.50 at FF and the top's to 0.62, the top's registers arrive about 30 ps after the slices' at
FF when the two are level at SS.

Most hold endpoints are scan shifts between neighbouring registers (clock-to-QN straight into
SI). With a hold margin of 15 ps the repair after the tree inserted 4,110 buffers (8.2% of the
top's cell area), with 6 ps (the slice's margin too) 2,340.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless stated)
     - interim views, global route
     - routed slice views, global route
   * - slice clock pins (ps)
     - 144 to 153 (FF 85 to 101)
     - 126 to 136 (FF 81 to 88)
   * - top registers, mean and range (ps)
     - 355, 339 to 380 (FF 221, 207 to 240)
     - 385, 361 to 412 (FF 238, 219 to 258)
   * - cache macro clock pins (ps)
     - 299 to 324 (FF 196 to 219)
     - 321 to 346 (FF 209 to 232)
   * - slice registers (pin plus insertion, ps)
     - 344 to 353 (FF 205 to 221)
     - 374 to 384 (FF 205 to 212)
   * - pads at the taps (west, centre, east, cache)
     - 2, 2, 1, 5
     - 1, 1, 0, 4
   * - hold buffers, share of the top's cell area
     - 2,006, 4.86%
     - 1,795, 4.37%
   * - cells, SLVT share
     - 22,945, 9.4%
     - 22,797, 9.5%
   * - global route overflow, band track use
     - 0, 69.9%
     - 0, 72.6%
   * - setup at global route (SS)
     - -2.5 ps, all from scan_en into SE
     - -178.9 ps from scan_en; +66.3 ps without it (mask queue into the data SRAM address)
   * - hold at global route (FF)
     - +6.0 ps
     - -13.0 ps, 27 endpoints, all scan inputs (SS +1.4 ps)

Final run
---------

The final top was built in build/flow/tlr_top from the routed slice's views
(``make top-route top-final NUM_CORES=8 TOP_SLICE_INSERTION=248``), on the RTL with the
register port's reg_clk output register. Its first global route stopped at 30 overflowing
edges over S1 again, this time on nets of the register file:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.
   u_regs/net5628: u_regs/place5340/A 88.02,24.57 u_regs/wire5629/Y 2.916,24.57

The placer had spread 762 cells of u_regs and 81 of u_dispatch into the rows of the west margin
and the channel feet, and the repairs joined the two with repeaters that had to cross S1 below
the band, where no layer runs east to west. pre_global_route.tcl now finds every net that joins
two of those columns below the band and moves its cells up into the band before routing (47
cells, one net left at the band's edge); the global route then finished with no overflow.

A second global route was stopped during the repair that follows it, which had spent 20 minutes
on the 438 endpoints behind scan_en. scan_en is held at 0 in the func mode and has 10 ns in the
shift mode, so those paths are the flow's alone. The third run skipped that repair
(``SKIP_INCREMENTAL_REPAIR=1``, now set on the route stage in top.mk, with the slice insertion of
248 ps as top.mk's default), so the figures above are before any repair at global route, and the
27 hold misses at FF (-13.0 ps, response pipeline into the mask cache's miss entries) are left to
the repair on the routed database.

What failed or went unchecked
-----------------------------

* Band track use (R9) at global route is 72.6% at the cut 10 um east of the inner corner in the
  final run (67.0% and 67.4% at the cuts either side), against 70%; the interim run had 69.9%
  at the same cut. The band was not widened.
* report_clock_skew shows 347 ps for clk because it takes the slice clock pin (117.6 ps) as a
  register and knows nothing of the 248 ps inside the slice; counted to the slice's registers
  the worst pair is 430 against 366 ps, 64 ps. The flat clock report of the two levels was not
  run here.
* The slice pins arrive at 126 to 136 ps at SS, inside the 150 ps of the specification's
  insertion budget, but the top's registers at a mean of 385 ps, above the 350 ps the budget
  expects, because the slice's own tree is 248 ps rather than 200 ps.
* The tree was balanced at SS only. At FF the top's registers come about 30 ps after the
  slices' (the slice's tree scales to 0.50 and the top's to 0.62), which costs hold margin on
  paths from the slices into the top. The 27 FF hold misses at global route are not of that
  kind: they lie inside the top (scan inputs of the mask cache's miss entries behind the response
  register) and are left because the repair at global route was skipped.
* Detailed routing of the final top on 8 threads reached 6,758 router markers after the first
  pass and 3,581 at 70% of the second, and was then stopped. It was started again from the same
  global route on 14 threads (see Detailed route below).
* The routed-database ECO (eco.tcl, stage top-eco) is written but has not run.

Detailed route and GDS
----------------------

``make top-final NUM_CORES=14`` routed the final top from its global route in 1 h 13 min (18 GB
peak). The router's markers fell in each pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6758.
   [INFO DRT-0199]   Number of violations = 968.
   [INFO DRT-0199]   Number of violations = 769.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

Two faults of the final stage were mended, and the stage was then completed with the mended
scripts (do-finish, do-gds) and its stamp renewed, because neither touches the routed
database. The stock final report deletes every routing obstruction before it writes the DEF,
and stopped on one that the tool reserves for itself:

.. code-block:: text

   [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

final_report.tcl now keeps such obstructions. The GDS merge then stopped because the slice's
GDS holds the reorder-buffer macro (fakeregfile_64x64), which the kit ships without a layout,
while the top allowed only fakeram cells to stay empty; top.mk now allows ``fake.*``, as the
slice does.

The shares script on the final databases of both levels (``make shares``):

.. code-block:: text

   level         cells    cell um2    hold   hold um2  hold %     slvt  slvt %
   tlr_slice     29348      4992.8    3944      287.5    5.76     3313   11.29
   tlr_top       22797      2992.5    1795      130.9    4.37     2158    9.47
   block        140189     22963.8   17571     1280.9    5.58    15410   10.99
   L utilization: top 2992.5 + cache macros 3160.1 + 4 x slice content 6671.5 over the L core of 58892.5 um2 = 55.76%


Sign-off layout and timing checks
---------------------------------

``signoff run signoff/tlr_top.toml --only placement,macros,grid,routing,antenna,power,ir,corners,
parasitics,slack,clocks,electrical,structure,crossings,sdc,constrained,exceptions -j 12`` on the
routed top took under 5 minutes. Placement, macros, grid, routing (no violation, no net above M7),
corners, parasitics, clocks (port skew 33 ps at SS, clock slew at most 49 ps), sdc, constrained
and exceptions pass. Structure and crossings then passed once the constant and unread ports and
the five crossings were listed in signoff/tlr_top.toml. The misses:

.. code-block:: text

   hold/func/FF  -0.00949 ns, u_read_arbiter/fill_data[66] to u_read_arbiter/rsp_data[66]; 96 of 8630 endpoints miss
   setup/shift/SS  -3.262 ns, scan_in[20] to u_regs/held_wdata[17]/SI
   output_setup/shift/SS  -3.172 ns, u_reset/regs_port_rst_n to scan_out[20]
   slew/func/SS  790 pins over; worst u_regs/_2783_/A1 0.6248 ns (at most 0.32)
   drop/VDD  2.5096 % (at most 2), 17.6 mV at u_mask_cache/u_data_low/u_ram
   drop/VSS  2.0523 % (at most 2), 14.4 mV at u_slice2

Setup in func passes with +71.3 ps at SS. The hold and slew misses are those that the skipped
repair after global route would have mended, and go to the repair on the routed database
(top-eco), which has not run. The shift misses come from the constraints: scan_in[20] and
scan_out[20] belong to the reg_clk chain but are timed against clk, so the crossing bound
applies to them. The drop is over the top's 2.0% share at the cache data macros on VDD and at
S2 on VSS, and the M8 and M9 straps there need widening. Gate-level simulation, equivalence,
DRC and LVS of the routed top were not run.
