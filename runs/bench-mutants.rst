Bench, coverage and mutants
===========================

The top-level bench runs ten cases under Verilator. Its first run under signoff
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

Survivors 13 and 19 remain, and no port shows them. A slice pushes a mask request only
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
