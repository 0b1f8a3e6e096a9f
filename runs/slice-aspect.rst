Slice aspect against the L
==========================

The first slice floorplans were sized for the slice alone: 60% utilization on a 94.5 um
tall core, which gave a core of 112.1 x 94.5 um. The top's outline script then sizes the
L from the total content at 52% and needs three slices, two 12 um channels, the 5 um west
margin and a band whose width is set by its crossing wires (540 nets at 70% of the M2, M4
and M6 tracks after the router's adjustments, 19.1 um). With a 113 um wide slice the L
came out too narrow for three slices, and the script's clamp shrank the band.

.. code-block:: text

   slice abstract (um)          94.176 x 111.240      (second run, 62%)
   bounding box W x H (um)      311.580 x 255.960
   L utilization (%)            52.04
   band from tracks (um)        19.14
   band (um)                    16.74

Solving the L's area for the slice height shows that no height fits at 62%: with the die
margins, the west margin and a 19.1 um band the width condition misses by about 3 um at
every height. At 63% it holds from about 120 um upwards. The slice was therefore set to
63% and 125.5 um (core 80.6 x 125.3 um), which keeps the band at its track-derived width.

=========================  =============  =============  =============
Run                        slice-place    slice-tall     slice-tall2
=========================  =============  =============  =============
core (um)                  112.1 x 94.5   93.1 x 110.2   80.6 x 125.3
utilization at floorplan   60.0%          61.9%          62.9%
placed cells               25,554         25,501         25,519
WNS / TNS at SS (ps)       -4.3 / -4.3    -6.6 / -9.7    +8.3 / 0.0
band at the top (um)       not fitted     16.74          19.17
=========================  =============  =============  =============

All three are from the RTL of commit 6154298 onwards (the slice RTL has not changed since),
at PRIMS_PER_CYCLE = 16, with scan flops, clock gates, 5% OCV (10% on the macros) and
40 ps of setup uncertainty, clocks ideal. The violations of the first two runs are output
ports whose register stands far from its north-edge pin (done_group, done): clock-to-QN,
the inverter that the QN-only scan flop needs, a buffer and the port buffer take about
215 ps of the 210 ps that the 1.0 ns output budget leaves. No path inside the slice is
short of time; the worst register-to-register path (tag decode in tlr_read_port into the
reorder-buffer fill data) has about 300 ps of slack.

With PRIMS_PER_CYCLE set to 8 (commit f2f30d0) the same settings give a core of 78.95 x 125.28 um at
62.9%, 24,687 placed cells and a WNS of +43.9 ps at SS (run slice-place-8).

Not checked by these runs: clock tree, hold, routing. A trial clock tree on the first
floorplan gave 320 to 370 ps of insertion inside the slice, against its 200 ps budget,
and 6,186 hold endpoints (mostly scan inputs in the output stage's gated registers); the
slice's tree needs its own design before routing.
