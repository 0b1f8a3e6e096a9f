Rebuild on a new machine, and the top's third build (top-build-3)
==================================================================

Both levels were built again from an empty build folder on a new machine of the same kind
(15 cores, 48 GB, Xeon at 2.0 GHz). It is slower than the machine of rebuild.rst: the slice's
detailed route took 42 minutes there against 16.

Slice (slice-rebuild-2, slice-signoff-3)
----------------------------------------

``make slice-views NUM_CORES=8`` (flow of commit e8aecbb, RTL 0f406d9) took the slice from
synthesis to its views in 85 minutes: 26 to global route, 42 of detailed route, the rest for
fill, GDS and the three Liberty views, each written in a session of its own with one corner
loaded. The final stage was started once with the flow of the commit before, stopped, and run
again; its inputs were the same. The slice repeats that of slice-route: detailed route to 2
markers, the same figures at sign-off.

``signoff run signoff/tlr_slice.toml -j 4 --record --out build/signoff/tlr_slice`` (run
slice-signoff-3) took 40 minutes and ended as slice-signoff-2:

.. code-block:: text

   SIGNOFF OPEN tlr_slice (not signed off): 22 passed; open: routing, ir, slack, clocks, electrical
   setup_slack_ns=0.038246 hold_slack_ns=-0.010488 cell_area_um2=4992.8 power_mw=38.882
   slack       hold -10.5 ps at FF on 197 of 15,960 endpoints, -3.6 ps at TT on 8
   electrical  scan_en 326.7 ps at 16 clock-gate enables (limit 320 ps)
   clocks      190.06 ps clock-pin slew at TT on 753 of 7,673 pins (limit 60 ps)
   routing     2 M4 spacing markers at the vertex banks (14.552, 22.200 and 47.968, 22.200 um)
   ir          1.3041% on VDD, 1.234% on VSS at the reorder-buffer macro

The repair of the routed slice tried next (slice-fix) is in slice-fix.rst.

Top floorplan
-------------

Two changes to the floorplan answer the two router markers of top-signoff-3:

* ``floorplan.tcl`` blocks, on each slice's layers M1 to M6, the strips between the abstract's
  obstruction (0 to 79.583 um by 0.103 to 126.36 um) and its outline: 0.445 um along the east
  edge and 0.103 um along the south edge, 12 obstructions a slice. No pin of the slice lies in
  them (its 608 signal pins are on the north edge, its supply pins on M6 inside the
  obstruction); a strip that held a pin would be left open and named in the log. The router
  had put an M6 wire of u_regs/_0711_ into that strip of S1.
* ``south_pins.tcl`` spreads the 125 register and test pins under S1 over the M7 columns that
  neither the slice's straps nor the band's straps that begin within 5 um of S1's north edge
  take. The marker of reg_rdata[10] stood where its column met such a band strap at S1's edge.
  With the clearance of 0.6 um used so far, every band strap closed a gap between two slice
  straps and the pins had 18.0 um of columns, 0.14 um apart; with 0.3 um (about five M7
  tracks, the wires now run straight) they have 35.4 um, 0.28 um apart, as before.

Repair at global route
----------------------

The first build with this floorplan (``make top-final NUM_CORES=12``) stalled in the hold repair
at global route. It found 1,750 endpoints within the 15 ps margin and brought their total from
-3,171 ps to about -449 ps in some 400 repairs; from then on it added a buffer a repair without
gain, on u_read_arbiter/fill_data[2]/SI (13 ps against the margin), past 1,900 repairs. A run
with ``-max_passes`` and a scratch run with ``-max_iterations 50`` went on the same way. The
path is a scan shift between neighbours:

.. code-block:: text

   u_read_arbiter/rsp_data[26]/QN -> u_read_arbiter/fill_data[2]/SI, fast corner
   clock 227.4 ps launch, 291.3 ps capture; arrival 262.8, required 296.1, slack -33.2 ps
   setup of the same path at SS: +1,102.8 ps

``grt_repair.tcl`` now stops the repair at 700 buffers (TOP_GRT_HOLD_BUFFERS), and
``hold_fix.tcl`` puts a BUFx2 in front of every endpoint still within the margin, in rounds,
leaving alone any endpoint with less than 40 ps of setup (none was). Its reader of
``report_checks`` stopped, as it should, on the first line it did not parse, the report's real
format, before the pattern was corrected. A setup repair in func mode comes first; it found no
violation. The route stage of the build:

.. code-block:: text

   before repair      382 slew violations at the margins; hold -33.2 ps (test controls free: setup -145.7 ps)
   slew repair        146 resized, 134 buffers on 243 nets
   setup repair       no violation, +41.9 ps in func mode
   hold repair        1,750 endpoints, 701 buffers, stopped at its cap, hold -20.6 ps
   hold fix           1,451, 107, 31 and 19 endpoints in four rounds, 1,608 buffers; hold +15.0 ps, setup +30.4 ps
   incremental route  0 overflow edges; 2 repeaters moved into the band
   report             band 68.9% of its tracks at the worst cut; setup +128.1 ps FF; hold +32.0 ps SS, +13.2 ps FF
                      cells 25,201, area 3,178.0 um2, SLVT 8.6%, hold buffers 3,968 (9.10% of cell area)

Detailed route
--------------

The detailed route (``DETAILED_ROUTE_END_ITERATION=7``, eight passes, 12 threads) took 22
minutes for its first pass and stood at 8,550 markers after it, then 1,511, 1,037, 134, 57, 53
and 53 after the seventh; the sixth and seventh passes took 32 and 31 minutes each, one tile
holding each for about 28, and changed nothing. The build of top-signoff-3 stood at 4 markers
after its passes. The router's report after the fifth pass (``5_route_drc.rpt-5.rpt``, 53
markers) places them:

.. code-block:: text

   47   S1's north-east corner, x 84.5 to 88 um, y 124 to 132 um, where the S1-S2 channel opens
        into the band: shorts, spacing and end-of-line markers among u_regs nets, one net
        (net8923) against the new strip obstructions at the corner
    5   S1's north edge at y 127 um: reg_rdata[4] (x 40 um, a short to VDD), scan_in[2] (62 um)
        and scan_out[0] (72 um) against the starts of the band's VDD straps
    1   scan_out[15] at 85, 121 um, beside S1's east strip

So the floorplan changes did not clear the markers. The register-port nets still meet the band's
straps where they leave M7 at S1's edge: keeping the pins out of the straps' columns is not
enough, and the band's M7 straps have to start some microns north of the slices (or the nets
leave M7 further north). The corner cluster is new: the channel mouth holds the register logic
and, in this build, hold buffers that the hold fix placed at their endpoints' pins; a
placement blockage or density limit at the channel mouths, and the hold fix placing its buffers
away from that corner, are the next changes. The run was stopped in its eighth pass, so the
build has no routed database, GDS or sign-off run, and the pending rows of the top stay those
of top-signoff-3.
