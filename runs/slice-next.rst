Slice sign-off items, next build
================================

The flow changes of this run are kept on branch slice-next (commits 156871f to 38f8f0c) and are
not part of the main flow: the run reached global routing, where hold missed by 130.9 ps at FF,
so it gave no routed slice, no views and no sign-off run. The main flow, its routed slice and the
figures of the README remain those of slice-route.

Run slice-next took the slice again from synthesis (RTL unchanged, PRIMS_PER_CYCLE 8) with
``make slice-views NUM_CORES=6`` to close the five open sign-off items of slice-route. It
reached global routing. Detailed routing was started on a global route that missed hold and was
stopped, so no routed slice, no views and no sign-off run came out of it.

Cause and fix
-------------

The signal pins are placed from ``slice_pins.tcl``, which ``pin_file.tcl`` generates from the
abstract that the top is built on, and fixed before the stock pin placer runs ("slice pins: 608
signal pins placed", "Number of I/O w/sink 0"). ``flow/check/slice_pins.tcl`` compares the views'
LEF with the file. It reports 0 differences on that abstract and 609 on
``tests/cases/slice_pins/moved.lef`` (``make slice-pins-test``). The die came out at 80.028 x
126.36 um, as before.

The upper vertex banks stand 2.16 um above the lower ones, to clear the two M4 spacing markers.
A macro grid puts M5 straps of 0.216 um every 1.62 um over every macro. ``ir_estimate.tcl``
(macro powers only, fed over the M6 pins) reads 2.73 mV on VDD and 1.62 mV on VSS at the
reorder buffer on the placed slice, against 13.9 and 13.2 mV for the core straps alone on the
floorplan of slice-fixes. The clock tree sizes every gate to ICGx5 with BUFx6f leaf drivers
under it and a BUFx24 root, and ``repair_design`` follows the tree.

``global_route.tcl`` routes, repairs and writes the guides in one session. The guide file holds
32,817 nets, none twice, and 0.13% repeated guides.

.. code-block:: text

   3_place   slow: setup WNS 5.2 ps (ideal clocks); 64% utilization
   4_cts     all registers 7673   SS 242.7 260.0 292.1   FF 124.8 135.2 151.1
             hold buffers 2886, 4.21% of cell area
             slow: setup WNS 3.2 ps, hold WNS 5.4 ps; fast: hold WNS 1.2 ps
   5_1_grt   == global route: worst slack max 9.6, min -56.3; slew violations 87
             round 1: 1655 hold endpoints, 142 buffers, "Unable to repair all hold checks within margin"
             after the incremental route: min -50.2
             round 2: 944 hold buffers, then a full route: 379,887 um against 326,176 um
             gated registers SS 246.0 282.4 446.6; hold WNS -130.9 ps at FF; 252 slew violations

What failed or went unchecked
-----------------------------

* Hold at global route. The tree that met hold at CTS on placement estimates missed it by 56.3
  ps at FF on the first global route, so the gate nets are slower on their routes than
  estimated, as in slice-fixes. The hold repair stopped at -12.9 ps in its first round.
* In the first version of ``global_route.tcl`` the second round's 944 hold buffers were routed
  incrementally. That route detoured clock and data nets (a 13 um gate net at 42 fF, gated
  registers up to 830 ps at SS, hold -486.4 ps). A full route in the same session was 16.5%
  longer than the first route and left hold at -130.9 ps. Neither database may go to detailed
  routing. The balance of the tree on global-route parasitics and the clock layers (M4 to M6)
  of the gate nets are still needed.
* No routed slice, views or sign-off run exist from this build, so none of the five pending
  rows is changed. The bank gap, the macro grid and the clock slew are untested on a routed
  database.
