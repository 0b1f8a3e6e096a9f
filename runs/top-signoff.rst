Whole sign-off runs of the top
==============================

First whole run (top-signoff-1)
-------------------------------

``signoff run signoff/tlr_top.toml -j 8 --record`` on the routed top of top-route (RTL 0f406d9),
with the routed slice's views, took 43 minutes. The drc check was most
of it (2,586 s for 168 of the die's 840 windows, which it draws at random).

.. code-block:: text

   PASS  placement    4 of 4 items passed, 33 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  design       14 of 14 items passed, 81 s
   FAIL  equiv        6 of 7 items passed, 101 s
   OPEN  electrical   7 of 13 items passed, 118 s
   OPEN  slack        38 of 48 items passed, 120 s
   PASS  crossings    7 of 7 items passed, 139 s
   PASS  clocks       16 of 16 items passed, 496 s
   PASS  bench        14 of 14 items passed, 522 s
   FAIL  gatesim      20 of 21 items passed, 536 s
   PASS  routing      6 of 6 items passed, 589 s
   FAIL  rtl          6 of 7 items passed, 590 s
   OPEN  ir           0 of 2 items passed, 705 s
   FAIL  lvs          7 of 8 items passed, 818 s
   PASS  mutants      2 of 2 items passed, 1660 s
   FAIL  drc          3 of 4 items passed, 2586 s
   OPEN  levels       0 of 1 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL tlr_top (not signed off): 20 passed; failed: gatesim, equiv, rtl, drc, lvs,
   record; open: ir, slack, electrical, levels

Every FAIL was the same item: the pending list still held a row for a check that now passes
("nothing fails under the pending row"). Gate-level simulation, equivalence of the final
netlist with the synthesized one and with the RTL, LVS (the GDS's metal and vias traced to the
cells' pins; the kit has no LVS deck) and DRC passed, and the record check wrote the top's
first 17 figures to runs/signoff.csv. Those rows were removed from the pending list.

The drc check judged no marker in the 168 windows. It reports 109,016 markers in 18 rules that
stock blocks break too, which it does not judge. The lvs check traced the slices to their pins
and did not look inside them, and it took the cache macros, which have no layout in the kit, as
their LEF pins.

The open items were those of the layout and timing run before it:

- slack: hold -9.5 ps at FF on 96 endpoints (read-arbiter fill data into the response
  register), -0.03 ps at TT on one; in shift, scan_in[20] and scan_out[20] -3.26 and -3.17 ns.
- electrical: 790 pins over the 320 ps slew limit at SS; 478 of them are scan enable (SE) pins
  of the top's flops, the rest register-file and read-arbiter nets.
- ir: 2.51% on VDD at the cache data macro, 2.05% on VSS at S2, against 2.0%.
- levels: the slice run is open.

Drop map
~~~~~~~~

The voltage files of the ir check (ir/VDD.voltage.csv, ir/VSS.voltage.csv), binned at 20 um,
show where the drop lies. Away from the strip the cells see at most 4.5 mV on VDD; in the strip,
between and beside the cache macros and over the read arbiter, 10 to 17.6 mV. The bumps stand on
the same 40 um grid over the whole L, and the via counts from M1 to M9 in a 40 x 40 um window of
the strip's logic equal those of a window of the dispatcher's (M5-M6 24 against 21, M6-M7 12
against 15), so the strip's grid is no thinner than elsewhere: its load is denser. The cache
macros alone draw 23 mW in about 42 x 84 um. The fix is more strap metal from M5 to M7 over the
strip, in the floorplan's grid (a rerun of the top from its floorplan).

Shift timing of the register-port chain
---------------------------------------

Chain 20 stitches the register port's flops, which run on reg_clk. The test section of the
top's constraints times every scan port against clk, and the clk to reg_clk crossing bound of
1.25 ns then applied to scan_in[20] and scan_out[20], with their 4 ns budgets, in shift:

.. code-block:: text

   setup/shift/SS  -3.262 ns, scan_in[20] to u_regs/held_wdata[17]$_DFFE_PP_/SI
   output_setup/shift/SS  -3.172 ns, u_reset/regs_port_rst_n$_DFF_P_/QN to scan_out[20]

A first fix, a second constraints file read in shift only that set the two ports' delays again
against reg_clk, stopped sign-off's sdc and slack checks:

.. code-block:: text

   Error: constraints/tlr_top_shift.sdc:16: scan_in[20] already has an input delay with a
   reference pin, which OpenSTA can't replace or unset: leave the port out of the earlier
   set_input_delay

The test section of the top's constraints now times chains 0 to 19 against clk and chain 20's
ports against reg_clk, with the same 40% budget, in both modes. A run of the timing checks on the
same routed database with these constraints (top-shift-sdc, ``--only
slack,sdc,exceptions,constrained``) passed sdc, exceptions and constrained, and every setup item
of both modes:

.. code-block:: text

   setup/shift/SS pass 0.23095 ns, u_regs/held_word[0]$_DFFE_PP_/QN to u_regs/triangles[5]$_SDFF_PP0_/D
   setup/shift/FF pass 0.61399 ns
   OPEN  slack        44 of 48 items passed, 92 s
         (hold at TT and FF in both modes, as before)

The flow reads these constraints too, so ``make`` builds the top again from synthesis; the routed
database judged here was built with the earlier ones, which differ only in the clock that chain
20's two ports refer to.
