================================
Mittenwald-TLR Integration Notes
================================

Mittenwald-TLR is delivered as one hard block with an L-shaped outline. Its bounding box is about 297.4 x
211.8 um, and the northeast quarter (148.7 x 105.9 um) is left to the tiling front end and the L2 port.
These dimensions are planned estimates until the first floorplan. The block routes signals on M1 to M7 and
carries its power grid on M8 and M9, so the chip places no wiring over the L below M8.


Clock pins
==========

``clk`` enters on the notch's south edge at the inner corner. Its insertion delay to every flop and SRAM
clock pin is about 400 ps at SS (at most 600 ps), with at most 100 ps of skew, so the chip's tree can
treat the pin as one sink with that latency. On the routed slice with the top after its clock tree it
reached at most 404 ps at SS and 266 ps at FF; the skew (136 ps at SS) is still over its limit. The Liberty model carries the figure, and the clock report
gives the measured insertion and skew per slice instance and per macro group at SS and FF.

``reg_clk`` (100 MHz, asynchronous to ``clk``) enters on the south edge with the register port. In scan
shift ``clk`` runs at 100 MHz.


Port budgets
============

Every port is modeled as driven by a BUFx4_ASAP7_75t_L and loaded with 10 fF. Delays are counted from
the mean clock arrival at the block's registers, so the chip adds the block's mean insertion delay of
``clk`` to them. That figure is measured on the routed block and given with the views.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 14 22

   * - Interface
     - Ports
     - Clock
     - Input and output delay
     - Edge
   * - AXI4 read master to the L2 crossbar
     - ``m_axi_*``
     - ``clk``
     - 560 ps
     - notch's west edge
   * - bin work from the tiling front end
     - ``bin_valid``, ``bin_ready``, ``bin_data``
     - ``clk``
     - 500 ps
     - notch's south edge, west end beside the clock pin
   * - triangle outputs 0 and 1
     - ``tri0_*``, ``tri1_*``
     - ``clk``
     - 625 ps
     - west edge
   * - triangle outputs 2 and 3
     - ``tri2_*``, ``tri3_*``
     - ``clk``
     - 625 ps
     - south edge, at the ends of the channels west of S2 and S3
   * - register port
     - ``reg_*``
     - ``reg_clk``
     - 4 ns
     - south edge under S1
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk`` in ``shift``
     - 40% of the period
     - south edge under S1
   * - clock and reset
     - ``clk``, ``rst_n``
     -
     -
     - notch's south edge at the inner corner

The triangle outputs have the largest budget because the rasterizer setup units sit across a channel.


Resets
======

``rst_n`` is also the ARESETn of the AXI interface and must reach the L2 port as well, because a core reset
ends the peer's outstanding reads. Both resets are asserted asynchronously and released through
synchronizers inside the block. Each is held for at least eight cycles of its own clock with that clock
running.


Power and bumps
===============

The IR analysis assumes flip-chip bumps on a 40 um pitch per rail over the whole L, with a VDD and a VSS
bump over each macro group, and models each bump as points spread over its pad. The block meets the
specification's 2.5% static drop at 0.63 V under that assumption (0.5% inside a slice, 2.0% in the top).
A bump plan that is sparser over the cache macros in the strip, where the current density peaks at about
6.5 W/mm2, invalidates the result.


Views delivered
===============

The Makefile builds every view from a clean checkout. Figures that depend on the SRAM macros are
estimates, because the macros' Liberty views are typical-only.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - the routed block with the four slices and the 23 macros
   * - LEF
     - abstract of the L with its pins, routing obstructions on M1 to M7 and supply pins on M9
   * - Liberty
     - timing model of the block at SS and FF, with the clock insertion on ``clk``
   * - netlist
     - Verilog of ``tlr_top`` and ``tlr_slice``
   * - SPEF
     - parasitics of each level at both corners
   * - SDC
     - the flow's written constraints of the routed block (``6_final.sdc``, scan enable left
       free), and the mode constraints ``tlr_top.sdc``, read with the environment variable
       ``SIGNOFF_MODE`` set to ``func`` or ``shift``
