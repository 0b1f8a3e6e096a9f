Slice repair on the routed wires (slice-fix)
============================================

Run slice-fix tried to close two of the slice's open sign-off items, hold at FF and TT on scan
inputs (tlr_slice:slack) and the scan_en slew at 16 clock-gate enables (tlr_slice:electrical),
by a repair on the routed slice instead of a new build. It gave no routed slice, so the main
flow keeps the slice without that repair (``SLICE_FIX ?= 0``) and the pending rows stand.

Set-up
------

``flow/tlr_slice/route_fix.tcl`` runs in the slice's final stage when ``SLICE_FIX=1``. It reads
the detailed route (``5_2_route_raw.odb``, the copy that the droute stage keeps), extracts the
wires with the flow's RC rules and reads the result at both corners, repairs slew and
capacitance (10% margin) with the test controls free, repairs hold (SLICE_FIX_HOLD_MARGIN),
legalizes the new and resized cells with every other cell locked, and routes again. In the
first two runs (the script of commit e8aecbb) it removed the wires of the nets of every new,
resized or moved cell, routed those nets globally (incremental route) and then in detail with
every other wire kept; in the third (commit e5e6e56) it removes every signal wire but the
clock nets' and routes from a full global route. The runs were made on a copy of the routed
slice of the rebuild:

.. code-block:: text

   make slice-views SLICE_FIX=1 SLICE_WORK=/var/cache/slice_fix/flow/tlr_slice \
     SLICE_VIEWS=/var/cache/slice_fix/views NUM_CORES=6        (first run, hold margin 8 ps)
   make slice-views SLICE_FIX=1 SLICE_FIX_HOLD_MARGIN=4 ... NUM_CORES=3   (second run)

Results
-------

The extracted wires read the figures of the sign-off run exactly, and the repair met them on
those parasitics:

.. code-block:: text

   routed wires      setup +36.4 ps, hold -10.5 ps, 16 slew violations
   slew repair       2 buffers on 2 nets, no slew or capacitance violation
   hold, margin 8    1,572 endpoints, 1,724 hold buffers, hold +8.0 ps; 1,726 cells new or moved,
                     3,432 nets to route again
   hold, margin 4    629 hold buffers, hold +4.0 ps; 631 cells, 1,261 nets

Both runs failed in routing. The incremental global route, in a new session on the routed
slice, ended "with congestion" (GRT-0115), where the flow's own global route of the same slice
had none. The detailed route then reported pins outside their nets' guides on 5,597 and 5,790
nets (the first with the layer settings given again in the script, the second with those that
the floorplan stored), broke connectivity on seven nets, the clock among them, and crashed with
a segmentation fault in its first pass. No database was written.

A third run (flow of commit e5e6e56, hold margin 8 ps, ``NUM_CORES=3``) removed every signal
wire but the 882 clock nets' after the repair and routed the other 29,133 nets again from a full
global route in the same session. The global route had no overflow (37.98% of the resources),
but the detailed route's first pass ended with 215,133 markers, against 15,469 in the flow's own
first pass on this slice, and with pins outside their guides on clock-gate driver nets (for
instance clock_gate_driver_45_clk4251, 19 pins), whose kept wires the new guides no longer
covered. The run was stopped there, 39 minutes in, to free the cores for the top.

What is open
------------

* The repair itself holds on extracted wires (hold +8.0 ps with a margin of 8 ps, no slew
  miss), so the hold and slew items need only a route that the router accepts. Kept wires,
  whether of the repaired nets' neighbours or of the clock nets, did not survive new guides.
  The next attempt should either remove every wire, the clock's too, and check hold again on
  the new route, or carry the extracted margin back into the repair at global route before the
  flow's only detailed route; either is a full detailed route of the slice (42 minutes on this
  machine at 8 threads).
* The same incremental route is why the slew repair on the routed top (``TOP_FIX_SLEW=1``) is
  off in the main flow.
