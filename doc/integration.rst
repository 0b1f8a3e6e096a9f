================================
Mittenwald-TLR Integration Notes
================================

Mittenwald-TLR is delivered as one hard block, ``tlr_top``, with an L-shaped outline. It holds the
dispatcher, the read arbiter, the mask cache and the register port, and four instances of the hardened
partition ``tlr_slice``. The block has three interfaces on the core clock (the AXI4 read master to the L2
crossbar, bin work from the tiling front end and four triangle outputs), a register port on its own
clock, and the test pins. The views described here were written by ``make handoff`` (handoff-5) from the
routed databases of top-build-11 and slice-build-13. Detailed figures name the runs that made them. Both
levels have passed sign-off, slice-signoff-15 and top-signoff-15. Ports, formats and registers are
specified in the Mittenwald-TLR Interface, and the partition budgets and the full clock report are in the
Mittenwald-TLR Partition Budgets.


Outline and layers
==================

The die is an L, its bounding box without the northeast quarter, which the chip floorplan leaves to the
tiling front end and the L2 port. Coordinates are in um from the block's origin, as in its LEF. The die is
the placement core grown by 0.54 um on every edge, the notch's edges included.

.. list-table:: Outline (LEF of top-build-11)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - corners of the L, counterclockwise
     - (0, 0), (268.272, 0), (268.272, 147.96), (134.676, 147.96), (134.676, 294.84), (0, 294.84)
   * - bounding box
     - 268.272 x 294.84 um, 79,097.3 um2
   * - notch left to the tiling front end and L2 port
     - x from 134.676 to 268.272, y from 147.96 to 294.84 (133.596 x 146.88 um)
   * - area of the L
     - 59,474.7 um2
   * - notch's south edge (bin work, clock, core reset)
     - y = 147.96, x from 134.676 to 268.272
   * - notch's west edge (AXI4)
     - x = 134.676, y from 147.96 to 294.84

The block routes signals on M1 to M7 (each slice on M1 to M6, the top on M2 to M7). Its LEF blocks M1 to
M7 over the whole L and M8 under the block's own straps, and carries the supply pins on M9. M8 and M9 over
the L carry only the supply, so the chip routes no signal over the block.

.. list-table:: Regions of the block (database of top-build-11)
   :header-rows: 1
   :widths: 34 14 52

   * - Instance
     - Orientation
     - Lower-left and upper-right corner (um)
   * - ``u_slice0`` (S0)
     - MX
     - (5.57, 167.90), (85.60, 294.26)
   * - ``u_slice1`` (S1)
     - R0
     - (5.57, 0.58), (85.60, 126.94)
   * - ``u_slice2`` (S2)
     - R0
     - (96.58, 0.58), (176.60, 126.94)
   * - ``u_slice3`` (S3)
     - R0
     - (187.58, 0.58), (267.61, 126.94)
   * - mask-cache data macros
     - MY, R0
     - (87.60, 210.29), (134.08, 294.29), both macros
   * - mask-cache tag macro
     - MY
     - (106.32, 149.42), (114.68, 191.42)

The cache macros in the northwest arm draw the highest current density of the block, which the bump plan
under Supply takes into account.


Pins
====

Every pin is a 0.192 um deep shape on the die edge. The AXI and bin-work pins face the tiling front end
and the L2 port across the notch. The triangle pins of S0 and S1 face their rasterizer setup units on the
west edge, level with the slices' own triangle pins. Those of S2 and S3 stand on the south edge at the
ends of the channels west of each slice. The register-port and test pins are on the south edge under S1.

.. list-table:: Pins by interface (LEF of top-build-11)
   :header-rows: 1
   :widths: 16 30 7 19 16 12

   * - Interface
     - Ports
     - Pins
     - Edge
     - Stretch (um)
     - Layers
   * - clock, core reset
     - ``clk``, ``rst_n``
     - 2
     - notch's south edge
     - x 135.28 (``clk``), 135.90 (``rst_n``)
     - M5
   * - bin work
     - ``bin_valid``, ``bin_ready``, ``bin_data[63:0]``
     - 66
     - notch's south edge
     - x 136.66 to 149.66
     - M5 and M7, 33 each
   * - AXI4 read master, control
     - ``m_axi_arvalid``, ``m_axi_arready``, ``m_axi_araddr[39:0]``, ``m_axi_arid[7:0]``,
       ``m_axi_rvalid``, ``m_axi_rready``, ``m_axi_rid[7:0]``, ``m_axi_rresp[1:0]``
     - 62
     - notch's west edge
     - y 148.46 to 172.13
     - M4 and M6, 31 each
   * - AXI4 read data
     - ``m_axi_rdata[255:0]``
     - 256
     - notch's west edge
     - y 172.56 to 294.37
     - M4 (40) and M6 (216)
   * - triangle 0
     - ``tri0_valid``, ``tri0_ready``, ``tri0_data[215:0]``
     - 218
     - west edge
     - y 252.29 to 293.21
     - M4
   * - triangle 1
     - ``tri1_*``
     - 218
     - west edge
     - y 1.63 to 42.55
     - M4
   * - triangle 2
     - ``tri2_*``
     - 218
     - south edge
     - x 86.04 to 96.07
     - M3 (73), M5 (73), M7 (72)
   * - triangle 3
     - ``tri3_*``
     - 218
     - south edge
     - x 177.05 to 187.08
     - M3 (73), M5 (73), M7 (72)
   * - register port
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr[11:0]``,
       ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - 81
     - south edge
     - x 7.17 to 57.25
     - M7
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[20:0]``, ``scan_out[20:0]``
     - 44
     - south edge
     - x 58.37 to 84.32
     - M7
   * - supply
     - ``VDD``, ``VSS``
     - 47 straps (VDD), 48 (VSS)
     - over the L
     - see Supply
     - M9


Clocks
======

``clk`` is the core clock, 1.25 ns (800 MHz) in functional mode and 10 ns in scan shift. ``reg_clk`` is
the register-port clock, 10 ns in both modes and asynchronous to ``clk``. Setup uncertainty is 40 ps and
hold uncertainty 8 ps on both. Each clock drives one tree from its pin. The slices' trees hang on the top's
``clk`` trunk, and the cache macros and the top's registers on its register tree.

The Liberty model of the block gives the insertion from each clock pin as its minimum and maximum clock
tree path. For a slice these values add the slice view's own clock tree path to the arrival at the slice's
clock pin, so they cover every register and SRAM of the block.

.. list-table:: Insertion at the clock pins in ps, Liberty views of top-build-11 with slice-build-13
   :header-rows: 1
   :widths: 14 10 19 19 19 19

   * - Pin
     - Corner
     - Min, rise
     - Min, fall
     - Max, rise
     - Max, fall
   * - ``clk``
     - SS
     - 296.3
     - 310.9
     - 386.9
     - 418.5
   * - ``clk``
     - TT
     - 233.0
     - 247.1
     - 296.3
     - 315.6
   * - ``clk``
     - FF
     - 194.3
     - 201.9
     - 245.1
     - 258.3
   * - ``reg_clk``
     - SS
     - 138.5
     - 155.8
     - 166.7
     - 182.2
   * - ``reg_clk``
     - TT
     - 109.3
     - 118.0
     - 130.2
     - 138.5
   * - ``reg_clk``
     - FF
     - 92.7
     - 97.2
     - 109.3
     - 114.0

Every register of the block takes the rising edge. The ``clk`` figures are taken over 3,389 clock pins of
the top (its registers, the three cache macros and the four slice pins), those of ``reg_clk`` over its 84
registers. The flat clock report of the same databases (clock-report-10), which is the reference for
insertion and skew, gives the insertion per slice instance and macro group in the Mittenwald-TLR Partition
Budgets, section Clock insertion and skew. Its block-wide skew is 77.5 ps at SS and 46.0 ps at FF, within
the 100 ps limit.


Port timing
===========

Each port is constrained by its interface. A budget counts from the mean clock arrival at the block's own
registers. An input is stable at its pin no later than its budget after the edge reaches those registers
on average, and an output leaves its budget, counted back from the next such edge, to the path outside
the block. The hand-off SDCs express this with a ``-reference_pin`` on the register whose arrival is
nearest that mean. For ``clk`` this is ``u_dispatch/g_context[0].vertex_base[23]`` in functional mode
and ``u_mask_cache/g_requester[2].word[16]`` in shift, and for ``reg_clk`` it is
``u_regs/held_wdata[28]`` in functional mode and ``u_regs/held_wdata[16]`` in shift. The chip therefore
clocks its registers at the block's ports at the block's mean arrival, which is the following.

.. list-table:: Mean clock arrival at the top's registers in ps (top-signoff-15)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 359.1
     - 269.4
     - 218.5
   * - ``reg_clk``
     - 166.9
     - 128.3
     - 106.5

Every input is modeled as driven by a BUFx4_ASAP7_75t_L and every output as loaded with 10 fF. The minimum
input and output delay is 0 on every port. The Liberty views limit the slew at every port to 320 ps, the
kit's limit at the input buffers behind them. The triangle outputs have the largest functional budget
because the rasterizer setup units sit across a channel.

Eleven ``scan_out`` ports do not meet that limit. On the sign-off extraction of top-build-11 at SS they
carry more than 320 ps into the 10 fF load, up to 413.7 ps at ``scan_out[8]``. Sign-off does not catch
this, because its electrical check judges cell pins and not ports. The chip must allow for this slew at its
scan-out receivers.

.. list-table:: Port budgets in ps, with the worst slack of top-signoff-15 in functional mode
   :header-rows: 1
   :widths: 18 20 11 11 11 15 14

   * - Interface
     - Ports
     - Clock
     - Budget, func
     - Budget, shift
     - Setup slack at SS (in, out)
     - Hold slack at FF (in, out)
   * - AXI4 read master
     - ``m_axi_*``
     - ``clk``
     - 560
     - 4,000
     - +415.0, +273.3
     - +7.6, +60.8
   * - bin work
     - ``bin_*``
     - ``clk``
     - 500
     - 4,000
     - +242.1, +256.7
     - +13.6, +72.3
   * - triangle outputs
     - ``tri<k>_*``
     - ``clk``
     - 625
     - 4,000
     - +126.8, +127.3
     - +26.3, +63.4
   * - register port
     - ``reg_*``
     - ``reg_clk``
     - 4,000
     - 4,000
     - +5,512.9, +5,692.2
     - +21.9, +76.5
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``, ``reg_clk`` for chain 20
     - 500, 4,000 for chain 20
     - 4,000
     - +327.2, +227.2
     - +42.4, +131.3

In shift, where ``clk`` runs at 10 ns, every port has 40% of its clock's period, and the worst setup slack
against a port budget in top-signoff-15 is +1,671.1 ps (``reg_ack``). The top's run times the slices
through their Liberty views. Paths through the top into a slice (``tri<k>_ready``, ``scan_in``) and out of
one (``tri<k>_valid``, ``tri<k>_data``, ``scan_out``) are also met in flat timing of both levels
(flat-timing-10).

``rst_n`` is asserted asynchronously and carries no input delay. Its paths inside the block (the clears of its
reset synchronizers on ``clk`` and on ``reg_clk``, the test-mode bypass and the reset fan-out registers)
are held to one core period,
and so are its paths to the gated handshake outputs in functional mode. ``reg_rst_n`` is timed as a
register-port input. The crossings between ``clk`` and ``reg_clk`` are inside the block and bounded there to
1.25 ns, so the chip treats the two clocks as asynchronous.


Resets
======

``rst_n`` resets the core and is also the ARESETn of the AXI interface, so the chip connects the same
reset to the L2 port's AXI interface. A core reset then ends the peer's outstanding reads, and no R beat
arrives for a read sent before it. ``reg_rst_n`` resets the register port's ``reg_clk`` side. Each reset is
asserted asynchronously and released through a two-flop synchronizer in the block. Each is held for at
least eight cycles of its own clock, with that clock running and ``test_mode`` at 0. Either reset may be
asserted alone, and no port accepts a transfer while the logic behind it is in reset.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``rst_n``
     - ``bin_ready``, ``m_axi_arvalid``, ``m_axi_rready`` and every ``tri<k>_valid`` are 0 from the moment
       ``rst_n`` falls. The held descriptor, every bin in flight, every outstanding read and the mask
       cache's contents are discarded. Configuration registers, counters and error registers return to
       their reset values, so software writes the base sets again. A register request raised during the
       reset, or raised before it and not yet performed, waits without acknowledge and is performed after
       the release. The ``reg_clk`` side keeps running, and ``reg_ack`` does not rise while ``rst_n`` is low,
       except at a ``reg_clk`` edge less than one ``clk`` period after the fall.
       After the release the block is idle, and ``bin_ready`` and ``m_axi_rready`` rise within five ``clk``
       cycles.
   * - ``reg_rst_n``
     - ``reg_ack`` is 0 from the moment ``reg_rst_n`` falls, the handshake returns to idle and
       ``reg_rdata`` is 0 from the second ``reg_clk`` edge of the reset. The host holds ``reg_req`` at 0 during the reset. An access that the core
       had already taken completes there but is not acknowledged. Traffic, configuration and counters are
       unaffected. The next access may start in the first ``reg_clk`` cycle after the release.

The complete behaviour, including an access that meets a core reset, is in the Mittenwald-TLR Interface,
section Resets.


Register port
=============

The register port is a four-phase handshake on ``reg_clk``:

#. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata``, then sets ``reg_req`` to 1, and keeps the
   three stable while ``reg_req`` is 1.
#. The block performs the access and sets ``reg_ack`` to 1. After a read, ``reg_rdata`` is valid and
   stable while ``reg_ack`` is 1.
#. The host sets ``reg_req`` to 0.
#. The block sets ``reg_ack`` to 0, and the host may then start the next access.

The request and the acknowledge each cross through a two-flop synchronizer, and the number of cycles an
access takes is not specified. ``reg_clk`` may stop while ``reg_req`` and ``reg_ack`` are both 0. A write has taken effect in the core when ``reg_ack`` rises. ``reg_rdata``
changes only when a read is acknowledged and keeps that word until the next read. Software writes a base
set completely, and sees ``reg_ack`` of the last write, before it sends a descriptor that selects the set.
The register map is in the Mittenwald-TLR Interface, section Register port.


Test and scan
=============

The block has full scan with SDFHx1 flops and clock gating. In functional mode ``test_mode`` and
``scan_en`` are held at 0. In scan shift both are 1 and ``clk`` and ``reg_clk`` run at 100 MHz.
``test_mode`` bypasses every reset synchronizer. ``scan_en`` opens every clock gate, and in a slice
``test_mode`` does as well.

There are 21 chains, each on one clock. Chain 4k + c is chain c of slice k, chains 16 to 19 are the top's
core chains and chain 20 stitches the register-port flops on ``reg_clk``. SDFHx1 has only a QN output, so
every flop passes the complement of its bit to the next. The n-th flop from ``scan_in`` (n = 1 for the
first) holds the ``scan_in`` bit inverted n - 1 times, and ``scan_out`` shows it inverted once per flop of
the chain. A chain of even length therefore returns the shifted data as it went in, and one of odd length
returns it inverted.

.. list-table:: Scan chains (scan-shift-11, sign-off netlists of slice-build-13 and top-build-11)
   :header-rows: 1
   :widths: 34 14 16 36

   * - Chains
     - Clock
     - Flops
     - Data at ``scan_out``
   * - 4k, 4k + 1, 4k + 2 (k = 0 to 3)
     - ``clk``
     - 1,918
     - as shifted in
   * - 4k + 3 (k = 0 to 3)
     - ``clk``
     - 1,919
     - inverted
   * - 16 to 19
     - ``clk``
     - 845
     - inverted
   * - 20
     - ``reg_clk``
     - 80
     - as shifted in

The six reset-synchronizer flops in ``u_reset`` have no scan twin and are on no chain. The flow lists each
chain's flops in order from ``scan_in`` to ``scan_out`` in ``scan_chains.txt`` in the results folder of
each level, and ``make handoff`` delivers it with the views. Only shift has been simulated, and capture
and fault coverage have not been checked.


Supply
======

The block has one supply, VDD at 0.63 V at SS, and ground VSS. Its supply pins are its M9 straps, 47 for
VDD and 48 for VSS, 1.6 um wide and upright, 5.6 um apart per rail with the two rails interleaved. M8
carries the block's horizontal straps beneath them.

The IR analysis assumes flip-chip bumps on a 40 um pitch per rail over the L, with the VSS grid offset by
half a pitch in x and y. The grids are placed so that a VDD and a VSS bump stand over the cache data
macros, where the current density is highest (23 mW in about 42 x 84 um). Each bump has a 16 um pad and is
given to the analysis as points on its rail's M9 straps within the pad, at the bump's centre row and 6 um
above and below. The points are listed under ``[power]`` in ``signoff/tlr_top.toml`` and are written by
``flow/tlr_top/bumps.tcl`` from the final database.

.. list-table:: Bump centres assumed for IR (um)
   :header-rows: 1
   :widths: 10 30 30 14 16

   * - Rail
     - x
     - y
     - Bumps
     - Points
   * - VDD
     - 20.84 + 40i (i = 0 to 6)
     - 42.29 + 40j (j = 0 to 6)
     - 33
     - 279
   * - VSS
     - 40.84 + 40i (i = 0 to 5)
     - 22.29 + 40j (j = 0 to 6)
     - 33
     - 277

Bumps whose centre lies in the notch are left out. The VDD bumps at (100.84, 242.29) and (100.84, 282.29)
and the VSS bumps at (120.84, 222.29) and (120.84, 262.29) stand over the cache data macros. A chip bump
plan that is sparser than this, above all over the northwest arm, needs the analysis repeated.

The 2.5% static drop (15.75 mV) is shared between the levels, because their drops add. A slice has 0.5%
and the top 2.0%. The slice's analysis takes its supply as ideal at its M6 supply pins, and the top's at
the bump points, with each slice's current entering at the slice's supply pins. SRAM powers are the
specification's (4 mW per vertex bank or reorder-buffer macro, 9 mW per cache data macro and 5 mW for the
tag macro). Sign-off runs the analysis at TT and gives each drop as a share of 0.70 V.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 16 16 24 24 20

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - slice
     - 0.5%
     - 0.231% (1.62 mV)
     - 0.338% (2.37 mV)
     - slice-signoff-15
   * - top
     - 2.0%
     - 1.430% (10.0 mV)
     - 0.943% (6.6 mV)
     - top-signoff-15

Added rail by rail, slice-signoff-15 and top-signoff-15 come to 1.66% on VDD and 1.28% on VSS of the
2.5%.


Power
=====

Power is taken at TT in functional mode on the testbench's workload run (``test=workload``), with activity
from a simulation without cell delays, so glitch power is left out. Both figures include the
specification's SRAM powers and are estimates.

.. list-table:: Power at the workload
   :header-rows: 1
   :widths: 44 16 20 20

   * - Part
     - Power
     - Run
     - Note
   * - top, with the three cache macros
     - 38.7 mW
     - top-signoff-15
     - the block's figure less four times the slice
   * - one slice, with its five SRAMs (activity of ``u_slice0``)
     - 41.3 mW
     - slice-signoff-15
     -
   * - block, top and four times the slice
     - 203.7 mW
     - top-signoff-15
     - each slice counted with the 41.25 mW of slice-signoff-15


Views delivered
===============

``make handoff`` writes every view into ``build/handoff`` once both levels are routed. It takes the
sign-off netlists and parasitics where they are not older than the routed databases, and fails while the
clock report is missing or older than the top's database. Timing through the SRAMs carries a 10% derate,
because their views are typical only, and every figure that depends on them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - ``tlr_top.gds`` with the four slices (checked against ``tlr_slice.gds``), and ``tlr_slice.gds``. The
       kit's SRAMs have no layout and stand as empty cells.
   * - LEF
     - ``tlr_top.lef``: the L as an OVERLAP polygon, M1 to M7 blocked over the L, the M8 straps as
       obstructions and the supply pins on M9, checked against the routed database. ``tlr_slice.lef`` for
       the slice.
   * - Liberty
     - ``tlr_top_SS.lib``, ``_TT.lib`` and ``_FF.lib``, with the insertion given under Clocks, and the
       slice's views at the same corners
   * - netlist
     - Verilog of ``tlr_top`` and ``tlr_slice``, as signed off
   * - SPEF
     - one extraction per level, the same file for each corner, because the kit has one set of
       parasitics
   * - SDC
     - ``tlr_top_func.sdc`` and ``tlr_top_shift.sdc`` with the budgets taken against the routed tree at
       SS, the same for the slice, and the source constraints ``constraints/tlr_top.sdc``, read with
       ``SIGNOFF_MODE`` set to ``func`` or ``shift``
   * - clock report
     - ``clock_SS.txt`` and ``clock_FF.txt``, insertion and skew per slice instance and macro group
   * - scan chains
     - ``tlr_top_scan_chains.txt`` and ``tlr_slice_scan_chains.txt``, each chain's clock, length and
       flops in order from ``scan_in`` to ``scan_out``


Sign-off status
===============

Both levels have passed sign-off. slice-signoff-15 ended SIGNOFF PASS with 27 checks passed and
top-signoff-15 with 29. No item is open.

With a fanout limit of 24 from the floorplan and a 20% slew margin in the stock repairs, no pin of the
slice is over 320 ps at any corner, and the worst is 313.5 ps at SS
(``u_output/g_meta[39].u_gate/u_icg/SE``). A BUFx12f repeater half way up the west margin on each of
the eleven west-margin port nets keeps every pin of the top under 320 ps, the worst being 275.7 ps at
SS (``u_read_arbiter/_3394_/A``). Setup slack is +111.9 ps at SS, and hold slack is +29.3,
+16.4 and +6.6 ps at SS, TT and FF. The clock pins of the top's registers reach at most 36.7 ps of slew
at TT, and the port registers of ``clk`` spread over 28.5 ps at SS.

The top's DRC found 1,696 markers of rule M4.W.3 in top-signoff-9. They were the 96 nm tall M4 pads of
the slice's macro-grid vias on the SRAMs' supply bars, which the slice's own DRC never judged because
it takes the SRAMs as black boxes. Each via now has two pads 24 nm tall, one for each cut row, inside
the bar. An integrator who places real SRAM layouts in the slice should note that the kit's bars
themselves are 96 nm tall.

The slew at eleven scan outputs, which sign-off does not judge, is described under Port timing. Sign-off
draws its DRC windows at random, so DRC outside the windows drawn is not checked, and LVS is traced to the
cells' pins because the kit has no LVS deck.
