Four-state run
==============

``make four-state`` simulates the top RTL in Icarus (``-g2012``) with the project's models of
fakeram7_128x64, fakeregfile_64x64 and ICGx1, and with copies of the kit's fakeram_256x128 and
fakeram7_256x32 models made under ``build/four_state`` that write plainly and drop the specify block.
Every register starts unknown and every input is driven. Both resets are asserted from the start,
and from 40 ns on, before either is released, ``bin_ready``, ``m_axi_arvalid``, ``m_axi_rready``,
``tri0_valid`` to ``tri3_valid`` and ``reg_ack`` are sampled in the middle of every ``clk`` and
``reg_clk`` cycle. After the release the bench writes two base registers, sends four descriptors
(bins on every slice, one zero-mask flush) against an in-order AXI slave with 6 to 37 cycles of
latency and ARREADY and every ``tri_ready`` low about one cycle in four, polls STATUS until the block
is idle and compares TRIANGLES with the beats it took. It also fails on an address or ARID unknown
while ``m_axi_arvalid`` is 1, triangle data unknown at a transfer, ``reg_rdata`` unknown while
``reg_ack`` is 1, and an unknown write enable or address at an enabled cache macro. A missing tool or
file, a time-out (300 s) or a run without a verdict fails.

.. code-block:: text

   four-state: 1637 core cycles, 556 read beats, triangle beats 18 48 32 32
   FOUR-STATE PASS

The run takes about 18 s.

Seen to fail
------------

A copy of ``rtl/top/tlr_dispatch.v`` under ``build/four_state/bad_input`` without the reset of
``held``, the descriptor register's occupied flag that sets ``bin_ready``, stands in for the design
file (``make four-state FOUR_STATE_REPLACE=build/four_state/bad_input/tlr_dispatch.v
FOUR_STATE_OUT=build/four_state/bad``):

.. code-block:: text

   FOUR-STATE FAIL at 106.250 ns: bin_ready is x
   FOUR-STATE FAIL at 107.500 ns: bin_ready is x
   ...
   FOUR-STATE FAIL: stopped after 20 unknown control samples and 0 other failures
   make: *** [tb/sim.mk:8: four-state] Error 1

``bin_ready`` is 0 while ``rst_n`` gates it and turns unknown on the first sample after the release.
With ``FLOW_HOME`` pointing to a folder without the kit, the run stops with ``FOUR-STATE FAIL:
.../fakeram_256x128.v missing`` and exit status 1.

.. list-table::
   :header-rows: 1

   * - Input
     - Unknown control samples
     - Exit status
   * - design RTL
     - 0
     - 0
   * - ``held`` without reset
     - 20 (stopped)
     - 1

Not covered: gate-level netlists (signoff's gatesim runs those from random starts), scan mode, and the
resets in mid-traffic, which the Verilator bench covers.
