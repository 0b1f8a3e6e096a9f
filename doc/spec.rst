============================
Mittenwald-TLR Specification
============================

Mittenwald-TLR is the bitmask tile-list reader of the GPU. It reads the binner's three-level bitmask
trees from memory and feeds the four rasterizers, one triangle per cycle at most on each output. The
block is built in ASAP7 for an 800 MHz core clock at SS, 0.63 V and 100 C. It is one top level
(``tlr_top``) holding four instances of one hardened partition (``tlr_slice``, instances ``u_slice0``
to ``u_slice3``). Slice k drives triangle output k.

A bin-work descriptor names a group of 4 x 4 bins, its tree, a base-address set and the bins to read.
The dispatcher in the top assigns each requested bin to a slice. The slice walks the tree, tests the
coverage of every primitive against its bin, fetches the index triple of each hit and the three vertex
records it names, and emits the triangles of the bin in primitive order. Every read goes through the
top, which forms the address, caches root and middle masks, and is the block's only AXI4 read master.

Ports, formats, handshakes, the register map and the outcome of colliding requests are specified in the
Mittenwald-TLR Interface. Slice port budgets are in the Mittenwald-TLR Partition Budgets.


Data structures in memory
=========================

Each bin group has a tree at a 1 KiB-aligned base address (``tree_base``). Masks are 64-bit
little-endian words, four to a 32-byte line. Mask word w is the root for w = 0 and middle mask m for
w = m + 1. It lies at offset 8w, in line w >> 2 and lane w & 3 (bits 64 x lane + 63 down to 64 x lane of
the line). The 65 masks take 17 lines, and middle mask 63 is lane 0 of line 16. Root bit m marks middle
mask m as non-empty, and bit l of middle mask m marks leaf word (m, l) as non-empty.

Leaf word (m, l) is 32 bytes at ``tree_base + 1024 + 32 x (64m + l)``. Bits 16j + 15 down to 16j of the
word are the bin-coverage vector of primitive p = 1024m + 16l + j (j = 0 to 15), and bin b of the group is
covered when bit b of that vector is set. A tree therefore takes at most 129 KiB and is written sparsely,
and a primitive index is 16 bits.

.. list-table:: Records outside the tree
   :header-rows: 1
   :widths: 18 30 52

   * - Record
     - Address of its 32-byte beat
     - Content of the 64-bit lane
   * - index triple of primitive p
     - ``index_base + 32 x (p >> 2)``, lane p[1:0]
     - vertex0 [15:0], vertex1 [31:16], vertex2 [47:32], [63:48] zero and ignored
   * - vertex record v
     - ``vertex_base + 32 x (v >> 2)``, lane v[1:0]
     - x [23:0] and y [47:24] in 16.8 fixed point, z [63:48]

``index_base`` and ``vertex_base`` are 32-byte aligned, so the lane of a record is given by the low two bits
of its primitive or vertex number alone. The register file holds four sets of the two bases, and each
descriptor selects one set. Addresses are 40 bits and wrap modulo 2\ :sup:`40`.


Units
=====

.. list-table:: Top units (``tlr_top``)
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Function
   * - dispatcher ``tlr_dispatch``
     - Holds one descriptor in a register that also captures the tree base and the selected base set at
       acceptance. Starts it when its group tag is free and, for a flush, when every slice's count of bins
       in flight is zero and no miss entry is allocated. At the start it moves the bases into the group
       context of the tag, and a flush clears the cache's valid bits at the next edge. Assigns the set
       bins, lowest first, one a cycle, to the enabled slices in round-robin order, each against an
       assignment credit. Counts the bins in flight of each slice and of each group tag (up on assignment,
       down on the slice's ``done`` pulse), so a group context is free when its count is zero.
   * - read arbiter ``tlr_read_arbiter``
     - Keeps a four-entry mask-request queue and a four-entry read-request queue for each slice, pushed
       straight from the slice ports. Each cycle it grants one mask request into the cache's macro address,
       unless a fill holds the macros, and one read, each by its own round robin, and returns a credit to
       the slice for each pop. The cache's fills take part in the read round robin as a fifth source.
       Each round robin grants the lowest requester above the one it granted last, else the lowest
       requester, and after reset starts from requester 0, so a requester that was granted is not
       granted again while another waits.
       A granted read passes a grant register, then the base select and a 14-bit add of the low address
       bits, then a 21-bit carry increment into a two-entry AR output buffer. ``m_axi_arready`` only moves
       the buffer's read pointer, so no stall path starts at the port. R beats are registered at the port
       and routed by RID to the owning slice over the response broadcast bus or to the cache. Beats of
       sources 5 to 7 are dropped. ``m_axi_rready`` is 1 outside reset because every read has its
       destination reserved before its AR is sent.
   * - mask cache ``tlr_mask_cache``
     - Direct-mapped, 256 lines of 32 bytes, tags in one 256x32 macro, data in two 256x128 macros and valid
       bits in flops. One lookup or one fill write a cycle, four miss entries, and answers on the mask
       broadcast bus, as described under Mask-cache answer path.
   * - register port ``tlr_regs``
     - Four-phase request and acknowledge on ``reg_clk``, registers in the core domain, control, status,
       base sets, slice enables, error status and counters. The read word is held in the core and copied
       into a ``reg_clk`` register when the read is acknowledged.
   * - resets and test ``tlr_reset``
     - Reset synchronizers for ``rst_n`` on ``clk`` and on ``reg_clk`` and for ``reg_rst_n``, their
       test-mode bypass, one registered reset copy for each slice and for each top unit, and the
       asynchronously asserted resets that gate the block's handshake outputs and ``reg_ack``.

.. list-table:: Slice units (``tlr_slice``)
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Function
   * - walker ``tlr_walker``
     - Takes bins from the two-entry assignment queue. Requests the root and pops its set bits. For each
       it requests the middle mask and pops its set bits, sending one LEAF read for each. One mask request
       is outstanding at a time, and the next middle mask is requested while the current one's leaves are
       sent. The skip loop (find-first-set over 64 bits, clear the bit, select the child offset) closes in
       one cycle.
   * - leaf buffer (in ``tlr_walker``)
     - 32 slots in flops, allocated in tree order, filled out of order and consumed in order. A returning
       leaf word is reduced to the slice's own bin column (bit 16j + b for primitive j), so a slot is
       16 bits. An end marker after a bin's last leaf takes a slot and no read.
   * - coverage decoder ``tlr_decoder``
     - Tests ``PRIMS_PER_CYCLE`` primitives of the head leaf slot a cycle and compacts the hits, in order,
       into a hit queue of four rows. The newest hit is held until another hit or the bin's end marker
       arrives, so that it leaves with its last flag.
   * - reorder buffer ``tlr_rob``
     - 64 entries in a 64x64 1R1W macro (primitive index and index triple), valid bits in flops. Allocated
       in primitive order with one INDEX read per hit, filled out of order, one write a cycle, retired in
       order.
   * - vertex gatherer ``tlr_gather``
     - Holds two triangles, the one being gathered and the next retired one, and sends the three VERTEX
       reads of a triangle back to back. Triangle t owns records 3t to 3t + 2 of a ring of 510 records,
       and record r is in bank r mod 4 at row r div 4, so the ring holds 170 triangles and the three
       records of a triangle are always in three different banks.
   * - output stage ``tlr_output``
     - Reads the head triangle's three records from three banks in one cycle and emits it through a
       two-entry skid buffer whose output enable is driven by ``tri_ready``. Drains one triangle a cycle
       while its records are present. A record write takes its bank first and the read waits a cycle.
       While the skid buffer is full the staged triangle's banks are read again every cycle, so
       ``tri_ready`` never reaches a bank enable. A triangle's vertex slots are freed when it enters the
       skid buffer. Sends ``done`` with the group tag when a bin's last beat is accepted.
   * - read port ``tlr_read_port``
     - Holds 32 read tags, taken lowest free first, and a tag stays busy until its response data has been
       written. Sends one read a cycle against a credit and a free tag, with strict priority VERTEX, INDEX,
       LEAF, so the stages that free entries are never held up by the walker. Routes each response by its
       tag to its leaf slot, reorder entry or vertex slot.
   * - bin queue ``tlr_bin_queue``
     - Keeps the bin number and group tag of up to 32 bins of the slice, with one read pointer each for
       the reorder buffer, the gatherer and the output stage.

Every read of a slice has its destination (a leaf slot, a reorder entry or a vertex slot) reserved before
it is sent, and every response is accepted at once, so reads cannot deadlock. The slice registers its
reset once more, so it leaves reset one cycle after the top's units. The clock gates of a slice take
``scan_en`` or ``test_mode`` as their test enable, and those of the top take ``scan_en``.

Mask-cache answer path
----------------------

The compare stage of a lookup checks the line address against the four miss entries first, then against
the valid bit and the tag read from the macros:

#. A lookup whose line has a miss entry whose fill arrives in the same cycle is answered from that fill.
#. A lookup whose line has a miss entry otherwise joins the entry. A line with a miss entry is never read
   from the macros.
#. A lookup hits only when no entry holds its line and the valid bit and the tag match.
#. Any other lookup allocates the lowest free entry, which sends a single-beat fill with ARID {4, entry}.
   Two entries can hold lines of one index, and each is answered from its own beat.

A fill beat, good or failing, takes the lookup slot of its cycle, so a line is never read while it is
written. A good fill writes the tag, both data halves and the valid bit. The entry is released when its
fill arrives, and every slice that waits on it loads its word, or the error, from the fill beat into its
own 64-bit answer register. Hits go out on the broadcast register first, and the held answers take the
free cycles, one a cycle, lowest slice first. An error fill writes nothing and answers every waiting slice
with ``msk_error``, so the index keeps what it held and the next lookup of the line misses again.

Trial synthesis
---------------

``PRIMS_PER_CYCLE`` is a parameter of ``tlr_slice`` that the top never overrides, and 8 to 16 is
accepted. Trial synthesis (ORFS, ASAP7, worst-case corner, hierarchical, LVT with SLVT, no ABC adder
map) gives these counts of standard cells, macros aside.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Estimate (cells)
     - At 16
     - At 8
   * - ``tlr_slice``
     - 25,000
     - 25,748
     - 24,848
   * - top's own logic
     - 13,000
     - 18,456
     - 18,456
   * - block, four slices and the top
     - 113,000
     - 121,448
     - 117,848

``PRIMS_PER_CYCLE`` is set to 8, which comes nearest the estimate. The block stays about 4% over it at 8,
and the rest of the difference is not a matter of the parameter. The plan counted 0.13 um2 a cell,
while the mapped cells average about 0.18 um2 with scan, and most of a slice is the 170-triangle
output stage, the tag table and the response registers, which the parameter does not touch. The top's
own logic gave about 13,800 cells with Yosys's default mapping and 18,456 with the flow's settings for
800 MHz, so most of its excess is mapping for speed rather than function. At 8 primitives a
cycle the decoder still outruns a slice's share of the leaf reads: the workload run gives 969 read
beats per 1000 cycles at 8, against 970 at 16.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 34 22 12 20 12

   * - Instance group
     - Macro
     - Count
     - Wrapper
     - IR power
   * - slice vertex buffer, four banks of 128 records
     - fakeram7_128x64
     - 4 a slice, 16
     - ``tlr_sram_vertex``
     - 4 mW
   * - slice reorder buffer
     - fakeregfile_64x64
     - 1 a slice, 4
     - ``tlr_sram_rob``
     - 4 mW
   * - top mask-cache data (low and high half of a line)
     - fakeram_256x128
     - 2
     - ``tlr_sram_mask_data``
     - 9 mW
   * - top mask-cache tags
     - fakeram7_256x32
     - 1
     - ``tlr_sram_mask_tag``
     - 5 mW

There are 23 macros. Read data appears after the edge that samples the address with the enable at 1 and is
valid only in the following cycle, where it is captured. The kit's simulation models of the 256x128 and
256x32 macros OR a write into the old word, which a silicon SRAM does not do. A fill that replaces a valid
line of another tree would then corrupt its tag and data. The sign-off simulation corrects this, and any
other simulation must use plain-write models of these two macros. The project's own plain-write models of
fakeram7_128x64 and fakeregfile_64x64 are in ``tb/models/``. The Liberty views of the macros are
typical-only, so timing through them carries a 10% derate and every figure that depends on them is an
estimate. Clock gates (``tlr_clock_gate``, ICGx1_ASAP7_75t_L with its test enable) and synchronizers
(``tlr_sync``, two flops) also stand behind wrappers.

The mask cache is indexed by line-address bits 12:5. The tag macro holds address bits 39:13 (27 bits,
upper bits zero).


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Name
     - Kind
     - Value
   * - ``clk``
     - core clock, SDC clock ``clk``
     - 1.25 ns in ``func``, 10 ns in ``shift``
   * - ``reg_clk``
     - register-port clock, asynchronous to ``clk``
     - 10 ns in both modes
   * - ``rst_n``
     - core reset and AXI ARESETn, active low, asynchronous assertion at the pin
     - synchronized in the top, sent to each slice as a registered synchronous reset, and synchronized
       in the ``reg_clk`` domain for the register-port acknowledge
   * - ``reg_rst_n``
     - register-port reset, active low, timed as a register-port input
     - synchronized in the ``reg_clk`` domain
   * - ``test_mode``, ``scan_en``
     - test controls
     - 0 and 0 in ``func``, 1 and 1 in ``shift``

Uncertainty is 40 ps for setup and 8 ps for hold in both modes, and hold is also checked at FF. ASAP7's
scan flops have no asynchronous reset, so every functional register resets synchronously and only the
reset synchronizers use asynchronous-clear flops. Because a synchronous reset needs a clock edge, every
``tlr_clock_gate`` opens while its local reset is asserted. ``test_mode`` bypasses every reset
synchronizer. The behaviour of each reset alone is given in the Mittenwald-TLR Interface, section Resets.


Floorplan
=========

The areas and dimensions in this section are planned estimates from the cell-count estimate at 0.13 um2 a
cell (scan flops included) and the kit's macro outlines. The flow sizes the outline from the synthesized
netlists, and its figures replace these. The 52% starting utilization of the L is never adjusted.

Outline and area
----------------

The outline is the core's bounding box W x H without its northeast quarter, which belongs to the tiling
front end and the L2 port. Its content is 113,000 cells at 0.13 um2 (14,690 um2) and the 23 macros
(16 x 361.2 + 4 x 234.1 + 2 x 1,404.5 + 351.1 = 9,875 um2), together 24,565 um2. At 52% the L is therefore
47,240 um2 and the bounding box 62,990 um2.

Slices
------

A slice holds 25,000 cells (3,250 um2), four vertex banks (1,445 um2) and the reorder-buffer macro
(234 um2), together 4,930 um2. The slices run denser than the block average, up to 62% at floorplan,
because the top needs its area for the routing band. At 62% a slice is 7,950 um2, and it is set to
88.45 x 89.91 um (1,638 sites by 333 rows). The nearly square aspect keeps the northwest arm wide
enough for the cache macros and leaves the slice room for the 2 x 2 vertex block beside the output stage.

Band and strip
--------------

The band over S2 and S3 is a routing corridor. About 400 wires to S3 and to S2's east half cross it
horizontally: the two broadcast buses (327 bits), S3's own interface ports and those of S2 that enter east
of the notch corner. Its width is set from a track count, at 70% of the horizontal tracks left after the
top router's layer adjustments, not from area. M2 has seven tracks in each 0.27 um row, one of them under
the follow-pin rail, so 22.2 signal tracks a micron, and its adjustment is 50% because the band's own
repeaters and response pipeline need it for pin access. M4 has 20.8 and M6 15.6 tracks a micron, each
adjusted by 25%. That leaves 11.1 + 15.6 + 11.7 = 38.4 tracks a micron, or 26.9 wires at 70%, so 400 wires
need 14.9 um. The band is 16 um, where they use 65% of the adjusted tracks. The band under S0 is twice
that (32 um) because the notch edge stands at half the height.

With H = 2 x 89.91 + 32 = 211.8 um, the bounding box area gives W = 297.4 um. The south row needs
5 + 3 x 88.45 + 2 x 12 = 294.4 um, so 3.0 um of top area is left east of S3. The strip east of S0 is
W/2 - 5 - 88.45 = 55.2 um wide. The top as a whole (15,430 um2) holds 4,850 um2 of content, about 31%.

.. list-table:: Regions (planned estimates, lower-left corners in um from the core origin)
   :header-rows: 1
   :widths: 22 40 14 24

   * - Region
     - Place
     - Orientation
     - Lower-left corner
   * - S1 (``u_slice1``)
     - southwest corner, behind a 5 um west margin
     - R0
     - (5.00, 0.00)
   * - S2 (``u_slice2``)
     - south edge, east of S1 across a 12 um channel
     - R0
     - (105.45, 0.00)
   * - S3 (``u_slice3``)
     - south edge, east of S2 across a 12 um channel
     - R0
     - (205.90, 0.00)
   * - S0 (``u_slice0``)
     - west edge, north end, behind the 5 um west margin
     - MX
     - (5.00, 121.91)
   * - band
     - between the slices' north edges and the notch (16 um), 32 um under S0
     -
     - (0.00, 89.91)
   * - strip
     - northwest arm east of S0, along the notch's west edge
     -
     - (93.45, 105.91)
   * - notch (excluded)
     - northeast quarter of the bounding box
     -
     - (148.68, 105.91)

The 5 um margin along the west edge holds the port buffers and reset gates of S0 and S1. Channels between
partitions are at most 12 um. S0 is mirrored (MX), so its north-edge pins face S1's across the 32 um band
and the two slices share one clock tap and one pipeline region.

The flow sets the band from the wires that the top's global route takes across the band's worst cut (560,
counted as 575 with a margin). Where the L at 52% is then narrower than the south row with two 12 um
channels, both channels are narrowed, never below 10 um, and the band keeps its width. With the routed
slice (80.0 x 126.4 um) the band is 20.5 um and the channels are 11.07 um.

Pins
----

In the slice LEF the interface and clock pins are on the north edge, the clock pin in its middle, and the
triangle pins on the lower third of the west edge. S0 and S1 put their triangle pins on the block's west
edge across the 5 um margin. S2 and S3 put theirs into the 12 um channel to their west, and the top routes
them about 30 um down to south-edge pins at the channel's end, spread over M3, M5 and M7. The AXI pins are
on the notch's west edge beside the strip. The bin-work pins are at the west end of the notch's south edge,
next to the inner corner and the dispatcher, so their wires stay out of the band. The clock and reset pins
are on the notch's south edge at the inner corner. The register-port and test pins are on the south edge
under S1 on M7 and are routed over S1 to the band. Edges and budgets of every block port are listed in the
Mittenwald-TLR Integration Notes. Partitions route on M1 to M6 and the top on M2 to M7. M8 and M9 carry
only power.

Macro placement
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Macros
     - Place
     - Orientation
   * - vertex banks (each slice)
     - 2 x 2 block of 33.4 x 43.2 um on the slice's south edge, east of the output stage and the triangle
       pins, two columns back to back with their pins facing the logic on either side, 2 um halo
     - west column R0, east column MY
   * - reorder buffer (each slice)
     - upright at mid height in the east half, between the decoder, which sits under the response pins,
       and the gatherer, 2 um halo
     - R0, pins facing west into the logic
   * - mask-cache data (strip)
     - two columns against the north edge, the east one against the notch, with their pin edges facing a
       common channel that holds the cache logic, 2 um halo
     - west MY, east R0
   * - mask-cache tags (strip)
     - at the south end of the common channel, next to the inner corner, 2 um halo
     - MY, pins toward the corner

The kit's macros have all their signal pins on the west edge in R0. The two data macros take 33.4 um of
the strip's 55.2 um width and leave a channel of about 20 um between their pin edges. The data macros
(84 um tall) stand against the north edge, and the tag macro (8.4 x 42 um) stands at the channel's south
end next to the inner corner.


Clocking
========

The clock pin is on the notch's south edge at the inner corner, about 17 um from S2's clock pin and about
115 um from those of S0, S1 and S3. The top's tree is a placed trunk from the root to four taps:

* west, in the band under S0, for S0 and S1
* center, for S2, whose branch is padded to match the others
* east, in the band over S3, for S3
* strip, for the cache macros and the strip's registers

Each slice builds its own tree, and the top treats its insertion as the latency of the slice's clock pin.
The top's own registers hang on a register tree delayed to the same arrival, and the cache macros hang on
that tree, not on a macro tree of their own.

.. list-table:: Clock budget at SS
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Budget
   * - block pin to a slice clock pin
     - at most 150 ps
   * - slice clock pin to its flops and macros
     - at most 250 ps
   * - insertion to every flop and SRAM clock pin (limit 600 ps)
     - about 400 ps
   * - designed skew, slice port registers against top registers and macros included (limit 100 ps)
     - at most 70 ps
   * - SRAM clock pins against the registers that drive them
     - about 40 ps early

The fakeram inputs need 50 ps of hold at every corner, which would cost about five buffers on each of
about 2,050 SRAM inputs. Every SRAM clock pin is therefore taken about 40 ps earlier than its driving
registers, inside the skew budget, which also helps the read path. The reasons for the insertion budget
are given in the Mittenwald-TLR Partition Budgets, section Clock insertion and skew. Insertion delay and
skew are reported per slice instance and per macro group at SS and FF. Flat timing across both levels with
extracted parasitics of each is the reference for hold and skew.

The slice's tree was first budgeted at 200 ps. Each buffer stage costs 30 to 45 ps at SS, and a gated
register sits six stages from the slice pin (root, stem, trunk, gate, gate driver and the register's own
clock pin), so no tree of the slice came under about 225 ps. The budget inside the slice is therefore
250 ps, and the block's insertion target is about 400 ps.

Slice clock tree
----------------

The slice's tree is built by the project's own script before the tree builder runs, so that gated and free
registers sit at the same depth. Every clock gate is moved to the center of its registers and drives one
BUFx16f beside it. Free registers hang on BUFx12 leaf drivers, which are gathered by BUFx12 branch drivers.
The gates join the tree one level above the branch drivers, because a gate and its driver take the time of
a branch and a leaf driver. Every branch whose registers arrive more than 8 ps ahead of the 75th percentile
is padded with BUFx2 stages. Each SRAM clock pin gets a BUFx12 of its own, tapped onto the tree net that
arrives about 40 ps ahead of the registers. Clock wires are estimated on M5, and every tree buffer is LVT.

Top clock tree
--------------

The tree builder builds only the tree of the top's own registers and clock gates. The slices' and cache
macros' clock pins are taken off the clock net before it runs and are joined afterwards to the placed trunk:
a BUFx16f root at the clock pin, a register tap ahead of the register tree, three slice taps (west between
S0 and S1, center at S2, east at S3) and a cache tap in the strip. Each branch is padded with BUFx4
buffers beside its tap until it meets its target. The slice pins are brought to the top registers' mean
arrival less the slice's insertion, and the cache macro pins about 40 ps ahead of the registers.


Power grid
==========

Slices have M1 and M2 follow-pin rails and M5 and M6 straps, with their supply pins on M6. The top drops
M7 straps onto them and onto its own rows, and carries M8 and M9 straps. The width, pitch and utilization
of each top layer are sized against the IR limit while sparing signal tracks, by the per-layer method of
"Hetero-3D: Maximizing Performance and Power Delivery Benefits of Heterogeneous 3D ICs", section 2.3.

The supply is assumed to enter from flip-chip bumps on a 40 um pitch per rail over the L, with a VDD and a
VSS bump over each macro group. Each bump is given to the IR analysis as points spread over its pad. M8 and
M9 are sized against the peak current density, which is over the cache macros (23 mW, 36.5 mA, in about
42 x 84 um, or 6.5 W/mm2), not against the average.

The drop analysis takes the current of a macro or slice at the centre of each of its supply pins, so the
grid must carry it off there. Over each slice the top's M7 straps (0.288 um) stand 5.4 um apart per rail,
half the top's own pitch at the same share of the layer. Over the cache macros and their halos a grid of
their own doubles the top's M5, M6 and M7. M8 and M9 take 29% of each layer per rail (1.6 um straps,
5.6 um apart).

The 2.5% static drop (15.8 mV at 0.63 V) is divided between the levels because their drops add: 0.5%
(3.2 mV) inside a slice and 2.0% (12.6 mV) in the top. Macro powers for IR are 4 mW per 128x64 or 64x64
macro, 9 mW per 256x128 and 5 mW per 256x32.


Vt policy
=========

LVT is the primary Vt and is used for flops and clock buffers. SLVT is used on critical paths and
stays under 35% of cells. RVT is used only if leakage recovery calls for it. The walker's skip loop is
the longest slice path, and the arbiter's address add and the cache's tag compare are the longest top
paths. Each is pipelined as described under Units.


Scan
====

Scan uses SDFHx1, whose QN output inverts every chain. Each chain stays in one clock domain. A slice has
four chains stitched by location inside the slice, and the top has four core chains and one ``reg_clk``
chain, 21 in all. Chain 4k + c is chain c of slice k, chains 16 to 19 are the top's core chains and chain
20 is the ``reg_clk`` chain. Shift runs at 100 MHz in mode ``shift``, where every scan port has 40% of the
period. The RTL ties ``scan_out`` low and the flow stitches the chains.


Throughput and latency
======================

A slice emits at most one triangle a cycle and the block accepts one read beat a cycle. The stated
throughput is one read beat a cycle for memory round trips up to 100 cycles with all four slices busy.

Read tags
   A slice holds a tag from sending a read until its response data is written. The block's own
   registers add about 8 cycles to a 100-cycle round trip (four on the way out, four on the way back, a
   planned estimate), so a tag is held for about 108 cycles. Four slices with 32 tags each keep
   4 x 32 / 108 = 1.19 beats a cycle in flight, more than the one beat the port accepts.

Leaf slots
   In a phase with almost no hits nearly every beat is a LEAF read. A leaf slot is then held for about
   the tag's 108 cycles, because the decoder frees a slot without hits within a cycle of its arrival. With
   32 slots a slice, 4 x 32 / 108 = 1.19 beats a cycle again exceeds one. Sixteen slots would give 0.59.

Mask hits
   A mask-cache hit takes 5 cycles without contention, from the edge that launches the request from the
   slice's port register to the edge that captures the response in the slice's input register. Each of
   the five edges ends one register stage, listed in the Mittenwald-TLR Partition Budgets. The 7 cycles
   allowed leave two for a stage that timing closure may need.

Reorder buffer
   A reorder entry is held from its hit to its retirement, so the entries waiting on INDEX reads are at
   most the slice's 32 tags. The other 32 of the 64 entries absorb the retirement stalls of triangle
   back-pressure.

Vertex slots
   Four banks of 128 records hold 512 records, of which the gatherer uses 510 as a ring of 170
   triangles. At most 32 records are on their way at once (the tags), and the rest buffer triangles that
   wait for ``tri_ready``.


Verification plan
=================

The specification and a Python reference model (``model/``) come before the RTL. Two Murphi models run by
``make model`` outside CI, at the smallest size at which requests collide.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Model
     - Checks
   * - ``model/read_protocol.m``
     - credits, tags, out-of-order returns, the three in-order retire points, group contexts, deadlock
   * - ``model/mask_cache.m``
     - the lookup and fill pipeline cycle by cycle: a lookup of a line in fill, merged misses, an error
       fill, a flush against assignments and fills in flight

Every counterexample becomes a bench case. The self-checking top-level testbench compares all four
outputs and the register reads with the reference model and is written from this specification by an
engineer other than the RTL's author. It has at most 12 runs taking under 40 s together.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``test=workload``
     - sustained traffic on sparse trees at a 100-cycle memory round trip, with a phase of almost no hits,
       printing ``FIGURE read_beats_per_kcycle``, held to at least 900 in every phase. Gives the activity
       for power.
   * - ``test=random`` (two seeds)
     - random latency and out-of-order returns, a 60-cycle round-trip case, ``tri_ready`` toggled every
       cycle and dropped at random on all four outputs, all slices contending
   * - ``test=groups``
     - back-to-back descriptors with different base sets and group tags, two descriptors with the same
       tag, and a base set rewritten while a descriptor that selected it is in flight, all under triangle
       back-pressure
   * - ``test=flush``
     - a one-bin descriptor, a flush on the next cycle, the tree rewritten after the bin's last beat, then
       the same tree again
   * - ``test=errors``
     - read errors on ROOT and MID fills and on LEAF, INDEX and VERTEX reads, two slices on one group, a
       later lookup of an error line
   * - ``test=error_count``
     - the error count driven into saturation by INDEX reads that fail on every line (66,047 error beats),
       with ERROR_STATUS compared after each descriptor, at 0xFF00 and 0xFFF0, on the step into 0xFFFF,
       after 256 more errors, and again from 0 after COUNTER_CLEAR
   * - ``test=core_reset``
     - ``rst_n`` alone, dropped at random points within a cycle in mid-traffic, with a monitor that fails
       any handshake in reset and an access on every port in the first cycle after the reset ends
   * - ``test=reg_core_reset``
     - a register write and an ID read in turn, each cut by ``rst_n`` falling 20 to 40 ns after ``reg_req``
       rises (steps of 0.625 ns) for 8 cycles, with a monitor that fails any rise of ``reg_ack`` while
       ``rst_n`` is low and checks of the read word and of the written register after the release
   * - ``test=reg_reset``
     - ``reg_rst_n`` alone in mid-access, the same monitor, and an access in the first ``reg_clk`` cycle
       after the reset ends
   * - ``test=regs``
     - every register and field (base bits 4:0 read 0), unmapped addresses, and register accesses during a
       core reset
   * - ``test=edges``
     - full masks, bit 63 alone, empty bins, a zero bin mask, a long back-pressure hold, two-bit roots on
       every sibling pair of the root finder, and the three VERTEX reads of a triangle with only tag 0 and
       one group of four tags free, which must leave back to back in vertex order

The slices are tested where they stand, inside the top. The project's own scripts cover the rest: a scan
shift simulation through every chain, a short four-state simulation (Icarus) in which no control output
is unknown after reset, a timed gate-level simulation (Icarus, SDF of each corner) of the register port
on the routed top's netlist, with ``rst_n`` falling at every picosecond from 100 ps after to 500 ps before
the edge that acknowledges a read, flat timing across both levels, skew and insertion per instance and macro group,
the hold-buffer area (under 10% of cell area), the SLVT share, and the floorplan rules in CI
(``flow/check/floorplan_top`` and ``flow/check/floorplan_slice``: outline, L utilization, channels, pin
sides and density, macro orientation and halos, band track use, chains and routing layers). Sign-off
checks the testbench on RTL and netlists, equivalence, clock-domain crossings, timing in both modes at
both corners, IR drop, DRC and LVS.


Decisions from model checking
=============================

Both models were run by ``make model`` with rumur, compiled with ``-O2 -mcx16`` and run with 8 threads,
at the smallest size at which requests collide. Neither found an error.

.. list-table::
   :header-rows: 1
   :widths: 20 36 12 12 6 14

   * - Model
     - Size
     - States
     - Rules fired
     - Time
     - Result
   * - ``model/read_protocol.m``
     - 2 slices with 2 tags, 2 leaf slots, 2 reorder entries and 2 triangles of vertex slots each, 2 group
       tags and base sets, 3 descriptors, one failing read of any kind
     - 5,634,994
     - 22,844,454
     - 31 s
     - no error, 14 of 14 covers hit
   * - ``model/mask_cache.m``
     - cycle by cycle, 2 slices, 2 cache indexes, 3 lines, 2 miss entries, 3 descriptors, one rewrite
     - 957,861
     - 1,796,224
     - 43 s
     - no error, 9 of 9 covers hit, liveness holds

The read-protocol model was cut to one VERTEX read per triangle instead of three. With two it passed in
186 s on an idle machine but ran past five minutes under load. It also leaves out the cache's own timing
(the cache answers in any order), resets, the register port, zero masks, flush descriptors and
SLICE_ENABLE. Its deadlock check is rumur's check for states without a successor, and because every rule
advances the finite workload the state graph has no cycle, so every state can finish. rumur's liveness
check was run on the first descriptor alone (37,172 states), because the full model is too large for it.

The mask-cache model leaves out a fourth descriptor, with which its liveness check does not finish, more
than one rewrite, the data lanes (a line carries only a version) and the rest of the slice. Its slices ask
for the next mask and send their last beat at the earliest edge, where the flush and rewrite races are
tightest.

The models settled the following points of the design:

* The software rule for rewriting a tree (Mittenwald-TLR Interface, section Tree rewrite) is the one
  under which the mask-cache model finds no stale answer. A flush descriptor with bins, sent before the
  rewrite, does not protect a later read of the tree, because its bins fill the cache again.
* Merged requesters are answered from the fill beat through their answer registers. A first version
  looked the line up again after the fill, which needed each miss entry to keep its index until its last
  requester had hit. Without that, two misses on one index filled on consecutive edges evicted each other.
* A lookup that meets its own line's fill in the compare cycle is answered from that fill. Otherwise it
  joins an entry that is released at that edge and is never answered.
* The flush's condition that no miss entry be allocated follows from the bins-in-flight counts, because
  an entry is released before its requesters are answered. The model checks this as an invariant, and a
  copy without the condition passes. The condition is kept as a second one.

Faulty copies of the models gave these results, so each check has been seen to fail:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Fault
     - Report
   * - descriptor starts while its group tag is busy
     - mask read from another group's tree
   * - read credit returned at the push
     - read credits not conserved
   * - R beat delivered twice
     - response for a free tag
   * - flush without the bins-in-flight counts (review case R5)
     - stale mask data
   * - flush descriptor with bins taken as the flush before a rewritten tree
     - stale mask data
   * - no same-cycle answer for a lookup that meets its fill
     - waiting slice not held
   * - flush without the miss-entry condition
     - no error, the condition is implied

The traces became these testbench cases:

.. list-table::
   :header-rows: 1
   :widths: 78 22

   * - Case
     - Run
   * - a one-bin descriptor, a zero-mask flush on the next cycle, the tree rewritten after the bin's last
       beat, then the same tree again
     - ``test=flush``
   * - a flush descriptor whose own bins read a tree, the tree rewritten after their last beats, and a
       flush again before the tree is read
     - ``test=flush``
   * - the root line's fill returned in the cycle in which a second slice's lookup of that line compares,
       once good and once with DECERR
     - ``test=errors``, ``test=random``
   * - two trees 8 KiB apart (one cache index) walked by two slices, their fills returned on consecutive
       cycles in both orders
     - ``test=random``
   * - a group tag reused with another base set while INDEX and VERTEX reads of the earlier descriptor
       are out
     - ``test=groups``


RTL freeze
==========

The RTL is frozen from commit 0f406d9, the register-port change that the first placed top called for
(``reg_rdata`` from a ``reg_clk`` register). Any later RTL change needs a reason from a report, a review
or a failing test, and its commit names that reason.
