Register-port read word across a core reset, top-build-11 and its sign-off
==========================================================================

Cause
-----

The acknowledge of ``tlr_regs`` was ``request & done_sync & core_active``, where ``core_active`` is
``port_core_sync2`` of ``tlr_reset``, which ``rst_n`` clears asynchronously. That term drove the D
inputs of ``reg_ack`` and ``request`` and the load enable of the 32 ``port_data`` flops that drive
``reg_rdata``. For a fall of ``rst_n`` shortly before the edge that would raise ``reg_ack``, each of
the 34 flops decided on its own whether the clear had reached it before the edge. The spread of
the clear over their D pins, about 100 ps in a timed gate-level run, made a window far wider than a
setup and hold window. In it ``reg_rdata`` changed without ``reg_ack``, often to a word that no
register holds, or ``reg_ack`` rose while some bits still held the previous word. The Interface
allowed an undefined word at that edge, and the reason on the read word's crossing entry, that the
port register takes the word only in the cycle in which ``reg_ack`` rises, was not true of the RTL
for such a fall.

Fix
---

``request``, ``reg_ack`` and ``port_data`` now run on one gated ``reg_clk`` (``u_port_gate``, an
ICG cell). The gate's enable is the only place where ``core_active`` enters: it is the OR of the
port reset, the start of a request, the acknowledge and the end of the acknowledge. The next values
of the three registers depend on ``reg_clk`` flops alone (``request``, ``reg_ack``, ``done_sync``,
``reg_req``, the held write flag and the port reset), and the read word, which the core holds. The
enable latch of the gate therefore takes the one decision for all of them at an edge: either the
three step together, and ``reg_ack`` rises with the new word, or none of them does. The request
ends on the acknowledging edge as before, and the fallback that ended it one edge later is gone.
In normal operation every register-port edge is as before.

The constraint that holds ``rst_n`` to ``reg_clk`` endpoints to one core period now ends at the
gate's enable (96 ps at SS on the synthesized netlist, against 1,207 ps required). The read word's
crossing entry and the reset crossing entry of the synchronizer give that reason.

Rebuild
-------

The slice's database (slice-build-13) is unchanged. The top was built again from RTL with
``NUM_CORES=8``, on the same views, and its outline came out as before: core 267.192 x 293.760 um,
52.00% L utilization at the floorplan, so the bump points of signoff/tlr_top.toml still lie on the
straps.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - top-build-11, synthesis to GDS
     - 13:14 to 14:04
     - detailed route 6,980, 982, 728, 23, 1, 1, 0 markers in seven passes
   * - top-signoff-14 (``-j 8 --record``)
     - 14:04 to 14:27
     - **SIGNOFF FAIL**, 28 passed, failed levels alone (below)
   * - scripts-11: four-state-8, scan-shift-11, flat-timing-10, clock-report-10, shares-10
     - 14:15 to 14:41
     - PASS
   * - regport-gls-1 at TT, SS and FF (4 processes each)
     - 14:20 to 14:52
     - PASS, 601 of 601 points at each corner
   * - slice-signoff-15 (``-j 8 --record``)
     - 14:31 to 14:42
     - **SIGNOFF PASS**, 27 passed, every figure as in slice-signoff-14
   * - top-signoff-15 (``-j 8 --record``)
     - 14:44 to 15:05
     - **SIGNOFF PASS**, 29 passed
   * - handoff-5
     - 14:45 to 14:47
     - every view built, both abstract checks pass

The levels check of top-signoff-14 reads the slice's sign-off report, which records the files it
was run on, and rtl/top/tlr_regs.v was among them:

::

   FAIL  levels       0 of 1 items passed, 0 s
           fail tlr_slice: build/signoff/tlr_slice/report.json says PASS, but changed since: rtl/top/tlr_regs.v

slice-signoff-15 ran on the unchanged slice database, and top-signoff-15 then passed every check.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-13 (RTL 26b98be)
     - top-signoff-15
   * - verdict
     - SIGNOFF PASS, 29 passed
     - **SIGNOFF PASS**, 29 passed
   * - synthesized cells
     - 18,334
     - 18,328
   * - setup at SS, func
     - +116.3 ps
     - +111.9 ps
   * - hold at SS, TT, FF
     - +26.9, +13.9, +5.1 ps
     - +29.3, +16.4, +6.6 ps
   * - worst slew
     - 261.0 ps
     - 275.7 ps
   * - register clock-pin slew at TT
     - 39.4 ps
     - 36.7 ps
   * - static IR drop, VDD and VSS
     - 1.48%, 0.94%
     - 1.43%, 0.94%
   * - power
     - 203.7 mW
     - 203.7 mW
   * - die area
     - 79,097 um2
     - 79,097 um2
   * - hold buffers in the top
     - 3,340, 7.70% of cell area
     - 3,662, 8.43% of cell area (shares-10)
   * - flat timing, setup SS and FF, hold SS and FF
     - +101.0, +322.1, +20.1, +3.7 ps
     - +107.7, +299.4, +21.0, +3.7 ps (flat-timing-10)
   * - block skew at SS and FF
     - 86.1, 46.9 ps
     - 77.5, 46.0 ps (clock-report-10)
   * - scan outputs over 320 ps into 10 fF, on sign-off's SS extraction
     - 8, worst 389.5 ps (``scan_out[14]``)
     - 11, worst 413.7 ps (``scan_out[8]``)

The last row is not judged by sign-off, whose electrical check reads cell pins only. It comes from
``make port-slew``, which reads the routed database, sign-off's SS SPEF and the constraints of func
mode and reports the slew at every output port. top-build-10's figure is the same script's reading
of that database and its sign-off SPEF.

Test
----

The zero-delay bench cannot show this case, so ``make regport-gls`` runs a timed gate-level
simulation of the register port on the routed top's netlist (signoff's ``layout/final.v``). OpenSTA
writes the SDF of one corner from the netlist and signoff's extracted SPEF, and Icarus runs it with
the kit's cell models (copied per flavour into the build folder at 1 ps precision). The slices and
the cache SRAMs are stubs with outputs at 0, since they take no part in the register port.

Each point makes a CONTROL read (0x0000000F), then an ID read whose reference acknowledge comes at
the fourth rising ``reg_clk`` edge after ``reg_req``. ``rst_n`` falls ``d`` before that edge and is
held for 10 ``clk`` cycles, with ``d`` swept from -100 to +500 ps in 1 ps steps (601 points). The
bench fails a point when ``reg_rdata`` changes without a rise of ``reg_ack`` at the same edge or
outside the 2 ns after an edge, when an acknowledged read returns a word other than the register's,
when the ID read is not acknowledged exactly once, when ``reg_ack`` or ``reg_rdata`` is unknown, and
when ``reg_ack`` rises at an edge that ``rst_n`` fell more than one ``clk`` period (1,250 ps) ahead
of.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Corner
     - Points failed
     - Outcome by ``d``
   * - top-build-10 (RTL 26b98be)
     - TT
     - 89 of 601
     - acknowledged at the edge to 85 ps; ``reg_rdata`` changed without ``reg_ack`` from 86 to 174 ps;
       performed again after the release from 175 ps
   * - top-build-10
     - SS
     - 108 of 601
     - acknowledged at the edge to 122 ps; changed without ``reg_ack`` from 123 to 230 ps;
       performed again after the release from 231 ps
   * - top-build-10
     - FF
     - 81 of 601
     - acknowledged at the edge to 64 ps; changed without ``reg_ack`` from 65 to 145 ps;
       performed again after the release from 146 ps
   * - top-build-11 (this RTL)
     - TT
     - 0 of 601
     - acknowledged at the edge to 83 ps, performed again after the release from 84 ps
   * - top-build-11
     - SS
     - 0 of 601
     - acknowledged at the edge to 122 ps, performed again after the release from 123 ps
   * - top-build-11
     - FF
     - 0 of 601
     - acknowledged at the edge to 60 ps, performed again after the release from 61 ps

On top-build-10 the port register took the ID word without an acknowledge in the lower part of each
window, and a torn word in the upper part, some bits of the ID word with the rest of the previous
0x0000000F. At TT:

::

   point d=130 ps: FAIL, reg_rdata changed without reg_ack, performed again after the release, acknowledged 27.630 ns after it, word 0x544c5201
   point d=150 ps: FAIL, reg_rdata changed without reg_ack, performed again after the release, acknowledged 27.650 ns after it, word 0x544c500f
   point d=174 ps: FAIL, reg_rdata changed without reg_ack, performed again after the release, acknowledged 27.674 ns after it, word 0x0000100f

On top-build-11 the outcome turns from one to the other between two adjacent points at every
corner, with no point in between.

What the simulation annotates and what it leaves out:

* cell delays as the unconditional IOPATHs of the SDF, late values; the conditional entries (30,482
  on top-build-11) are dropped because Icarus rejects some of them, and the 696 arcs that have only
  conditional entries take their worst value
* the asynchronous clear arcs, which OpenSTA writes only when asked
* wire delays as INTERCONNECT entries, except those under 0.5 ps and the five wires into
  ``scan_out[20:16]``, which assigns drive
* no timing checks, since Icarus has none, and so no metastability: every ``d`` gives one sharp
  outcome, where silicon close to the boundary can resolve late
* one fixed phase of ``reg_clk`` to ``clk``, and reads only

Each corner takes about 7 minutes on 4 processes.
