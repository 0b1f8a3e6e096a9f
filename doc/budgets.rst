================================
Mittenwald-TLR Partition Budgets
================================

The slice is hardened once and placed four times, so one set of budgets serves every instance, including
S3 at the far end of the band. Every slice port except ``tri_ready`` is registered inside the slice, and
the top drives and captures every slice port but the triangle output from a register of its own. Each such
path between the top and a slice is therefore one cycle of band wire between two flops, and the budgets
divide that cycle between the two levels. Delays are in ns at SS and are counted from the mean clock
arrival at the registers of the level concerned, as sign-off counts them.


Port budgets
============

.. list-table:: Slice port budgets (max)
   :header-rows: 1
   :widths: 40 15 15 30

   * - Ports
     - Input delay
     - Output delay
     - Slice's share of 1.21 ns
   * - ``asg_*``, ``mreq_credit``, ``req_credit``, ``rsp_*``, ``msk_*``
     - 1.00
     -
     - 0.21
   * - ``asg_credit``, ``done``, ``done_group``, ``mreq_*``, ``req_*``
     -
     - 1.00
     - 0.21
   * - ``tri_ready``
     - 0.725
     -
     - 0.485
   * - ``tri_valid``, ``tri_data``
     -
     - 0.725
     - 0.485
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 4.0 in ``shift``
     - 4.0 in ``shift``
     - 5.96 in ``shift``

The cycle available to a path is the 1.25 ns period less 40 ps of setup uncertainty, 1.21 ns.

A registered input leaves the slice 0.21 ns for its pin, input buffer and the capturing flop's setup.
The other 1.00 ns belongs to the top: the clock-to-output of its launching register, its driver and the
repeated band wire. The longest such route, from the strip to the east end of S3's north edge, is about
250 um (a planned estimate from the floorplan). A registered output is the mirror image, with 0.21 ns in
the slice for clock-to-output and the output buffer and 1.00 ns for the wire and the top's capturing
register.

``tri_ready`` is the one port that is not registered in the slice. The block port gives the rasterizer
setup unit 0.625 ns, and the top adds about 0.10 ns of wire and port buffer (for S2 and S3 about 30 um
down their channel to the south-edge pins). The input delay is therefore 0.725 ns, and the remaining
0.485 ns covers the fan-out of the skid buffer's output enable to its registers and their setup.
``tri_valid`` and ``tri_data`` pass the top through the reset gating and port buffers without a register,
so they carry the same 0.625 + 0.10 ns as output delay and the same 0.485 ns share.

The test ports have 40% of the 10 ns shift period, as at the top.

Minimum delays for hold are 0.03 ns on every input (the top's clock-to-output at FF) and -0.03 ns on every
output. These are planned values, which the flow replaces with the figures of the first routed top.


Latency budgets
===============

Mask hit
--------

A mask-cache hit takes 5 cycles without contention against the 7 allowed. The count starts at the edge
that launches the request from the slice's port register and ends at the edge that captures the response
in the slice's input register.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Register loaded
   * - 1
     - an entry of the slice's mask-request queue in the top, at the end of one cycle of band wire
   * - 2
     - the address of the tag and data macros, after the round-robin grant
   * - 3
     - the hit register, after the macro read, the miss-entry match, the tag compare and the word select
   * - 4
     - the broadcast register driving ``msk_valid``, ``msk_error`` and ``msk_data``
   * - 5
     - the slice's input register, at the end of one cycle of band wire

The stage of edge 3 uses about 420 ps of its 1,210 ps, an estimate that rests on the typical-only macro
model. The two spare cycles are kept for a stage that timing closure may need.

Read round trip
---------------

A read passes about four registers of the block on its way out and about four on the way back, among
them the slice's port and input registers, the top's read queue, the AR and R port registers and the
response broadcast register. These eight cycles are a planned estimate. They set the 108-cycle tag
lifetime of the throughput derivation in the Mittenwald-TLR Specification.

Boundary paths
--------------

Every path between the top and a slice, in either direction, starts at a register and ends at one, with
only band wire, repeaters and the port buffers between them. No boundary path is multicycle. The one
combinational path through a slice boundary is ``tri_ready`` to the skid buffer, whose cycle is divided
between the rasterizer setup unit (0.625 ns), the top (0.10 ns) and the slice (0.485 ns). Crossings between
``clk`` and ``reg_clk`` are bounded at 1.25 ns.


Clock insertion and skew
========================

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Segment
     - Budget at SS
     - Limit
   * - block clock pin to a slice clock pin
     - at most 0.15
     -
   * - slice clock pin to its flops and macros
     - at most 0.25
     -
   * - block clock pin to every flop and SRAM clock pin
     - about 0.40
     - 0.60
   * - skew, slice port registers against top registers and macros included
     - at most 0.07
     - 0.10

Because the port budgets are counted from the mean clock arrival at the registers, the clock insertion
takes nothing from them, and the slice budgets above hold whatever the insertion. The insertion is
nevertheless budgeted at about 0.40 ns, with at most 0.15 ns to a slice clock pin and at most 0.25 ns
inside, and every register and macro of the top is balanced to it. The budget inside the slice was first
0.20 ns, but a gated register sits six buffer stages from the slice pin at 30 to 45 ps each. At the chip level the block's ports
are timed from its clock pin and move with the insertion, so a short tree keeps the port timing that the
chip sees close to the budgets the block is built to. The target meets the 0.60 ns limit with 0.20 ns to
spare. The measured mean insertion is given with the views in the Mittenwald-TLR Integration Notes.

Of the 0.07 ns of designed skew, 0.04 ns is the early arrival of every SRAM clock pin against its driving
registers, which saves the hold buffers of the SRAM inputs. The other 0.03 ns covers the mismatch between
the four slice trees and the top's register tree. Insertion and skew are reported per slice instance and
per macro group at SS and FF.
