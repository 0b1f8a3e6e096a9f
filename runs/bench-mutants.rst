Bench, coverage and mutants
===========================

The top-level bench runs twelve cases under Verilator. Its first run under signoff
(``--only lock,design,bench``) passed every run; with coverage and mutants added it gave:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 123 s
   PASS  mutants      2 of 2 items passed, 625 s
     survivor 13 (all): rtl/top/tlr_mask_queue.v:24 ... kept[2] stuck at 1
     survivor 19 (all): rtl/top/tlr_round_robin.v:24 ... last_grant[0] stuck at 0
     survivor 21 (all): rtl/lib/tlr_sram_mask_tag.v:10 ... write_data[16] stuck at 0
     survivor 26 (all): rtl/slice/tlr_output.v:221 ... vertex_fill_triangle == triangle[7:0] stuck at 0
     survivor 99 (control): rtl/slice/tlr_rob.v:97 ... index_fill_entry == entry[5:0] stuck at 1

Three survivors were real gaps in the bench. Trees whose bases differed in address bit
29 never shared a cache index, so a tag bit stuck at 0 aliased nothing; VERTEX errors
reached only some vertex slots of some slices; INDEX errors never overwrote a reorder
entry's error flag with a later fill. The flush run now walks 27 trees that each differ
from a reference tree in one of address bits 13 to 39 on one cache index; the errors run
puts INDEX and VERTEX errors on every output, in every vertex slot and every reorder
entry, and checks the count of table reads exactly under errors. Each new check was seen
to fail on its mutant, built into a copy of the RTL, and to pass on the real one.

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  mutants      28 of 30 caught (all), 20 of 20 caught (control), 1 proved equivalent

Survivors 13 and 19 remained at this point, and no run of the bench showed them (the mask
arbitration case below now catches 19). A slice pushes a mask request only
when it has none outstanding, and its queue pops the request at the lookup, so the mask
queue never holds a second entry and entry 2 is unreachable (13). A mask grant that
returns to the lowest requester after slice 0 instead of the next one changes only the
order of two simultaneous lookups by one cycle; fill order, ARID choice and beat timing
are left free by the specification, and the seven-cycle hit bound applies without
contention only (19).

===========================  ======  ==============  ==========
Figure                       Goal    First bench     Now
===========================  ======  ==============  ==========
runs passing                 10      10              10
read beats per 1000 cycles   900     992             970
mutants caught (all)         26/30   26/30           28/30
mutants caught (control)     14/20   19/20           20/20
bench time (10 runs)         40 s    22 to 25 s      about 30 s
===========================  ======  ==============  ==========

The first figure of 992 came from a bench whose trees were alike across seeds (a
Verilator 5.046 fault passes a function call given as a constructor argument as zero);
with the work-around the lower of the two workload phases gives 970. The almost-no-hit
phase is memory-bound at one beat a cycle.

Mask arbitration case (on c15326f)
----------------------------------

Survivor 19 does show at the ports once two mask requests are made to wait together. The random
run now ends with a directed case. Three slices each take a one-bin descriptor on a tree of their
own, steered by SLICE_ENABLE, and their root fills are held, so that the root lookups are granted in
the order blocker, rival, last. The root fills of the last and rival slices are then returned one
cycle apart, and their middle-mask requests, which miss on different lines, follow one cycle apart.
The fill beat of the blocker takes the lookup slot at an offset swept from 1 cycle to the time of
the unblocked middle-mask fill read (13 offsets, and one trial with the blocking beat late). With
the read path idle a fill read follows its lookup by a fixed time, so the order of the two
middle-mask fill reads is the grant order, and the earliest read of each request over all trials
bounds the cycle from which it waits. The case reads only the block's ports, so it also acts in the
mutant runs, which simulate the flattened netlist.

The Mittenwald-TLR Specification (section Units, read arbiter) defines the mask grant as a round
robin and gives neither the first slice nor the direction. The case therefore checks what every
round robin guarantees: a slice that was granted last is not granted again while another slice
waits. It fails when both requests waited together and the last slice was granted first, and it
fails when no offset left them waiting together. Seed 1 runs slices 0, 1 and 3 as last, rival and
blocker, and seed 2 runs slices 2, 1 and 3. In both, the RTL makes the two requests wait together at
offset 5 and grants the rival first (fill reads 15 and 14 cycles after the release).

Each failure was seen once, with the bench built against a copy of the RTL or of the bench in a
scratch folder:

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Bad input
     - Run
     - Message
   * - mutant 19 applied by hand (``last_grant[0]`` of ``u_mask_select`` held at 0)
     - random, seed 1
     - ``mask arbitration, slices 0 1 3: slice 0 was granted again before slice 1, which was
       waiting (offset 5, fill reads 14 and 15 cycles after the release)``
   * - mask select whose first search includes the slice granted last
     - random, seed 2
     - ``mask arbitration, slices 2 1 3: slice 2 was granted again before slice 1, which was
       waiting (offset 5, fill reads 14 and 15 cycles after the release)``
   * - bench returning the rival's root fill three cycles after the last slice's
     - random, seed 1
     - ``mask arbitration, slices 0 1 3: no offset left both middle-mask requests waiting
       together``

Survivor 13 cannot be reached, so no test is written for it. ``write_here[2]`` is
``push & ~kept[2] & kept[1]``, and the mutant holds it at 0, which makes a difference only when a
push meets a queue that still holds two entries after the cycle's pop (``kept[1]`` at 1). The walker
fires a mask request only while ``mask_port_free`` (``!mask_outstanding | msk_valid_q``) is 1, that
is, once its previous request has been answered. The cache answers a slice only for a lookup of that
slice, and the lookup is the cycle in which the arbiter pops the request (``mask_pop`` and
``lookup_valid`` in one cycle), so the answer always comes after the pop. Every push therefore meets
an empty queue, ``occupied`` is 0000 or 0001, and ``write_here[3:1]`` is always 0. Around a core
reset the slices enter and leave reset one cycle after the arbiter, so a push in the slice's extra
cycle meets a queue held in reset, and after the release the walker starts with ``mreq_valid`` at 0.
A copy of the queue that raised an error on any push into a non-empty queue, or on ``occupied[1]``,
passed all ten runs, and the same copy with the condition inverted failed at the first push.

``signoff run signoff/tlr_top.toml --only lock,design,bench -j 2 --out build/signoff/tb_mut_bench``
and then ``--only bench,mutants -j 3 --out build/signoff/tb_mut_mutants`` gave:

.. code-block:: text

   tb_mut_bench
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 32 s
   PASS  bench        14 of 14 items passed, 125 s
   tb_mut_mutants
   PASS  bench        14 of 14 items passed, 133 s
   PASS  mutants      2 of 2 items passed, 874 s
     all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
     control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
     note: survivor 13 (all): rtl/top/tlr_mask_queue.v:24 ... kept[2] stuck at 1

Mutant 19 is now caught by ``test=random,seed=1``.

===========================  ======  ================  ================
Figure                       Goal    Before            Now
===========================  ======  ================  ================
runs passing                 10      10                10
mutants caught (all)         26/30   28/30             29/30
mutants caught (control)     14/20   20/20             20/20
random run cycles (seed 1)           28,344            34,960
random run cycles (seed 2)           33,992            40,816
bench time (10 runs)         40 s    26.3 s            31.8 s and 33.8 s
===========================  ======  ================  ================

The bench times were taken on a loaded machine, where the eight runs that did not change took 15 to
17% longer than before (25.3 s and 25.9 s against 22.1 s). The case adds about 6,700 cycles to each
random run.

Error count saturation
----------------------

A count that stops at 0xFFFE (``error_count != 16'hFFFE`` in the increment condition of
``tlr_regs``) passed every run, because no run reached more than a few thousand error beats. The
run ``test=error_count`` now drives the count into saturation. Every INDEX table is set to fail on
every line, so each hit gives one error beat and no VERTEX read, and trees with full leaves give 16
hits per leaf in each bin. ERROR_STATUS is compared with the bench's model after each descriptor:

.. list-table::
   :header-rows: 1

   * - Descriptor
     - Error beats
     - Count read
   * - three trees of 64 full leaves, 16 bins
     - 16,384 each
     - 0x4000, 0x8000, 0xC000
   * - 63 full leaves, 16 bins
     - 16,128
     - 0xFF00
   * - one full leaf, 15 bins
     - 240
     - 0xFFF0
   * - one leaf with 15 hits in bin 9
     - 15
     - 0xFFFF
   * - one full leaf, 16 bins
     - 256
     - 0xFFFF
   * - COUNTER_CLEAR, then one full leaf, 16 bins
     - 256
     - 0x0000, then 0x0100

The run fails if no read saw a count from 0xFF00 to 0xFFFE, then exactly 0xFFFF, then 0xFFFF again
after more error beats. It takes 75,272 cycles and 66,047 error beats (2.4 to 3.1 s). With the
fault applied by hand to a copy of the RTL, the run failed:

.. code-block:: text

   BENCH FAIL 91355.121 ns cycle 73084: register 00c (count reaches 0xFFFF: ERROR_STATUS) reads fffe0102, expected ffff0102
   BENCH FAIL 92105.121 ns cycle 73684: register 00c (count held at 0xFFFF: ERROR_STATUS) reads fffe0102, expected ffff0102

The count is read only while the block is idle, so 0xFFFE itself is never read. Saturation is
reached by slice-read errors alone, because the count of mask-fill errors depends on the number of
fills once a fill has failed. This run does not put a COUNTER_CLEAR in the cycle of an error. The
fault is not among the 30 mutants that sign-off draws, so its mutant figures do not change with
this run.

The run bench-errcount-1 (``signoff run signoff/tlr_top.toml --only
lock,design,bench,mutants,coverage -j 4``, on the commit that adds the run) gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 97 s
   PASS  coverage     3 of 3 items passed, 106 s
   PASS  mutants      2 of 2 items passed, 640 s
     all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
     control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
     note: survivor 13 (all): rtl/top/tlr_mask_queue.v:24 ... kept[2] stuck at 1

The twelve runs took 15.7 s of simulation together, against 12.4 s for the eleven before.

Slice survivors
---------------

The slice's mutants check draws its mutants in the slice's RTL and judges them with the same bench
on the whole block. In slice-signoff-13 (make-signoff-1) it passed with 26 of 30 caught (1 other
proved equivalent) and 18 of 20 in control, against 85% and 70%. Two of its six survivors were bench
gaps, and ``test=edges`` now has a directed case for each:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - New case in ``test=edges``
     - Failing line with the mutant applied by hand
   * - 95 (control)
     - ``tlr_find_first.v:32``, the "several free" term of the tag finder's span-4 node over tags 24
       to 27 stuck at 0
     - Slice 0's R beats are held so that 32 leaves take tags 0 to 31. Leaf 0 then returns, its
       INDEX read takes tag 0, one group of four tags is freed and the INDEX read returns. For each
       of the eight groups, the three VERTEX reads must carry vertex0, vertex1 and vertex2 in that
       order on consecutive cycles, as the vertex gatherer row of the specification's unit table
       has them leave back to back.
     - ``VERTEX reads with tags 0 and 24 to 27 free: VERTEX reads of primitive 9221 left at cycles
       37474, 37475 and 37477, expected back to back``
   * - 107 (control)
     - ``tlr_find_first.v:32``, ``any`` inverted at the span-2 node over bits 36 to 39 of the root
     - 192 descriptors whose roots hold two bits {p, p + s}, one for every sibling pair of the
       find-first tree (s = 1 to 32), each middle mask with one leaf and one primitive that covers
       the bin. The beats are checked against the reference model, and the counters against the
       reads expected.
     - ``output 1: descriptor 62 bin 10 ... got last 1 ... expected last 0`` and ``sibling roots:
       CACHE_HITS 1860 + CACHE_MISSES 615, expected 2472 mask lookups``

Each mutant was applied by hand to a copy of the RTL and made ``test=edges`` fail, and the bench
before these cases passed with it. On the unmutated RTL every bench run passes. The run
mut-slice-1 (``signoff run signoff/tlr_slice.toml --only bench,mutants,coverage -j 4``, at the
commit that adds the cases) passed with 26 of 30 caught (1 other proved equivalent) and 20 of 20 in
control, with line and branch coverage at 100%. ``test=edges`` now runs 46,751 cycles, up from
39,199. Four survivors stand:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Reading
   * - 0 (all)
     - ``tlr_walker.v:61``, the leaf queue's reset stuck at 0, in the logic of ``asg_valid_q``
     - Not detectable. During the slice's reset the flop still loads ``asg_valid``, which is 0,
       because the dispatcher is in reset a cycle earlier and assigns no bin until two cycles after
       its release. Every reset lasts at least 8 cycles.
   * - 2 (all)
     - ``tlr_clock_gate.v:8``, the clock inverted at the gate of metadata entry 93
     - Not detectable in a zero-delay bench. The entry loads the same registered data half a cycle
       early, and it is never read on the edge at which it is written.
   * - 10 (all)
     - ``tlr_slice.v:48``, a clock gate's test enable stuck at 0
     - Seen only with ``scan_en`` or ``test_mode`` at 1, which the functional bench never drives.
       The scan-shift run on the netlist is where a dead test enable shows.
   * - 27 (all)
     - ``tlr_output.v:114``, bit 13 of the running OR of ``head_meta`` stuck at 0
     - Reads as equivalent. The input is the OR of the triangles ahead, which the one-hot head
       select holds at 0 whenever the result is used.

These readings come from the mutants' files of the slice's run, the RTL and the specification.
None of them has been proved.
