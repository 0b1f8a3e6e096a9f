# Mittenwald-TLR

Mittenwald-TLR is the bitmask tile-list reader of a mobile GPU. It walks the binner's three-level
bitmask trees (64-bit root, 64-bit middle masks, 256-bit leaf words of 16-bit coverage vectors),
finds the primitives that cover each bin, fetches their index triples and vertex records over one
AXI4 read master, and feeds four rasterizers with up to one triangle per cycle each. The block is
built in ASAP7 for 800 MHz at SS: a top level `tlr_top` with the dispatcher, the read arbiter, a
mask cache and the register port, around four instances of the hardened partition `tlr_slice`
(walker, coverage decoder, reorder buffer, vertex gatherer, output stage), in an L-shaped outline.

![routed block of top-build-6: the four slices, the cache macros in the strip, the band of top logic north of S1 to S3 and the clock trunk](runs/img/tlr_top_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the partition budgets in [doc/budgets.rst](doc/budgets.rst),
the review of the plan in [doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/README.rst).

## Status

The design is **not signed off**. The RTL is frozen (see the specification, section RTL freeze).
Both levels were rebuilt from an empty build folder (runs/rebuild-6.rst), taken to GDS and through
a whole `signoff run`. The slice ends SIGNOFF OPEN on one item, the top on three. These figures
are those of release 1.0, which is not signed off.

**Slice.** The slice is slice-build-10 (flow of commit 7d36ecf). After its detailed route, the
nets that the global route had detoured around the output stage (15 leaf clock nets of gate copies
and 19 nets over 288 ps) are routed again in the box of their pins, and every other net along its
guides; the leaf net of `clock_gate_clone_47` fell from 149.5 to 34.1 um. Its sign-off run
slice-signoff-9 passes 26 checks, among them slack at every corner in both modes (setup +13.1 ps
at SS, hold +5.5 ps at FF), clocks (register clock-pin slew at most 55.0 ps at TT, was 184.7 ps),
the static drop (0.338% on VSS), routing, DRC, LVS, equivalence and gate-level simulation. It is
open on electrical: 349 pins at SS are over 320 ps, up to 403.2 ps (was 481 up to 503 ps), on 16
nets. Six are nets of fanout 39 to 114 whose loads spread further than one driver reaches once
extracted, the rest short AO21x1 nets over about 100 um. The global route's estimates read all of
them under the limit. Five attempts are listed in signoff/pending.

![routed slice of slice-build-10: the 2 x 2 vertex banks with their gap, the reorder buffer, the clock trunk and the gate copies](runs/img/tlr_slice_routed.png)

**Top.** The top is top-build-6 (flow of commit 7f0227a), built from synthesis on slice-build-10's
views, with the slices' clock pins set 244 ps ahead of the top's registers (the mean arrival at
the slice's port registers). Its detailed route reached no marker in seven passes. Its sign-off
run top-signoff-7 passes 26 checks, among them slack (setup +128.4 ps at SS, hold +8.3 ps at FF),
clocks, IR (1.51%), LVS, routing and the die-area goal (79,129.2 um2). It is open on three items.
Two pins of the register port are over 320 ps at SS (341.2 and 333.5 ps), at the far end of two
nets that input buffers at the west margin's foot drive over about 179 um. The drc check finds
1,476 markers of rule M4.W.3, all inside the kit SRAMs nested in the slices, which the top's drc
does not take as black boxes (a tool limitation; the slice's own drc met none). Levels follows the
slice.

Flat timing over both levels (flat-timing-5, on the netlists and parasitics of the two sign-off
runs) meets setup and hold at SS and FF in func and shift, with every register clock pin clocked in
both modes (hold +21.2 ps at SS, +4.1 ps at FF). Block skew (clock-report-5) is 92.6 ps at SS and
49.2 ps at FF, within the 100 ps limit (was 103.5 ps at SS).

The figures below come from the runs named in the table. Slice figures come from slice-signoff-9
(flow of commit 7d36ecf), top and block figures from top-signoff-7 (flow of commit 7f0227a) and
the check runs on those databases, unless the row names an earlier run.
[runs/README.rst](runs/README.rst) gives each run's RTL commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| cells, slice (synthesis) | about 25,000 | 24,848 at PRIMS_PER_CYCLE 8 (25,748 at 16) | slice-synth-8 |
| cells, top's own logic (synthesis) | about 13,000 | 18,403 | rtl-regs |
| cells, block (synthesis) | about 113,000 | 117,795 (4% over) | slice-synth-8, rtl-regs |
| PRIMS_PER_CYCLE | 8 to 16, nearest the estimate | 8 | slice-synth-8 |
| placed setup at SS, slice | WNS -62 ps or better | +43.9 ps, TNS 0 | slice-place-8 |
| setup at SS, slice (routed, extracted) | WNS 0 or better | +13.1 ps, TNS 0, in func and shift | slice-signoff-9 |
| hold, slice (routed, extracted) | 0 or better at SS and FF | +21.1 ps at SS, +11.4 ps at TT, +5.5 ps at FF | slice-signoff-9 |
| placed setup at SS, top (func mode) | WNS -62 ps or better | +170.0 ps, TNS 0 | top-place-final |
| setup at SS, top (routed, extracted) | WNS 0 or better | +128.4 ps in func | top-signoff-7 |
| hold, top (routed, extracted) | 0 or better at SS and FF | +21.2 ps at SS, +8.3 ps at FF | top-signoff-7 |
| slew, both levels (routed) | at most 320 ps | slice 349 pins over at SS, up to 403.2 ps, on 16 nets (open; was 481 pins up to 503 ps); top 2 pins over at SS, 341.2 and 333.5 ps (open; none in top-signoff-5) | slice-signoff-9, top-signoff-7 |
| register clock-pin slew | at most 60 ps at TT | slice 55.0 ps (was 184.7 ps on 5 pins); top 30.0 ps | slice-signoff-9, top-signoff-7 |
| flat timing, both levels | setup and hold met at SS and FF | met in func and shift: setup +116.1 ps SS, +319.5 ps FF; hold +21.2 ps SS, +4.1 ps FF; 34,179 of 34,179 register clock pins clocked in both modes | flat-timing-5 |
| clock insertion, block pin to every flop and SRAM pin | at most 600 ps | at most 400.8 ps at SS, 246.5 ps at FF | clock-report-5 |
| skew, block-wide | at most 100 ps | 92.6 ps at SS, 49.2 ps at FF; 47.0 ps inside each slice, 90.3 ps over slice port registers, top registers and macros (was 103.5 ps at SS) | clock-report-5 |
| insertion inside a slice | at most 250 ps (plan), 200 ps first budget | 237.9 ps at SS, skew 45.9 ps inside the slice (91.3 ps in slice-signoff-6) | slice-signoff-9 |
| hold buffers | under 10% of cell area | slice 1.01% (706 buffers); top 8.41% (3,698 buffers); block 2.02% (6,522 buffers) | shares-5 |
| SLVT share | at most 35% of cells | 12.10% slice, 8.37% top, 11.40% block (136,656 cells) | shares-5 |
| L utilization | 52% to start | 52.00% at placement, 56.74% routed | top-place-final, shares-5 |
| band track use (M2, M4, M6) | at most 70% | 67.4% at the worst cut at global route | top-build-6 |
| global-route overflow | none | 0 at both levels | slice-build-10, top-build-6 |
| routing violations and DRC, top | none | no router marker; DRC 1,476 markers of M4.W.3, all inside the SRAMs nested in the slices, which the top's drc does not take as black boxes (open, tool limitation) | top-signoff-7 |
| LVS, gate-level simulation, equivalence, top | pass | pass (LVS traced to the cells' pins; the kit has no LVS deck) | top-signoff-7 |
| static IR drop | 0.5% in a slice, 2.0% in the top | slice 0.338% VSS, 0.256% VDD; top 1.51% VDD, 0.94% VSS | slice-signoff-9, top-signoff-7 |
| DRC, routing markers, slice | none | no router marker, DRC clean on the 36 of 117 windows drawn | slice-signoff-9 |
| sustained read beats per 1000 cycles | at least 900 | 969 | rtl-regs, top-signoff-7 |
| bench runs | all pass | 10 of 10 | rtl-regs, top-signoff-1 |
| mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 20 of 20 (the survivor is unreachable, see runs/bench-mutants.rst) | tb-mut-mutants |
| line and branch coverage | 90% | 99.4% lines, 98.8% branches | rtl-regs, top-signoff-7 |
| scan shift through every chain | every chain shifts | 4 of 4 slice chains, 21 of 21 block chains, on the netlists of the two sign-off runs | scan-shift-6 |
| four-state run | no unknown control output after reset | none (1,637 core cycles) | four-state-3 |
| Murphi models | no error | read protocol 5,634,994 states, mask cache 957,861 states, no error | model |

What is open is listed in [signoff/pending](signoff/pending), one row a check, with its reason.
The open items are:

- inside the slice, the signal slews (349 pins at SS on 16 nets); five attempts are recorded
  (runs/rebuild-5.rst, runs/rebuild-6.rst);
- in the top, two register-port pins over 320 ps at the end of the west margin's long input nets
  (top-build-5, on the earlier slice, left none);
- in the top, 1,476 DRC markers of rule M4.W.3, all inside the footprints of the SRAMs nested in
  the slices, which the top's drc does not take as black boxes (a tool limitation; the slice's own
  drc met none);
- the top's levels check, which follows the slice.

Release 1.0 is this state: the routed databases of slice-build-10 and top-build-6, with the
figures above, and the hand-off views of `make handoff` on them (handoff-1). The git tag v1.0
marks the commit whose runs this README reports; the stages were run by the targets that
`make signoff` runs, one after another (runs/rebuild-6.rst). `signoff run
--release` was not run, since neither level gives SIGNOFF PASS.

## Building

The project needs the installed `signoff` command, which is its sign-off: only its verdict
SIGNOFF PASS counts as signed off. It also needs OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and
Python 3 with the klayout module; `make model` also needs rumur. The test command is `make ci`,
which `.ci/run` calls after installing what it lacks.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage on the top, the four-state run, the slice flow through global placement with its checks, `signoff run --early` on both levels |
| `make slice-place` | tlr_slice from RTL through detailed placement (`build/flow/tlr_slice`) |
| `make slice-cts slice-route slice-final` | the slice's clock tree, global route, detailed route, fill and GDS; `SLICE_FIX=1` adds a repair of the routed wires that has not yet given a routed slice (runs/slice-fix.rst) |
| `make slice-views` | the slice's LEF, GDS and one Liberty view per corner, copied to `build/views` |
| `make top-place` | tlr_top with the slice views through detailed placement (`build/flow/tlr_top`) |
| `make top-cts top-route top-final` | the top's clock tree, global route with its slew, setup and hold repair (the hold repair capped at 700 buffers, then one buffer per endpoint left), detailed route (seven passes), a second route of the nets left with markers, and GDS |
| `make top-eco` | a repair on the routed top: hold, slew and a full reroute (stopped after 20 passes; not part of `make signoff`) |
| `make signoff` | every level to GDS, `signoff run` at both levels, and the scripts below |
| `make handoff` | GDS, LEF (the L as an OVERLAP polygon), Liberty at SS, FF and TT, netlist, SPEF, the SDC of each mode and the scan chain order, of both levels in `build/handoff`, with the clock report and a check of each abstract against its routed database |
| `make handoff-check-test` | the abstract check on the good and the two bad abstracts in tests/cases/handoff (the bad ones must fail) |
| `make flat-timing clock-report shares` | flat timing of both levels, the clock report, L utilization, hold-buffer and SLVT shares |
| `make scan-shift` | scan shift simulation through every chain of both levels |
| `make four-state` | four-state Icarus run of the top RTL |
| `make slice-image top-image` | pictures of the routed slice and block for this README (`IMAGE_RUN` names the run) |
| `make model-check` | Python reference model self-test, and the bench vectors against their generator |
| `make model` | the two Murphi models (outside CI) |

`build/` is created by the flow; every stage keys on the content of its inputs.
