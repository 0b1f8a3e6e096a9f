Top placement with the slice abstract
=====================================

The top was placed three times. The first run used a stand-in abstract of the planned
slice size (85 x 95 um) and only proved the scripts. The second (top-tall) used the
abstract of the 93.1 x 110.2 um slice and had two faults: the outline's clamp cut the
band to 16.74 um, because three slices of that width did not fit the 52% L (see
slice-aspect.rst), and detailed placement stopped on one flop left over the notch:

.. code-block:: text

   [INFO DPL-0035]  u_read_arbiter/fill_data\[142\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

The flop stood at (163.2, 201.0) um, 7 um into the notch beside the east cache data macro,
whose column fills the strip to the notch edge, so the nearest free site was beyond the
legalizer's default reach of 500 sites (27 um). The flow now lets legalization move a
cell up to 2,000 sites and 400 rows (DETAIL_PLACEMENT_ARGS), and the third run
(top-tall2) used the 80.6 x 125.3 um slice.

top-tall2, slice views written from the slice's placed database (slice-tall2), one
corner per session, at commit 579b3bc:

.. code-block:: text

   bounding box W x H (um)      274.212 x 291.060
   L utilization (%)            52.00
   band (um)                    19.17
   strip east of S0 (um)        50.46
   setup wns -3245.3 ps, tns -198442.0 ps
   failing endpoints 1507
   cells 19619 (scan flops 3428, SLVT 10.2%), cell area 2667.9 um2
    -3245.3  reg_rst_n -> reg_ack
    -3204.5  u_regs/reg_rdata[3]$_SDFFE_PN0P_/QN -> reg_rdata[3]
   worst paths inside the top
     246.8  u_regs/held_word[5]$_DFFE_PP_/QN -> u_regs/reg_rdata[0]$_SDFFE_PN0P_/D

The floorplan rules (flow/check/floorplan_top.tcl) all hold on this database:

.. code-block:: text

   ok   outline is the L                   core W 274.212 H 291.060 less the quarter from (137.646, 146.070), 59859.1 um2
   ok   L utilization                      52.00% of 59859.1 um2 (slice synthesis)
   ok   band width                         19.13 um over S2 and S3, 38.28 under S0
   ok   notch free of cells                0 cells
   ok   pin density                        worst 16.4% of tracks (M7 at 146.418), 0 pins on neighbouring tracks
   ok   band track use                     490 nets at x 148.1 on 771 tracks (M2 496, M4 398, M6 299), 63.6%

With PRIMS_PER_CYCLE at 8 (run top-place-8, commit e80b751, slice views from slice-place-8)
the L is 269.7 x 291.1 um less its quarter at 52.00%, the band 19.13 um and the netlist count
63.2% of the band's tracks; every floorplan rule holds. Setup: WNS -3,245.9 ps, TNS
-160,026 ps, 1,457 failing endpoints (reg_ack, reg_rdata and scan_en fan-out only); the worst
path inside the top has +230.8 ps. Its global route was not run.

Diagnosis of the setup misses
-----------------------------

Every failing endpoint is of one of three kinds, and none is a long path in the logic:

* ``reg_rdata`` is driven from core-domain registers that hold the read word, and the
  port is budgeted on ``reg_clk`` (4 ns of the 10 ns period). The crossing bound of
  1.25 ns from ``clk`` to ``reg_clk`` then includes the 4 ns output delay, so the check
  can never pass in this form. The word must be taken into a ``reg_clk`` register, which
  the synchronized done flag qualifies, before it reaches the port; the port path is then
  a plain ``reg_clk`` path and the crossing stays bounded at 1.25 ns. This is an RTL change
  in tlr_regs.
* ``reg_ack`` is gated asynchronously by ``reg_rst_n``, and the same bound applies to that
  gate with the port's 4 ns output delay. The gate needs a bound of its own that leaves
  out the synchronous output budget, written with its reason, or the gate moves behind a
  ``reg_clk`` register.
* ``scan_en`` reaches about 3,400 scan-enable pins through a thin buffer tree. The flow leaves it free
  (sign-off's func mode holds it at 0 and removes these paths); its misses are
  the fan-out that the repair after the clock tree buffers (worst -163.9 ps in this run).

The top's own register-to-register paths have at least 246.8 ps of slack at SS, so the
target of -62 ps is met inside the logic and missed only by the register-port outputs.
Global route of the same database (flow/tlr_top/band_route.tcl, M2 to M7 with the flow's
layer adjustments) gives the band's use where the wires to S3 and S2's east half cross it,
and the router's overflow:

.. code-block:: text

   band y 126.94 to 146.07 um, cuts from x 138.1 to 273.1
   x  148.1   535 wires on  771 tracks   69.4%  (M2 158/248, M4 233/298, M6 144/224)
   worst band track use 69.4%
   M2  ... 2 /  0 / 15
   M4  ... 2 /  0 / 7
   M6  ... 2 /  0 / 246
   Total   6 /  0 / 268

The band holds at 69.4% of its tracks at the worst cut, inside the 70% of the plan. The
268 overflowing edges are not in the band: the congestion report puts them at the south
edge under S1 (x 5 to 86 um, y 0.5 to 18 um), on the nets of the register and test pins
(reg_rdata, reg_wdata, reg_addr, scan_in, scan_out). Those pins stand on M7 under S1, and
the router still needs horizontal segments at each pin, where the slice leaves no
horizontal capacity. The pins must either line up on M7 with their wires' path to the
band, or move to the foot of the S1 to S2 channel; this is open.

Placed top after the register-port change
-----------------------------------------

With ``reg_rdata`` driven from a ``reg_clk`` register and ``reg_rst_n`` timed as a register-port
input (RTL commit 0f406d9), the top was placed again with the routed slice's views in
build/flow/tlr_top. Setup at SS in the func mode (scan_en and test_mode held at 0, placement
parasitics, ``SIGNOFF_MODE=func make top-report``):

.. code-block:: text

   design 3_place.odb at the slow corner, placement parasitics
   setup wns 170.0 ps, tns 0.0 ps
   failing endpoints 0
   cells 19613 (scan flops 3460, SLVT 10.2%), cell area 2684.1 um2

The worst paths are now the register file's counter loads from the held read word (+346 ps
and more). The register-port outputs, which missed by 3.2 ns before, no longer appear among
the worst paths. The global route of this placement no longer overflows under S1
(runs/top-route.rst).
