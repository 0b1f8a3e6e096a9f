Register-port acknowledge across a core reset, top-build-10 and its sign-off
=============================================================================

Cause
-----

``reg_ack`` was raised from the synchronized done flag alone (``acknowledge = request & done_sync``
in ``tlr_regs``). The core clears ``done`` and the read word with its registered reset, two ``clk``
edges after ``rst_n`` falls, but the two ``reg_clk`` flops of the done synchronizer have no reset.
A 1 that they had taken before the fall, or in the cycles between the fall and the registered
reset, still raised ``reg_ack`` while ``rst_n`` was low. The acknowledge cleared the request, so the
core did not perform the access again after the release. A write was lost to the reset, and a read
copied the word that the reset had cleared. The crossing entry of the read word gave a reason
("the core holds the read word from before done until the next request") that a core reset made
false.

A new bench run, ``test=reg_core_reset``, makes a write of 0x12345660 to INDEX_BASE_LO[1] and an ID
read in turn, with ``rst_n`` falling 20 to 40 ns after ``reg_req`` rises in steps of 0.625 ns and
held for 8 cycles. On the RTL before the fix (commit 58691dc) it failed 21 of its 33 points:

.. list-table::
   :header-rows: 1

   * - Check
     - Points that failed
   * - ``reg_ack`` rose while ``rst_n`` was low (0.6 to 9.4 ns after the fall)
     - 15, every point from 30.625 to 39.375 ns
   * - ID read returned 0x00000000
     - 10
   * - write lost, INDEX_BASE_LO[1] read 0 after the release
     - 9

::

   BENCH FAIL 3184.332 ns cycle 2547: read of 000, rst_n fell 25.625 ns after reg_req rose: ID reads 00000000, expected 544c5201
   BENCH FAIL 5834.332 ns cycle 4667: read of 000, rst_n fell 30.625 ns after reg_req rose: reg_ack rose 9.375 ns after rst_n fell, with rst_n still low

Fix
---

``tlr_reset`` has a third reset synchronizer, ``rst_n`` on ``reg_clk`` (``port_core_sync1`` and
``port_core_sync2``, asynchronous clear, test-mode bypass). Its output clears as ``rst_n`` falls and
sets on the second ``reg_clk`` edge after the release. A done flag from before the reset has then
left the done synchronizer, because every reset lasts at least 8 cycles and the core clears ``done``
2 cycles after the fall. ``tlr_regs`` acknowledges only while that output is 1, so the request stays
set and the core performs the access again after the release. The request also ends on the edge
after ``reg_ack`` rises, so that a fall of ``rst_n`` at the very edge that takes the acknowledge
cannot leave ``reg_ack`` set with the request still pending. A new constraint holds ``rst_n`` to
``reg_clk`` endpoints to one core period, because the clear must stop the acknowledge before the
core's registered reset can clear the read word. signoff/tlr_top.toml has a reset crossing entry
for the new synchronizer, and the read word's crossing reason now states that bound.

With the fix every acknowledge in ``test=reg_core_reset`` comes 40.6 to 44.4 ns after the fall, at
least 30 ns after the release, and every bench run passes. The edge monitor of the new run now
judges every run: the older checks in ``core_reset`` and ``regs`` took a time one ``reg_clk`` edge
late and could miss an acknowledge up to 10 ns before the release.

At the 40.0 ns point ``rst_n`` falls at the very ``reg_clk`` edge that raises ``reg_ack``. The bench
counts a rise in the time step of the fall as an acknowledge before the reset, and then expects the
write to be cleared by the reset and not repeated. A fall that close to that edge is asynchronous to
it, so either outcome is correct, and the Interface says so. The flops that take the acknowledge can
then also disagree, and a read acknowledged at that edge can return an undefined word. The test
covers the two phases of ``reg_clk`` to ``clk`` that its seed gives.

Rebuild
-------

The machine had been replaced, so both levels were built again from an empty build folder
(``NUM_CORES=8``). The slice's RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - slice-build-13, synthesis to detailed route
     - 06:01 to 06:50
     - 0 global-route overflow
   * - its routed-database repair, fill, final report, GDS, vias and views
     - 06:51 to 09:23
     - 0 router markers; 2,201 macro-grid vias redrawn
   * - top-build-10, synthesis to GDS
     - 09:23 to 10:22
     - detailed route 6,970, 990, 693, 17, 6, 6, 0 markers in seven passes; 0 left for the second route
   * - slice-signoff-14 (``-j 4 --record``)
     - 09:23 to 09:47
     - **SIGNOFF PASS**, 27 passed, every figure as in slice-signoff-13
   * - top-signoff-12 (``-j 8 --record``)
     - 10:22 to 10:49
     - **SIGNOFF FAIL**, 28 passed, failed ir alone (below)
   * - top-signoff-13 (``-j 6 --record``, ``--out build/signoff/tlr_top_13``)
     - 10:39 to 11:19
     - **SIGNOFF PASS**, 29 passed
   * - four-state-7, scan-shift-10, flat-timing-9, clock-report-9, shares-9
     - 10:24 to 11:01
     - PASS

The top's outline is computed from the synthesized content at 52% utilization
(``flow/tlr_top/outline.tcl``). The new synthesis gave a core 2 sites narrower than before: 267.192 x
293.760 um against 267.300 x 293.760 um, a die of 268.272 x 294.84 um (79,097 um2 of bounding box
against 79,129), within the die-area goal of 79,130 um2.

::

   top cells at synthesis (um2) 2561.8
   content (um2)                30614.9
   bounding box W x H (um)      267.192 x 293.760
   L utilization (%)            52.01

The narrower core has no room for the easternmost VDD strap on M9 at x = 267.54 um, which carried
nine of the bump points in signoff/tlr_top.toml. top-signoff-12 stopped there:

::

   ERROR ir           1 of 2 items passed, 404 s
           error drop/VDD: power.sources: ['M9', 267.54, 36.288] lies on no wire of VDD

``flow/tlr_top/bumps.tcl`` printed the bump points again from top-build-10's database: the same 33
VDD and 33 VSS bumps, with 279 VDD points (288 before) and the same 277 VSS points. top-signoff-13
ran on the same database with that list.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-11 (release 1.2)
     - top-signoff-13
   * - verdict
     - SIGNOFF PASS, 28 passed
     - **SIGNOFF PASS**, 29 passed
   * - setup at SS, func
     - +127.3 ps
     - +116.3 ps
   * - hold at SS, FF
     - +22.8 ps, +7.0 ps
     - +26.9 ps, +5.1 ps
   * - worst slew
     - 300.7 ps
     - 261.0 ps
   * - static IR drop, VDD and VSS
     - 1.46%, 0.94%
     - 1.48%, 0.94%
   * - power
     - 203.7 mW
     - 203.7 mW
   * - die area
     - 79,129 um2
     - 79,097 um2
   * - mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The project's scripts on these databases:

.. list-table::
   :header-rows: 1

   * - Script
     - Release 1.2
     - This rebuild
   * - flat timing, func, SS
     - setup +114.5 ps, hold +10.8 ps
     - setup +101.0 ps, hold +20.1 ps
   * - flat timing, func, FF
     - setup +331.3 ps, hold +3.7 ps
     - setup +322.1 ps, hold +3.7 ps
   * - register clock pins clocked
     - 34,179 of 34,179
     - 34,181 of 34,181
   * - block skew, SS and FF
     - 85.7 ps, 64.2 ps
     - 86.1 ps, 46.9 ps
   * - insertion, block pin to every flop and SRAM, SS
     - at most 394.6 ps
     - at most 395.7 ps
   * - hold buffers, slice, top, block
     - 0.99%, 8.25%, 1.97%
     - 0.99%, 7.70%, 1.89%
   * - SLVT share, slice, top, block
     - 11.91%, 8.49%, 11.29%
     - 11.91%, 8.58%, 11.31%
   * - L utilization, routed
     - 57.02%
     - 57.00%
   * - scan shift
     - 4 of 4 and 21 of 21 chains
     - 4 of 4 and 21 of 21 chains
   * - four-state run
     - no unknown control output
     - no unknown control output (1,637 core cycles)

Not run
-------

``signoff run --release`` was not run on these databases. The slice's 2 h 32 min repair on the
routed database again ran mostly on one thread.
