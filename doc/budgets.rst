================================
Mittenwald-TLR Partition Budgets
================================

The slice is hardened once and placed four times, so one set of budgets serves every instance, S3 at the
far end of the band included. Every slice port except ``tri_ready`` is registered inside the slice, and
the top drives and captures every slice port except the triangle and test ports from a register of its
own. Each such path between the top and a slice is therefore one cycle of band wire between two flops, and
the budgets divide that cycle between the two levels. Delays are in ps and count from the mean clock
arrival at the registers of the level concerned, as sign-off counts them. ``constraints/tlr_slice.sdc``
sets the slice's delays, and ``signoff/tlr_slice.toml`` holds them as limits.

Each table of results gives the figure measured on the current databases and names the run that gave
it. The slice's own figures come from slice-build-13 and its sign-off run slice-signoff-15. Those of the
top and of both levels together come from top-build-11, which was built on the views of slice-build-13,
and from the runs on it.


Port budgets
============

The cycle available to a boundary path is the 1,250 ps period less 40 ps of setup uncertainty, 1,210 ps.
A registered input leaves the slice 210 ps for its pin, its input buffer and the capturing flop's setup.
The other 1,000 ps belong to the top: the clock-to-output of its launching register, its driver and the
repeated band wire. A registered output is the mirror image, with 210 ps in the slice for the
clock-to-output and the output buffer and 1,000 ps for the wire and the top's capturing register.

``tri_ready`` is the one port that is not registered in the slice. The block port gives the rasterizer
setup unit 625 ps, and the top is allowed 100 ps for its port buffer and the wire to the block pin, so the
input delay is 725 ps. The remaining 485 ps cover the fan-out of the skid buffer's output enable to its
registers and their setup. ``tri_valid`` and ``tri_data`` pass the top through the reset gating and the
port buffers without a register, so they carry the same 725 ps as output delay.

The test ports have 40% of the period, 500 ps in functional mode, as at the top. In scan shift every port
of the slice has 4,000 ps, 40% of the 10 ns period. The minimum delay is 30 ps on every input and -30 ps on
every output in both modes, a planned value for the top's clock-to-output at FF. Flat timing across both
levels checks the hold of every boundary path with the actual top.

.. list-table:: Slice port budgets and worst slack of the port paths in slice-signoff-15 (ps)
   :header-rows: 1
   :widths: 16 30 6 10 10 14 14

   * - Interface
     - Ports
     - Dir
     - Max delay
     - Slice's share
     - Setup slack at SS
     - Hold slack at FF
   * - reset
     - ``rst_n``
     - in
     - 1,000
     - 210
     - +71.4
     - +33.3
   * - assignment
     - ``asg_valid``, ``asg_bin``, ``asg_group``
     - in
     - 1,000
     - 210
     - +97.1
     - +18.7
   * - assignment credit, done
     - ``asg_credit``, ``done``, ``done_group``
     - out
     - 1,000
     - 210
     - +6.4
     - +11.8
   * - mask request
     - ``mreq_valid``, ``mreq_kind``, ``mreq_index``, ``mreq_group``
     - out
     - 1,000
     - 210
     - +71.0
     - +12.9
   * - mask credit
     - ``mreq_credit``
     - in
     - 1,000
     - 210
     - +96.2
     - +23.9
   * - read request
     - ``req_valid``, ``req_kind``, ``req_offset``, ``req_group``, ``req_tag``
     - out
     - 1,000
     - 210
     - +11.0
     - +23.3
   * - read credit
     - ``req_credit``
     - in
     - 1,000
     - 210
     - +85.8
     - +24.9
   * - read response
     - ``rsp_valid``, ``rsp_tag``, ``rsp_error``, ``rsp_data``
     - in
     - 1,000
     - 210
     - +83.1
     - +13.4
   * - mask response
     - ``msk_valid``, ``msk_error``, ``msk_data``
     - in
     - 1,000
     - 210
     - +90.8
     - +13.4
   * - triangle ready
     - ``tri_ready``
     - in
     - 725
     - 485
     - +88.9
     - +36.4
   * - triangle output
     - ``tri_valid``, ``tri_data``
     - out
     - 725
     - 485
     - +226.9
     - +18.0
   * - test inputs
     - ``test_mode``, ``scan_en``, ``scan_in``
     - in
     - 500
     - 710
     - +509.8
     - +21.4
   * - test outputs
     - ``scan_out``
     - out
     - 500
     - 710
     - +433.9
     - +31.1
   * - every port, scan shift
     - all of the above
     - in, out
     - 4,000
     - 5,960
     - +5,563.9 (``tri_ready``)
     - as in functional mode

The slack is taken over the three corners of slice-signoff-15, and the worst setup is always at SS and
the worst hold at FF. The tightest budget is the output of ``done_group``, which leaves 6.4 ps of the
slice's 210 ps, followed by the read request (``req_offset``) with 11.0 ps.

The top's side of each budget is not reported on its own. Flat timing of both levels, with the extracted
parasitics of each, times every boundary path as a whole. Its groups also hold the block-port paths that
pass through the top into a slice or out of one (triangle and scan), and these are the worst setup
endpoints at SS below.

.. list-table:: Paths across the slice boundary in flat timing (flat-timing-10, ps)
   :header-rows: 1
   :widths: 16 12 13 13 46

   * - Group
     - Mode, corner
     - Setup WNS
     - Hold WNS
     - Worst setup endpoint
   * - top to slices
     - func, SS
     - +107.7
     - +50.9
     - ``u_slice3/u_output/u_skid_gate/u_icg/ENA``, from ``tri3_ready``
   * - top to slices
     - func, FF
     - +330.1
     - +15.6
     - ``u_slice2/u_output/u_skid_gate/u_icg/ENA``, from ``tri2_ready``
   * - top to slices
     - shift, SS
     - +5,482.7
     - +50.9
     - ``u_slice3/u_output/u_skid_gate/u_icg/ENA``
   * - top to slices
     - shift, FF
     - +5,705.1
     - +15.6
     - ``u_slice2/u_output/u_skid_gate/u_icg/ENA``
   * - slices to top
     - func, SS
     - +195.3
     - +32.2
     - ``scan_out[14]``, from S3
   * - slices to top
     - func, FF
     - +333.8
     - +16.6
     - ``scan_out[14]``
   * - slices to top
     - shift, SS
     - +5,445.3
     - +32.2
     - ``scan_out[14]``
   * - slices to top
     - shift, FF
     - +5,583.8
     - +16.6
     - ``scan_out[14]``
   * - inside the top
     - func, SS
     - +111.9
     - +21.1
     - ``u_mask_cache/u_data_high/u_ram/addr_in[7]``


Latency budgets
===============

Boundary paths
--------------

Every path between the top and a slice, in either direction, starts at a register and ends at one, with
only band wire, repeaters and port buffers between them, so each takes one cycle. No boundary path is
multicycle. The triangle and test ports pass the top without a register. No run counts these cycles. They
follow from the RTL, and the flat timing above shows that every one of them closes in its cycle.

.. list-table:: Cycles of each path between the top and a slice
   :header-rows: 1
   :widths: 24 32 32 12

   * - Path
     - Launched by
     - Captured by
     - Cycles
   * - reset
     - the slice's reset copy in ``tlr_reset``
     - the slice's reset register
     - 1
   * - assignment
     - the dispatcher's assignment register
     - the slice's input register, ahead of its two-entry queue
     - 1
   * - assignment credit, done
     - the slice's port register
     - the dispatcher's credit and done registers
     - 1
   * - mask request
     - the slice's port register
     - an entry of the slice's four-entry mask queue in the arbiter
     - 1
   * - read request
     - the slice's port register
     - an entry of the slice's four-entry read queue in the arbiter
     - 1
   * - mask credit, read credit
     - the arbiter's credit register
     - the slice's input register
     - 1
   * - read response
     - the arbiter's response broadcast register
     - the slice's input register
     - 1
   * - mask response
     - the cache's broadcast register
     - the slice's input register
     - 1
   * - triangle output
     - the slice's skid-buffer output register
     - outside the block, through the top's port buffers
     - 0 in the top
   * - triangle ready
     - outside the block
     - the slice's skid buffer, through the top's port buffers
     - 0 in the top
   * - scan chains
     - the block's ``scan_in`` or the slice's last flop
     - the slice's first flop or the block's ``scan_out``
     - 0 in the top

Mask hit
--------

A mask-cache hit takes 5 cycles without contention against the 7 allowed. The count starts at the edge
that launches the request from the slice's port register and ends at the edge that captures the response
in the slice's input register. The cycles are counted from the RTL and no run measures them. The stage
that ends at edge 2 is the top's worst setup path in flat timing (the row inside the top above).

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

The two spare cycles are kept for a stage that timing closure may need.

Read path
---------

Without contention, a read leaves the block on AR after the fourth edge counted from the one that launches
it from the slice's port register: the slice's read queue, the grant register, the register after the
base select and low add, and the AR output buffer. An R beat reaches the slice's input register at the
third edge counted from the one that samples it at the block port: the R port register, the response
broadcast register and the slice's input register. These counts are from the RTL, and no run measures
them. The throughput derivation in the Mittenwald-TLR Specification, section Throughput and latency, takes
the block's registers as about eight cycles of a tag's lifetime.


Clock insertion and skew
========================

Because the port budgets are counted from the mean clock arrival at the registers, the clock insertion
takes nothing from them, and the slice budgets above hold whatever the insertion. The top treats the
slice's insertion as the latency of the slice's clock pin and delays its own registers and the cache
macros' clock pins to match. The insertion is nevertheless budgeted at about 400 ps, with at most 150 ps
to a slice clock pin and at most 250 ps inside, and every register and macro of the top is balanced to it.
At the chip level the block's ports are timed from its clock pin and move with the insertion, so a short
tree keeps the port timing that the chip sees close to the budgets the block is built to. The budget
inside the slice was first 200 ps, but a gated register sits six buffer stages from the slice pin at 30 to
45 ps each.

Of the 70 ps of designed skew, 40 ps is the early arrival of every SRAM clock pin against its driving
registers, which saves the hold buffers of the SRAM inputs. The other 30 ps covers the mismatch between the
four slice trees and the top's register tree.

.. list-table:: Clock budget and measured insertion (ps)
   :header-rows: 1
   :widths: 27 13 9 31 20

   * - Segment
     - Budget
     - Limit
     - Measured
     - Run
   * - block clock pin to a slice clock pin, SS
     - at most 150
     -
     - 130.5, 130.0, 133.3, 115.7 for S0 to S3, after the tree on placement parasitics. Not reported on
       the routed top.
     - top-build-11, clock-tree stage
   * - slice clock pin to its registers, mean
     - 248.0 assumed by the top at SS (top-build-11), from 248.4 at the slice's port registers
       (slice-build-13)
     -
     - 242.2 at SS, 181.8 at TT, 148.3 at FF
     - slice-signoff-15
   * - slice clock pin to its registers, min and max at SS
     - at most 250
     -
     - 241.4 and 289.4, late arrivals with derates
     - slice-build-13, final clock report
   * - skew inside a slice, SS
     -
     -
     - 45.5
     - slice-signoff-15
   * - skew over the slice's port registers, SS
     -
     - 62.5
     - 19.6
     - slice-signoff-15
   * - slice SRAM clock pins against the slice's registers, SS
     - about 40 early
     -
     - mean 258.0 against 260.7, so 2.7 ps early on average
     - slice-build-13, final clock report
   * - cache macro clock pins against the top's core registers, SS
     - about 40 early
     -
     - 27.7 early (data macros) and 40.7 early (tag macro) against the registers' mean
     - clock-report-10
   * - block clock pin to every flop and SRAM clock pin
     - about 400
     - 600
     - at most 395.3 at SS, 249.3 at FF
     - clock-report-10
   * - skew over slice port registers, top registers and macros
     - at most 70
     - 100
     - 75.7 at SS, 46.0 at FF
     - clock-report-10
   * - skew, block-wide
     - at most 70
     - 100
     - 77.5 at SS, 46.0 at FF
     - clock-report-10

In sign-off the slice's mean insertion is within the 250 ps, but its latest registers are not. The leaf
nets of the gate copies that the global route detoured over M2 and M3 are routed again in the box of
their pins (from slice-build-10 on), and the block-wide skew (clock-report-10) and the clock-pin slew of
the slice's registers (at most 47.1 ps at TT in slice-signoff-15) meet their limits. The skew over slice
port registers, top registers and macros is within the limit but over its 70 ps budget at SS. Its
earliest pins are the port registers of ``u_slice3``, and the top's core registers alone spread over
57.4 ps.

The clock report gives insertion and skew per slice instance and per macro group, from the block clock
pin, without OCV derates. It is the hand-over's clock report (``clock_SS.txt`` and ``clock_FF.txt``).

.. list-table:: Clock report per instance and macro group (clock-report-10, ps, min / mean / max, skew)
   :header-rows: 1
   :widths: 30 10 30 30

   * - Group
     - Sinks
     - SS
     - FF
   * - ``u_slice0``
     - 7,678
     - 337.9 / 356.3 / 383.6, 45.6
     - 209.1 / 221.7 / 239.1, 29.9
   * - ``u_slice1``
     - 7,678
     - 337.4 / 355.8 / 383.0, 45.6
     - 208.7 / 221.2 / 238.6, 29.9
   * - ``u_slice2``
     - 7,678
     - 332.4 / 350.7 / 378.1, 45.7
     - 209.7 / 222.3 / 239.7, 30.0
   * - ``u_slice3``
     - 7,678
     - 317.8 / 336.1 / 363.5, 45.7
     - 206.9 / 219.4 / 236.8, 30.0
   * - slice SRAMs
     - 20
     - 320.8 / 348.4 / 366.3, 45.5
     - 211.7 / 222.9 / 227.0, 15.3
   * - slice port registers
     - 2,364
     - 319.6 / 349.8 / 377.1, 57.5
     - 209.2 / 221.7 / 238.0, 28.8
   * - cache data macros
     - 2
     - 337.0 / 337.4 / 337.9, 0.9
     - 216.4 / 216.8 / 217.2, 0.8
   * - cache tag macro
     - 1
     - 324.4
     - 204.8
   * - top core registers
     - 3,382
     - 337.8 / 365.1 / 395.3, 57.4
     - 203.3 / 221.6 / 249.3, 46.0
   * - ``reg_clk`` registers
     - 84
     - 160.5 / 170.1 / 183.5, 23.0
     - 102.8 / 108.3 / 116.1, 13.3


Static IR drop
==============

The 2.5% static drop (15.75 mV at 0.63 V) is shared between the levels, because their drops add. A slice has
0.5% and the top 2.0%. The slice's analysis takes its supply as ideal at its M6 supply pins.
The top's takes it at the bump points and takes each slice's current at the slice's supply pins. Macro
powers are the specification's. Sign-off runs the analysis at TT and gives each drop as a share of
0.70 V, so its millivolt figures below are larger for a share than the 0.63 V figures above.

.. list-table:: IR drop share and measured drop
   :header-rows: 1
   :widths: 14 22 24 24 16

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - slice
     - 0.5% (3.15 mV)
     - 0.231% (1.62 mV)
     - 0.338% (2.37 mV)
     - slice-signoff-15
   * - top
     - 2.0% (12.6 mV)
     - 1.430% (10.0 mV)
     - 0.943% (6.6 mV)
     - top-signoff-15

The bump plan behind the top's figures is given in the Mittenwald-TLR Integration Notes, section Supply.
