Repair on the routed top
========================

``make top-eco`` runs flow/tlr_top/eco.tcl on the routed top (5_route.odb of top-route) and
writes 6_1_fill.odb, from which the flow's final report and GDS are written again. The repair
after global route is skipped in the route stage (it looped on the slices' scan_en pins, which
the flow's constraints leave free), so slew and hold were left to this stage. The runs were
made in a copy of the top's flow folder (``make top-eco TOP_WORK=...``), so that the first whole
sign-off run could read the routed database meanwhile, and the copy then took the folder's
place; the stage keys do not depend on the folder.

The script extracts the routed wires (the flow's RC rules, one set for both corners), repairs
slew and capacitance, holds scan_en and test_mode at 0 as in the func mode of sign-off, repairs
hold with a margin of 15 ps (TOP_ECO_HOLD_MARGIN) at both corners, legalizes the new and resized
cells with every other cell locked, and routes again.

The scan inputs get 45 ps more (TOP_ECO_SCAN_IN_HOLD) for the repair only. Their budgets refer
to the mean clock arrival of the registers; in flat timing that mean counts the slices' registers
and lies about 30 ps earlier at SS than for the top alone, and flat timing of top-route showed:

.. code-block:: text

   Startpoint: scan_in[18] (input port clocked by clk)
   Endpoint: u_regs/cache_misses[1]$_SDFF_PP0_
                        0.0  304.5 v input external delay
                             376.3   data arrival time
                             406.1   data required time
                             -29.8   slack (VIOLATED)

First run: placement check failed
---------------------------------

.. code-block:: text

   [INFO RSZ-0034] Found 451 slew violations.
   [INFO RSZ-0038] Inserted 206 buffers in 277 nets.
   == after slew and capacitance repair
   slew violations: 565; capacitance violations: 0
   [INFO RSZ-0032] Inserted 1931 hold buffers.
   [WARNING DPL-0005] Overlap check failed (69).
   [ERROR DPL-0033] detailed placement checks failed.

Two faults. The case analysis was set before the slew repair, and the repair leaves nets of
constant value alone, so the 478 scan enable pins among the 790 misses kept their slews. And
every cell that existed before the repair was locked for legalization, the 269 resized ones
too, which then overlapped their neighbours. The slew repair now runs before the case analysis,
and only cells with their old master and place are locked.

Second run: routing around the repair
-------------------------------------

.. code-block:: text

   == before repair
   worst slack max -120.9
   worst slack min -41.2
   slew violations: 790; capacitance violations: 0
   [INFO RSZ-0034] Found 461 slew violations.
   [INFO RSZ-0039] Resized 271 instances.
   [INFO RSZ-0038] Inserted 222 buffers in 287 nets.
   == after slew and capacitance repair
   slew violations: 82; capacitance violations: 0
   [INFO RSZ-0046] Found 1647 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1931 hold buffers.
   == after hold repair
   worst slack max 71.3
   worst slack min 15.0

The setup figure before the repair is that of the flow's constraints with scan_en free (the
slices' scan_en pins); with it held at 0 setup is +71.3 ps, as at sign-off. The min figure
includes the 45 ps on the scan inputs. The 790 slew misses match sign-off's count at SS.

The nets of the 2,424 new, resized or moved cells lost their wires and the rest were kept.
Detailed routing then had 418,892 markers halfway through its first pass, against 2,415 at that
point of the flow's own route, and was stopped. The script now removes every signal wire and
routes all nets again from their guides, as the flow's own detailed route does.

Third run
---------

The same repair, and a full detailed route at 11 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4716.   (first pass)
   [INFO DRT-0199]   Number of violations = 1044.
   [INFO DRT-0199]   Number of violations = 660.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 1.      (8th pass, and every pass to the 15th)

The passes from the fifth on took about 12 minutes each at 11 threads, and the router's default
runs 64 of them. The run was stopped in its 16th pass, so no repaired database was written. The
script now saves the repaired database before routing (6_0_eco_repaired.odb) and stops the route
after 20 passes; what marker is left then goes to sign-off's routing check.

The repair itself is therefore not yet in the routed top: sign-off's figures for the top are
those of the first whole run (runs/top-signoff.rst), before any repair on the routed database.
