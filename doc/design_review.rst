============================
Mittenwald-TLR Design Review
============================

The plan was reviewed before design work by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it and reported only faults they could
show. A second review of the revised plan found S1 to S4. Every fault has been fixed in the plan, and the
specification describes the fixed design. The Result column gives the state of each covering test or run.
Bench results are from one sign-off bench check of all ten runs, and model results from ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 20 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covering test or run
     - Result
   * - R1
     - With every slice port registered, a sender sees the ready of the previous edge. A request held
       against a full top queue is dropped (its leaf slot never fills and the decoder hangs) or sent twice,
       and a triangle is lost or repeated whenever back-pressure starts or ends.
     - high
     - Credits on every handshake between top and slice, with queues sized for the round trip.
       ``tri_ready`` drives the skid buffer's output enable directly, the one unregistered port.
     - bench ``test=random``, ``model/read_protocol.m``
     - bench run ``random`` passes, ``read_protocol.m`` no error, 5,634,994 states
   * - R2
     - One address context per slice. Slice 0 ends its walk of bin 12 of group A with INDEX reads still
       out, bin 0 of group B (another base set) switches the context, and bin 12's VERTEX reads use B's
       vertex base.
     - high
     - Requests carry the group tag, the top keeps four group contexts, and a descriptor whose tag is in
       use waits.
     - bench ``test=groups``, ``model/read_protocol.m``
     - bench run ``groups`` passes, ``read_protocol.m`` no error, 5,634,994 states
   * - R3
     - One arbiter grant a cycle for masks and reads. With one mask and four leaves a middle mask and one
       hit per four leaves, 9 grants carry 8 beats, at most 889 beats per 1,000 cycles at zero latency.
     - medium
     - Separate mask and read request ports, one cache grant and one AR grant in the same cycle, each with
       its own round robin.
     - bench ``test=workload``
     - bench run ``workload`` passes, 970 beats per 1,000 cycles in the lower of its two phases (goal 900)
   * - R4
     - Four leaf slots cannot cover the latency. A leaf brings about two beats on a sparse tree, so a
       60-cycle round trip gives 533 beats per 1,000 cycles.
     - medium
     - Leaf slots hold only the slice's own 16-bit bin column, and their number covers a 100-cycle round
       trip (32 after S4).
     - bench ``test=workload`` (100 cycles), ``test=random`` (60 cycles)
     - bench runs ``workload`` (970 beats per 1,000 cycles) and ``random`` pass
   * - R5
     - A flush overtakes a fresh assignment. The slice's busy reaches the dispatcher three edges late, so a
       flush right behind a one-bin descriptor clears the cache, the slice then fills old masks, and a
       later descriptor on the rewritten tree hits stale lines.
     - high
     - The dispatcher counts each slice's bins in flight itself, and a flush waits for every count to be
       zero and no miss entry to be allocated.
     - bench ``test=flush``, ``model/mask_cache.m``
     - bench run ``flush`` passes, ``mask_cache.m`` no error, 957,861 states
   * - R6
     - A synchronous reset cannot reach registers behind a closed clock gate. Reorder-buffer valid bits
       keep stale values through a core reset and old triangles come out first.
     - high
     - Every ``tlr_clock_gate`` opens while its local reset is asserted.
     - signoff ``gatesim`` (random starts and all ones), four-state script, bench ``test=core_reset``
     - bench run ``core_reset`` passes, ``make four-state`` passes with no unknown control output (runs/four-state.rst); signoff ``gatesim`` passes every run from three random starts and all ones at both levels (runs slice-signoff, top-signoff-1)
   * - R7
     - Ports keep handshaking for up to three edges after ``rst_n`` falls. A descriptor is accepted and
       dropped, ARVALID stays high in reset, and up to three triangles leave.
     - medium
     - ``bin_ready``, ``m_axi_arvalid``, ``m_axi_rready`` and the triangle valids are gated with the
       asynchronously asserted reset, bounded by a maximum-delay constraint.
     - bench ``test=core_reset`` (reset dropped at random points in a cycle, handshake monitor)
     - bench run ``core_reset`` passes
   * - R8
     - A mask read error is cached as a valid mask. A ROOT fill answered with DECERR and zero data is
       marked valid, and every bin of that group comes out empty until the next flush.
     - medium
     - ``msk_error`` on the mask response. An error fill answers all merged requesters with the error,
       leaves the line invalid and records the address. The walker drops that mask's primitives.
     - bench ``test=errors``, ``model/mask_cache.m``
     - bench run ``errors`` passes, ``mask_cache.m`` no error, 957,861 states
   * - R9
     - The band over S2 and S3 cannot carry its 400 crossing wires. On M4 and M6 alone a 16 um band is over
       90% full after the router's adjustment, and at 52% the band cannot grow past about 17.5 um.
     - high
     - The band is a routing corridor sized from M2, M4 and M6 tracks at 70% at most, the slices run up to
       62%, and the bin-work pins sit by the corner.
     - ``flow/check/floorplan_top`` (after top placement, crossing nets against tracks), top global route with slice
       abstracts
     - global route of the top with the routed slice's views: 68.0% at the worst cut with the band set from 575 wires (run top-build-2), where the narrower band of top-route had 72.6%; no overflow in the band
   * - R10
     - The top owns only 24 um of the south edge for 561 pins, and the triangle ports have no top row for
       their port buffers.
     - medium
     - S2 and S3's triangle pins at the channel ends on M3, M5 and M7, register and test pins under S1 on
       M7, and a 5 um west margin for the port buffers and reset gates of S0 and S1.
     - ``flow/check/floorplan_top`` (after top placement, pin density), signoff ``electrical`` at the top
     - floorplan rules on the placed top (run top-tall2): worst edge 16.4% of its tracks; with the M7 adjustment at 0 and the pins kept off the supply straps, global route has no overflow (run top-route); signoff ``electrical`` at the top (run top-signoff-1): every port meets a buffer and capacitance passes, slew is open on 790 inner pins
   * - R11
     - The macros leave no room for halos. Four vertex banks in a column take 86.4 um of a slice about
       90 um tall, and the cache macros take 41.8 um of a 55 um strip with all their pins on one edge.
     - medium
     - Vertex banks as a 2 x 2 block beside the output stage with 2 um halos, cache data macros facing a
       common logic channel, tag macro by the corner.
     - ``flow/check/floorplan_slice`` (CI) and ``flow/check/floorplan_top`` (after top placement), signoff ``macros`` and
       ``placement`` at both levels
     - floorplan rules hold on both placed levels, signoff ``macros`` and ``placement`` pass at the slice (run slice-signoff); two M4 spacing markers where the stacked vertex banks abut without a halo between them (open)
   * - R12
     - A 1.7% IR share for the top is too small over the cache macros (about 6.5 W/mm2 and 15 mA on one
       bump), where the drop comes to 3.4% to 7% depending on how a bump is modeled.
     - medium
     - Split of 0.5% in the slice and 2.0% in the top, bumps modeled as points over their pads with a VDD
       and a VSS bump over each macro group, M8 and M9 sized against peak density.
     - signoff ``ir`` at both levels, early grid analysis on the floorplan
     - slice signoff ``ir`` (run slice-signoff): 1.30% on VDD and 1.23% on VSS against its 0.5% share, at the reorder-buffer macro; top signoff ``ir`` (run top-signoff-1) 2.51% on VDD at the cache data macro and 2.05% on VSS against its 2.0% (both open)
   * - R13
     - The fakeram's 50 ps hold at every corner costs about five buffers on each of about 2,050 SRAM
       inputs, half of the 10% hold-buffer allowance.
     - low
     - SRAM clock pins about 40 ps earlier than their driving registers, inside the skew budget.
     - hold-buffer area script, flat timing script at FF
     - SRAM clock pins 40 to 60 ps ahead of their registers at SS (run slice-route); hold buffers 5.58% of the block's cell area (run shares-final); flat hold at FF -16.3 ps (open, run flat-timing-final)
   * - S1
     - Bases at any 8-byte alignment break the lane select. With ``index_base`` = 0x1000_0008, the triple
       of primitive 5 lies in the beat at 0x1000_0020, lane 2, but the top asks for 0x1000_0028 (not beat
       aligned) and the slice takes lane 1.
     - high
     - Bases are 32-byte aligned. Bits 4:0 of the LO registers read 0 and ignore writes, and the lane is
       the low two bits of the primitive or vertex number.
     - bench ``test=regs``, ``test=groups``
     - bench runs ``regs`` and ``groups`` pass
   * - S2
     - Insertion of 250 ps to the slice pin and 250 ps inside takes 500 of the 585 ps that the triangle
       output budget leaves after the block pin's edge, leaving 85 ps for clock-to-output and 100 ps of top
       wire.
     - high
     - Port budgets are counted from the mean clock arrival at the registers, as sign-off counts them, so
       the insertion takes nothing from the triangle budget. Insertion of about 350 ps at SS (at most
       150 ps to a slice pin, 200 ps inside) was kept as the clock-tree target, with every register and
       macro balanced to it, to keep the port timing that the chip sees close to the budgets. The slice's
       tree needs about 250 ps, so the target is now about 400 ps.
     - signoff ``slack`` and ``clocks`` at both corners, flat timing script, clock report
     - clock report on both rebuilt routed levels (run clock-report-2): insertion at most 412.2 ps at SS, skew 136.0 ps at SS against 100 ps (open), 88.2 ps at FF; flat setup +41.5 ps at SS (run flat-timing-2)
   * - S3
     - Software rewrites base set 1 for the next frame while a descriptor that selected it still has INDEX
       reads to send. Addresses formed from the live registers then mix the two frames.
     - high
     - The tree base and both bases of the selected set are copied at acceptance, and every address is
       formed from the copy.
     - bench ``test=groups`` (base set rewritten in flight)
     - bench run ``groups`` passes
   * - S4
     - Sixteen leaf slots fall short when almost nothing hits. Nearly every beat is a leaf, and four slices
       of 16 slots held for 108 cycles give 0.59 beats a cycle against the goal of 0.9.
     - medium
     - 32 leaf slots a slice, matching the 32 tags, for 1.19 beats a cycle.
     - bench ``test=workload`` (phase with almost no hits, held to 900 beats per 1,000 cycles)
     - bench run ``workload`` passes (see R3)

The reviews also worked through cases that held: the field layouts of ``bin_data``, ``tri_data`` and
ARID, the 5-cycle mask-hit path, the walker's skip loop (about 350 ps), cell area at about 0.13 um2 a
cell, deadlock freedom with every structure full, and the register-port reset alone.
