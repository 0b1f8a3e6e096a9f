Scan shift through every chain
==============================

The flow swaps every plain flop for SDFHx1_ASAP7_75t_L after the floorplan and stitches the
chains by location after global placement. The slice has four chains on ``clk``. The top has
chains 16 to 19 on ``clk`` and chain 20 on ``reg_clk``, and carries each slice's four chains
from its ``scan_in[4k+c]`` to its ``scan_out[4k+c]``. SDFHx1 has only QN, so a chain inverts
once per flop, and its parity is that of its length.

``make scan-shift`` checks both levels in a gate-level simulation of the netlists. For each
level, tb/scan/scan_shift.py reads the netlist, flattens it (the top with the slice's netlist
under its four instances), traces every chain from ``scan_in`` to ``scan_out`` through the SI
and QN pins and any buffers or inverters, and compares the traced flops, in order, and their
clock with the flow's listing (scan_chains.txt). It then writes a bench that holds
``test_mode``, ``scan_en``, ``rst_n`` and ``reg_rst_n`` at 1 and every other input at 0, and
shifts each chain on its own clock (``clk`` at 10 ns, ``reg_clk`` at 14 ns, so a chain that
crossed domains would fail). The pattern is longer than the longest chain: zeros to fill it,
a walking one, an alternating run of 64 bits, 128 random bits seeded by the chain number, and
zeros to empty it. A chain passes when the walking one appears at ``scan_out`` after exactly
the traced length, every bit from then on equals the input delayed by that length with the
traced parity, the listing agrees, and the chain does not end on a synchronizer's first
stage. Every scan flop of the netlist must lie on a chain, and flops without a scan twin
are listed.

Cells are the kit's TT Liberty of LVT and SLVT read by Yosys as behavioural models, the clock
gate is tb/models/ICGx1_ASAP7_75t_L.v, the slice macros are the project's models, and the
cache macros are empty modules with their Liberty ports. The slice runs in Icarus (four
states, so unknown bits at ``scan_out`` are counted as failures) and the full block in
Verilator (``--threads 1``, build at ``-j 2``), because Icarus took 11 min 46 s on it against
Verilator's 6 min 32 s, most of that Verilator's own build. Either level takes either
simulator (``SCAN_SLICE_SIMULATOR``, ``SCAN_TOP_SIMULATOR``).

.. code-block:: text

   make scan-shift                                   # signoff's final.v of both levels
   make scan-shift SCAN_RUN=placed \
     SCAN_SLICE_ODB=build/flow/tlr_slice/results/asap7/tlr_slice/base/3_place.odb \
     SCAN_TOP_ODB=build/flow/tlr_top_p8/results/asap7/tlr_top/base/3_place.odb

A netlist can also be given directly (``SCAN_SLICE_NETLIST``, ``SCAN_TOP_NETLIST``), with its
listing (``SCAN_SLICE_LISTING``, ``SCAN_TOP_LISTING``). A missing file or tool, a netlist
line that the reader does not know, a build or simulation past ``SCAN_TIMEOUT`` (1,200 s a
step) or any chain miss ends the target with a nonzero status.

Placed databases
----------------

Slice from slice-place-8 (3_place.odb, 24,756 cells, 7,673 scan flops) and top from
top-place-8 (3_place.odb, the four slice instances holding that slice's netlist: 118,616
cells, 34,120 scan flops), netlists written from the databases by OpenROAD. 4,094 shift
cycles at each level. ``make scan-shift`` took 8 min 38 s: 2 min 12 s for the slice and
6 min 25 s for the full block.

The slice alone:

=====  =====  ======  ======  =========  ========  ========  ======
Chain  Clock  Traced  Listed  First bit  Parity    Bad bits  Result
=====  =====  ======  ======  =========  ========  ========  ======
0      clk    1918    1918    1918       true      0         pass
1      clk    1918    1918    1918       true      0         pass
2      clk    1918    1918    1918       true      0         pass
3      clk    1919    1919    1919       inverted  0         pass
=====  =====  ======  ======  =========  ========  ========  ======

The full block, where chain 4k+c is chain c of instance ``u_slice``\ *k* and is compared with
the slice's listing:

=====  =======  ======  ======  =========  ========  ========  ======
Chain  Clock    Traced  Listed  First bit  Parity    Bad bits  Result
=====  =======  ======  ======  =========  ========  ========  ======
4k     clk      1918    1918    1918       true      0         pass
4k+1   clk      1918    1918    1918       true      0         pass
4k+2   clk      1918    1918    1918       true      0         pass
4k+3   clk      1919    1919    1919       inverted  0         pass
16     clk      845     845     845        inverted  0         pass
17     clk      845     845     845        inverted  0         pass
18     clk      845     845     845        inverted  0         pass
19     clk      845     845     845        inverted  0         pass
20     reg_clk  48      48      48         true      0         pass
=====  =======  ======  ======  =========  ========  ========  ======

The rows for slice chains hold for each of k = 0 to 3 (16 chains, each one a separate row in
the run's result.txt). "First bit" is the number of shift cycles from the walking one at
``scan_in`` to its arrival at ``scan_out``. The chains end on ordinary flops (the last of
chain 20 is ``u_regs/held_write``), the top's numbering matches the rule 4k+c, and every
scan flop lies on a chain. The only flops outside the chains are the four reset synchronizer
stages ``u_reset/core_sync1``, ``core_sync2``, ``port_sync1`` and ``port_sync2``.

Routed slice
------------

The slice's routed database (6_final.odb, from the same placement and listing) was checked
alone in 2 min 5 s, and sign-off's final netlist of it, the target's default, in 1 min 56 s.
Both hold 29,353 cells, of which 3,314 buffers drive a scan input directly against 211 after
placement, nearly all of them hold buffers on the links. All four chains passed with the same
figures as the placed slice (1918, 1918, 1918 and 1919 cycles to the first bit, no bad bits,
every scan flop on a chain), and ``make scan-shift-probe`` on the final netlist failed both
bad copies on chain 2 alone, with the same messages as below.

Top after its clock tree and global route
-----------------------------------------

The top's databases after the clock tree (4_cts.odb) and after global route (5_1_grt.odb) of
the run that followed the register-port change were checked with sign-off's final slice
netlist under the four instances, in 7 min 21 s and 7 min 40 s. Both hold 140,212 cells and
34,152 scan flops, and 21 of 21 chains passed in each. Chain 20 now holds 80 flops (true
parity, 80 cycles to the first bit), and the other chains have the figures of the table above.
The top's routed database was not yet written when this record was made, so the full block
has not been checked on final netlists of both levels.

Bad inputs
----------

``make scan-shift-probe`` writes two copies of the slice netlist and runs the slice check on
each: in one, the SI pin of flop 1000 of chain 2 is tied low (a cut link), and in the other, flops
1000 and 1001 of chain 2 change places in the chain. On the placed slice both failed on
chain 2 alone, and the target passes only when that is so:

.. code-block:: text

   chain  clock            listing  traced  listed  first bit    parity  bad bits  result
       2    clk  tlr_slice chain 2       -    1918          -      true        98    FAIL
   chain 2: breaks after 1000 flops, at u_output/g_meta[166].meta[10]$_DFF_P_
   chain 2: walking one never seen, expected after 1918 cycles
   chain 2: 98 of 2177 bits differ
   FAIL 918 scan flops on no chain: u_bin_queue/entry_bin[16][0]$_DFFE_PP_, ...
   scan shift probe: cut failed as it must

       2    clk  tlr_slice chain 2    1918    1918       1918      true         0    FAIL
   chain 2: order differs from the listing at flop 1000 (u_output/g_meta[147].meta[10]$_DFF_P_)
   scan shift probe: swap failed as it must

The swapped pair shifts the pattern without error, because its length and parity are
unchanged, and only the comparison with the listing finds it. The listing is what test patterns are written
from, so that comparison is part of the check and not a report.

Not checked
-----------

* Capture (``scan_en`` at 0) and any fault coverage: the bench only shifts.
* Timing of the shift paths. The simulation has no delays, and hold on the chains is left to
  sign-off's ``shift`` mode.
* The four reset synchronizer flops of the top (DFFASRHQNx1, no scan twin) are on no chain.
* Unknown bits in the full-block run, since Verilator has two states. The slice's chains
  were checked for them in Icarus.
* The cache macros' contents and the kit's own clock gate model: a shift does not read them.

Routed netlists
---------------

On the routed slice (its sign-off netlist, 29,353 cells) and the routed top with that netlist
under its four instances (140,212 cells, from the top's sign-off layout run), ``make
scan-shift`` passed every chain: 4 of 4 in the slice and 21 of 21 in the block, each with its
traced length equal to the listing (1,918 or 1,919 flops in a slice chain, 845 in chains 16 to
19, 80 in chain 20 on ``reg_clk``) and no bad bit. The only flops on no chain are the four
reset-synchronizer flops in ``u_reset``, which have no scan twin.
