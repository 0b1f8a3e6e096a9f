========================
Mittenwald-TLR Interface
========================

The block takes bin-work descriptors from the tiling front end, reads trees, index triples and vertex
records through one AXI4 read master, and emits triangles on four outputs. A register port on its own
clock configures it and reports status, errors and counts. Every interface except the register port is
on ``clk``. This document gives what is seen at the block's ports and at the slice boundary, which is
everything the testbench checks.


Block ports
===========

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously, also the AXI ARESETn
   * - ``reg_clk``
     - in
     - 1
     - register-port clock, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register-port reset, active low
   * - ``test_mode``
     - in
     - 1
     - 1 in scan shift and capture, bypasses every reset synchronizer
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21
     - chain 4k + c is chain c of slice k, 16 to 19 the top's core chains, 20 the top's ``reg_clk`` chain
   * - ``bin_valid``, ``bin_ready``
     - in, out
     - 1
     - bin-work handshake
   * - ``bin_data``
     - in
     - 64
     - bin-work descriptor
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1
     - AXI read address handshake
   * - ``m_axi_araddr``
     - out
     - 40
     - beat address, bits 4:0 zero
   * - ``m_axi_arid``
     - out
     - 8
     - {source[2:0], tag[4:0]}
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1
     - AXI read data handshake
   * - ``m_axi_rdata``
     - in
     - 256
     - read beat
   * - ``m_axi_rid``
     - in
     - 8
     - ARID of the read the beat answers
   * - ``m_axi_rresp``
     - in
     - 2
     - OKAY and EXOKAY are good, SLVERR and DECERR (bit 1 set) are errors
   * - ``tri<k>_valid``, ``tri<k>_ready``
     - out, in
     - 1
     - triangle handshake of output k (k = 0 to 3)
   * - ``tri<k>_data``
     - out
     - 216
     - triangle beat of output k
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1
     - four-phase register handshake
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32
     - write data, read data

ARLEN = 0, ARSIZE = 5 (32 bytes) and ARBURST = INCR are implied and are not ports, nor are the other
optional AR signals and RLAST.


Bin work
========

A descriptor is transferred on an edge of ``clk`` at which ``bin_valid`` and ``bin_ready`` are both 1.
The sender holds ``bin_valid`` and ``bin_data`` stable until the transfer.

.. list-table:: ``bin_data``
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``flush``
     - clear the mask cache before the descriptor's bins
   * - 62:61
     - ``base_set``
     - base-address set s of the registers
   * - 60:59
     - ``group_tag``
     - tag of the group, carried on every triangle beat
   * - 58:43
     - ``bin_mask``
     - bit b requests bin b of the group
   * - 42:30
     - reserved
     - ignored, written 0 by software
   * - 29:0
     - ``tree_base``
     - address bits 39:10 of the tree

The dispatcher holds one descriptor and ``bin_ready`` is 0 while it is held, from acceptance until its
last bin is assigned. At acceptance the tree base and the two bases of the selected set are captured in
the descriptor register, and they are moved into the group context of the descriptor's tag when it
starts. Every address of its reads is formed from that copy, so rewriting the base set after acceptance
never affects the descriptor. A held descriptor starts when its group tag is free, that is when every bin
of earlier descriptors with the same tag is done. A descriptor with ``flush`` = 1 starts only when, in
addition, no slice has a bin in flight and no miss entry is allocated. It then clears every valid bit of
the mask cache in one cycle. The bins of a started descriptor are assigned lowest set bin first, one a
cycle, each to the next enabled slice in round-robin order that has an assignment credit. Which slice
receives which bin is not specified, and the testbench accepts any enabled slice. With no slice enabled,
bins wait.

A descriptor with ``bin_mask`` = 0 and ``flush`` = 0 is accepted, waits for its group tag and copies its
bases like any other, and produces no read and no beat. A flush descriptor with ``bin_mask`` = 0 only
flushes.

Tree rewrite
------------

The mask cache keeps root and middle masks across descriptors, so software must follow this rule when it
rewrites a tree in memory. It rewrites a tree only after the last beat of every accepted bin of that tree
has left the block. The next descriptor with bins that reads the tree must then either have ``flush`` = 1
or follow a flush descriptor sent after the rewrite. The flush may be left out only when the last
descriptor sent before the rewrite was a flush with a zero ``bin_mask``. A flush descriptor with bins,
sent before the rewrite, does not serve for this, because its own bins fill the cache again after it has
cleared. A tree rewritten against this rule can be read in either version.


AXI4 read master
================

Every read is a single 32-byte beat. Once ``m_axi_arvalid`` is 1, it, ``m_axi_araddr`` and
``m_axi_arid`` stay stable until ``m_axi_arready`` is 1. At most one AR transfer occurs a cycle.
``m_axi_rready`` is 1 whenever the core is out of reset, and R beats may return in any order.

.. list-table:: Reads and their addresses
   :header-rows: 1
   :widths: 14 34 52

   * - Kind
     - ARID
     - ``m_axi_araddr``
   * - mask fill
     - {4, miss entry 0 to 3}
     - ``tree_base + 32 x line``, line 0 to 16
   * - LEAF
     - {slice, tag 0 to 31}
     - ``tree_base + 1024 + 32 x (64m + l)``
   * - INDEX
     - {slice, tag 0 to 31}
     - ``index_base + 32 x (p >> 2)`` for primitive p
   * - VERTEX
     - {slice, tag 0 to 31}
     - ``vertex_base + 32 x (v >> 2)`` for vertex v

The three VERTEX reads of a triangle are sent in the order vertex0, vertex1, vertex2.

Sources 5 to 7 are never used. A tag is held from its AR until its R beat, so no two outstanding reads
carry the same ARID. Every R beat must answer an outstanding ARID. A beat whose RID has source 5 to 7
answers no read and is dropped, although it is counted in READ_BEATS and, if it carries an error, as a
slice read error. A beat with SLVERR or DECERR is an error and its data is ignored (see Errors).


Triangle outputs
================

Output k is driven by slice k. A beat is transferred on an edge at which ``tri<k>_valid`` and
``tri<k>_ready`` are both 1. Once ``tri<k>_valid`` is 1, it and ``tri<k>_data`` stay stable until the
transfer. ``tri<k>_ready`` may change in any cycle.

.. list-table:: ``tri<k>_data``
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 215
     - ``last``
     - final beat of the bin
   * - 214
     - ``empty``
     - the beat carries no triangle
   * - 213:212
     - ``group_tag``
     - from the descriptor
   * - 211:208
     - ``bin``
     - bin number b in the group
   * - 207:192
     - ``primitive``
     - primitive index p
   * - 191:128
     - ``vertex2``
     - vertex record as in memory (x [23:0], y [47:24], z [63:48])
   * - 127:64
     - ``vertex1``
     - vertex record
   * - 63:0
     - ``vertex0``
     - vertex record

Each assigned bin produces, on the output of its slice, one beat for each primitive that covers the bin,
in increasing primitive order, the final one with ``last`` = 1. A bin with no hit produces exactly one
beat with ``empty`` = 1, ``last`` = 1, primitive 0 and vertices 0. Every beat, empty ones included,
carries the group tag and bin number of its bin. The bins on one output come in the order in which they
were assigned to that slice. The order of bins across outputs is free. While one descriptor per group tag
is in flight, (``group_tag``, ``bin``) names one bin uniquely.


Register port
=============

The register port is a four-phase handshake on ``reg_clk``:

#. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata``, then sets ``reg_req`` to 1, and keeps the
   three stable while ``reg_req`` is 1.
#. The block performs the access and sets ``reg_ack`` to 1. After a read, ``reg_rdata`` is valid and
   stable while ``reg_ack`` is 1.
#. The host sets ``reg_req`` to 0.
#. The block sets ``reg_ack`` to 0, and the host may then start the next access.

``reg_req`` crosses into ``clk`` through two flops. The core performs the access and holds a done flag,
which crosses back through two ``reg_clk`` flops. The acknowledge also waits for the core reset's own
synchronizer on ``reg_clk``, which clears as ``rst_n`` falls and sets on the second ``reg_clk`` edge after
the release. A done flag from before a core reset has left its synchronizer by then, so it never raises
``reg_ack``. The request flop, the ``reg_ack`` flop and the register that drives ``reg_rdata`` run on one
gated ``reg_clk``. Only the enable of that clock gate depends on the core reset, and their next values
depend on ``reg_clk`` flops alone, so the three take the same decision at every edge. A new request
is taken only once the done flag of the previous one has been seen low. A read loads its word into a core
register before the done flag is set, and the core holds that register until the next read, so the word
needs no synchronizer. In the ``reg_clk`` cycle in which ``reg_ack`` rises for a read, the word is copied
into the ``reg_clk`` register that drives ``reg_rdata``. ``reg_rdata`` therefore changes only when a read
is acknowledged and holds that word, through writes and core resets, until the next read is acknowledged.
It is 0 after a register-port reset. The number of cycles an access takes is not specified.
``reg_clk`` may stop while ``reg_req`` and ``reg_ack`` are both 0. A write has taken effect in the core when
``reg_ack`` rises.

``reg_rst_n`` is timed with the other register-port inputs. Its fall reaches ``reg_ack`` through the
reset synchronizer's asynchronous clear, and that path is held to the 2 ns that the 4 ns input and output
budgets leave of the ``reg_clk`` period, so a reset asserted within the input budget shows ``reg_ack`` at
0 at the next ``reg_clk`` edge. The release passes the two-flop synchronizer.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 12 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x544C5201
     -
   * - 0x004
     - CONTROL
     - RW
     - 0x0000000F
     - [3:0] SLICE_ENABLE, bit k enables slice k. [8] COUNTER_CLEAR, writing 1 clears every counter,
       reads 0.
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] busy (a bin in flight or a descriptor held). [7:4] slice k has bins in flight. [11:8] group
       tag g in use (a bin of tag g in flight, or the started descriptor with tag g being assigned).
       [12] flush pending (a held flush descriptor not yet started).
   * - 0x00C
     - ERROR_STATUS
     - W1C, RO
     - 0
     - [0] mask fill error, W1C. [1] slice read error (LEAF, INDEX or VERTEX), W1C. [15:8] RID of the
       first error seen while bits 1:0 were both 0, RO. [31:16] error count, saturating at 0xFFFF, RO.
   * - 0x010
     - ERROR_ADDR_LO
     - RO
     - 0
     - byte address bits 31:0 of the 32-byte line of the first mask fill error seen while ERROR_STATUS
       bit 0 was 0. [4:0] read 0.
   * - 0x014
     - ERROR_ADDR_HI
     - RO
     - 0
     - [7:0] line address bits 39:32
   * - 0x020 + 0x10s
     - INDEX_BASE_LO[s]
     - RW
     - 0
     - [31:5] ``index_base`` bits 31:5 of set s (s = 0 to 3). [4:0] read 0.
   * - 0x024 + 0x10s
     - INDEX_BASE_HI[s]
     - RW
     - 0
     - [7:0] ``index_base`` bits 39:32
   * - 0x028 + 0x10s
     - VERTEX_BASE_LO[s]
     - RW
     - 0
     - [31:5] ``vertex_base`` bits 31:5. [4:0] read 0.
   * - 0x02C + 0x10s
     - VERTEX_BASE_HI[s]
     - RW
     - 0
     - [7:0] ``vertex_base`` bits 39:32
   * - 0x080
     - BINS_DONE
     - RO
     - 0
     - bins finished (``done`` pulses of all slices)
   * - 0x084
     - TRIANGLES
     - RO
     - 0
     - beats accepted on all four outputs, empty beats included
   * - 0x088
     - READ_BEATS
     - RO
     - 0
     - R beats accepted
   * - 0x08C
     - CACHE_HITS
     - RO
     - 0
     - mask lookups answered from a valid line
   * - 0x090
     - CACHE_MISSES
     - RO
     - 0
     - mask lookups that missed, merged lookups included

Unlisted addresses and unlisted bits read 0, and writes to them and to read-only fields are ignored.
The counters at 0x080 to 0x090 are 32 bits and wrap. COUNTER_CLEAR clears them and the error count, and an
event in the cycle of the clear is not counted.

The following values depend on the timing of the slices and the memory. Beyond what is stated here they
are not specified, and the testbench does not compare them:

* CACHE_HITS and CACHE_MISSES each depend on which lookups merge, and a lookup that meets the fill of its
  own line may count as either. Their sum is exactly the number of mask requests, which is
  1 + popcount(root) for each bin, or 1 for a bin whose ROOT read fails.
* READ_BEATS depends on the number of mask fills, because merged misses share one fill.
* The error count depends on the number of mask fills once a mask fill has failed.
* The RID in ERROR_STATUS depends on which error beat arrives first when more than one read can fail.
* ERROR_ADDR depends on the order of the failing fills once two different lines have failed.

Software writes a base set completely, and sees ``reg_ack`` of the last write, before it sends a
descriptor that selects the set. A change of SLICE_ENABLE applies to bins assigned after the write has
taken effect. A slice that is disabled finishes the bins it already has.


Errors
======

An R beat is an error when ``m_axi_rresp`` bit 1 is set (SLVERR or DECERR). It is counted in the error
count and sets ERROR_STATUS bit 0 for a mask fill or bit 1 for a slice read. If bits 1:0 were both 0,
its RID is recorded in bits 15:8, and for a mask fill with bit 0 at 0 the byte address of its line is
recorded in ERROR_ADDR. The top keeps no address for slice reads, so ERROR_ADDR covers mask fills only. A
new error in the cycle of a write that clears its bit leaves the bit set. Whether it records its RID and
address is decided by the bits as they were before that write, so a write that clears both bits keeps the
earlier RID. COUNTER_CLEAR clears the error
count but not the flags, the RID or ERROR_ADDR.

An error fill answers every merged requester with ``msk_error`` and leaves the line invalid, so the next
lookup of the line misses and reads it again. The triangle outputs show errors as follows:

* a ROOT, MID or LEAF read error removes that mask's or leaf's primitives from the bin, and no beat is
  produced for them
* an INDEX or VERTEX read error turns that primitive's beat into one with ``empty`` = 1, the primitive
  index kept and the vertices 0, so a bin still has one beat for each hit
* after an INDEX error no VERTEX read is sent for that primitive, and after a VERTEX error all three
  VERTEX reads of the triangle are still sent
* a bin left with no beat produces the single empty last beat


Resets
======

No port accepts a transfer while the logic behind it is in reset. Each reset is held for at least eight
cycles of its own clock, with that clock running and ``test_mode`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset alone
     - Effect
   * - ``rst_n``
     - From the moment ``rst_n`` falls, ``bin_ready``, ``m_axi_arvalid``, ``m_axi_rready`` and every
       ``tri<k>_valid`` are 0. They are gated with the asynchronously asserted reset because the registers
       behind them clear only on later edges. All accepted work is discarded: the held descriptor, every
       bin in flight, every outstanding read and the mask cache's valid bits. The AXI peer shares the
       reset, so no R beat arrives for a read sent before it. Configuration registers return to their
       reset values (base sets to 0, SLICE_ENABLE to 0xF) and counters and error registers to 0, so
       software rewrites the base sets before the next descriptor. The slices register the reset once
       more and leave it one cycle after the dispatcher, which cannot assign a bin earlier than two cycles
       after its own release (descriptor register, then assignment), so no assignment reaches a slice in
       reset. After the release the block is idle, and ``bin_ready`` and ``m_axi_rready`` rise within five
       ``clk`` cycles. A register request raised during the reset, or raised before it and not yet performed, waits without acknowledge and is
       performed after the release on the reset values. The ``reg_clk`` side keeps running.
   * - ``reg_rst_n``
     - ``reg_ack`` is 0 from the moment ``reg_rst_n`` falls (gated like the core's handshake outputs), the
       ``reg_clk`` side of the handshake returns to idle, and ``reg_rdata`` is 0 from the second ``reg_clk``
       edge of the reset. The host holds ``reg_req`` at 0 while the
       reset is asserted. An access that the core had already taken completes in the core (a write lands)
       but is not acknowledged. The core domain keeps running, and configuration, counters and traffic are
       unaffected. The next access may start in the first ``reg_clk`` cycle after the release. It is
       taken once the done flag of the interrupted access has been seen low.

An access that has been acknowledged before a core reset is complete and is not repeated, and a
``reg_ack`` that is 1 stays 1 until ``reg_req`` falls. If the core performed an access but its done flag
had not yet raised ``reg_ack`` when the core was reset, the reset clears the flag and the core performs the
access again after the release, so a write lands a second time. ``reg_ack`` does not rise while ``rst_n``
is low, except at a ``reg_clk`` edge less than one ``clk`` period after the fall. ``rst_n`` is asynchronous
to ``reg_clk``, and a fall that close to the edge at which ``reg_ack`` would rise can give either outcome.
In both, ``reg_rdata`` agrees with ``reg_ack``. It takes the read word at that edge if the read is
acknowledged there, and otherwise keeps its previous word until the read performed after the release is
acknowledged.


Slice ports
===========

Every slice port is registered inside the slice: an input goes straight to a flop and an output comes
straight from one. The one exception is ``tri_ready``, which drives the skid buffer's output enable.
Because a registered ready would report the previous cycle, the handshakes between the top and a slice
use credits instead: a push (``*_valid`` for one cycle with its fields) and a one-cycle credit pulse for
each freed entry.

.. list-table:: ``tlr_slice`` ports
   :header-rows: 1
   :widths: 34 8 8 50

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, registered in the top
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - four chains, ``scan_out`` tied low in RTL and stitched by the flow
   * - ``asg_valid``, ``asg_bin``, ``asg_group``
     - in
     - 1, 4, 2
     - assignment push into the slice's two-entry queue. ``asg_valid`` is per slice, and ``asg_bin`` and
       ``asg_group`` are one net for all four slices.
   * - ``asg_credit``
     - out
     - 1
     - one pulse for each freed assignment-queue entry (the top starts with 2 credits)
   * - ``done``, ``done_group``
     - out
     - 1, 2
     - one pulse for each finished bin (its last beat accepted), with its group tag
   * - ``mreq_valid``, ``mreq_kind``, ``mreq_index``, ``mreq_group``
     - out
     - 1, 1, 6, 2
     - mask request push (kind 0 ROOT, 1 MID with middle mask index)
   * - ``mreq_credit``
     - in
     - 1
     - one pulse for each entry popped from the slice's four-entry mask queue (the slice starts with 4)
   * - ``req_valid``, ``req_kind``, ``req_offset``, ``req_group``, ``req_tag``
     - out
     - 1, 2, 16, 2, 5
     - read request push (kind 0 LEAF, 1 INDEX, 2 VERTEX)
   * - ``req_credit``
     - in
     - 1
     - one pulse for each entry popped from the slice's four-entry read queue (the slice starts with 4)
   * - ``rsp_valid``, ``rsp_tag``, ``rsp_error``, ``rsp_data``
     - in
     - 1, 5, 1, 256
     - read response, always accepted. ``rsp_valid`` is per slice and the rest is one broadcast net for
       all four slices.
   * - ``msk_valid``, ``msk_error``, ``msk_data``
     - in
     - 1, 1, 64
     - mask response, always accepted. ``msk_valid`` is per slice and the rest is broadcast.
   * - ``tri_valid``, ``tri_data``
     - out
     - 1, 216
     - triangle output, format as ``tri<k>_data``
   * - ``tri_ready``
     - in
     - 1
     - triangle ready, the only unregistered port

Assignment
   The top pushes a bin only while it holds a credit for the slice, so at most two bins wait in the
   slice. The slice returns a credit when it takes a bin from its queue, and pulses ``done`` with
   ``done_group`` once the bin's last beat is accepted.

Mask request
   ``mreq_index`` is the middle mask m for kind MID and 0 for ROOT. A slice has at most one mask request
   outstanding, from its push to its ``msk_valid``. The response carries the requested 64-bit word, or
   ``msk_error`` = 1 with the data ignored.

Read request
   A slice pushes only with a credit and a free tag, and a tag is held from the push until its response
   data has been written in the slice, so it is never reused before its ``rsp_valid``. ``req_offset`` is
   64m + l for LEAF (12 bits used), the primitive p for INDEX and the vertex v for VERTEX. The top forms
   the address as in the table of reads above, and the slice takes lane ``req_offset[1:0]`` of the
   returned beat for INDEX and VERTEX.

Triangle output
   ``tri_valid`` and ``tri_data`` come from the skid buffer's output registers and ``tri_ready`` selects
   its next state directly. The top passes them to ``tri<k>_*`` through its port buffers and the reset
   gating, with no register.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - two slices request words of one mask line that is not cached
     - The first lookup allocates a miss entry and sends one fill, and the second merges into it. Both
       are answered from the fill, with ``msk_error`` if it fails, in either order or together.
   * - a lookup of a line that is being filled or has a miss entry
     - The lookup merges into the fill and is answered with its data. It never returns the line's
       earlier content.
   * - a lookup and a fill, good or failing, in one cycle
     - The fill takes the cache macros and the lookup waits a cycle.
   * - misses on two lines of one cache index (trees 8 KiB apart)
     - Each line has its own miss entry and fill, and each requester is answered from its own line's
       fill. The index keeps the line whose good fill arrives last.
   * - a flush against fills and assignments
     - The flush waits until no slice has a bin in flight and no miss entry is allocated, then clears
       every valid bit in one cycle. Its own bins are assigned after that. No lookup after the flush
       returns a line read before it.
   * - a vertex-bank record write against the output stage's read of the bank
     - The write takes the bank and the read waits a cycle.
   * - a register access during a core reset
     - The access waits without acknowledge, then completes after the release (see Resets).
   * - a base set rewritten while a descriptor that selected it is in flight
     - Bases are bound at acceptance. A descriptor accepted before the write's ``reg_req`` rises uses the
       old bases, one accepted after ``reg_ack`` rises uses the new, and either may happen in between.
   * - two descriptors with the same group tag
     - The second is accepted when the first's bins are all assigned and starts when they are all done.
       ``bin_ready`` is 0 meanwhile.
   * - bins of one or more descriptors on different outputs
     - The order across outputs is free.
   * - bins on one output
     - Assignment order.
   * - R beats of different reads
     - Any order. Each beat is routed by its RID.
   * - a new error and a write that clears its ERROR_STATUS bit
     - The bit stays set.
   * - a counted event and COUNTER_CLEAR in one cycle
     - The counter reads 0 afterwards and the event is not counted.
   * - SLICE_ENABLE cleared for a slice with bins in flight
     - The slice finishes its bins and receives no new ones.
