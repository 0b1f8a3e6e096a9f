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
legalizes the new and resized cells with every other cell locked, removes the wires of the
nets of every new, resized or moved cell, routes those nets globally (incremental route) and
then in detail with every other wire kept. The runs were made on a copy of the routed slice of
the rebuild (commit e8aecbb for the flow):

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

What is open
------------

* The repair itself holds on extracted wires (hold +8.0 ps with a margin of 8 ps, no slew
  miss), so the hold and slew items need only a route that the router accepts. The next attempt
  should route the repaired nets from guides written in the flow's own global route session
  (for instance, repairing on the extracted wires, then removing every signal wire but the
  clock's and routing again from the flow's global route), and is a full detailed route of the
  slice (42 minutes on this machine).
* The same incremental route is why the slew repair on the routed top (``TOP_FIX_SLEW=1``) is
  off in the main flow.
