# Mittenwald-TLR

Mittenwald-TLR is the bitmask tile-list reader of a mobile GPU. It walks the binner's three-level
bitmask trees (64-bit root, 64-bit middle masks, 256-bit leaf words of 16-bit coverage vectors),
finds the primitives that cover each bin, fetches their index triples and vertex records over one
AXI4 read master, and feeds four rasterizers with up to one triangle per cycle each. The block is
built in ASAP7 for 800 MHz at SS: a top level `tlr_top` with the dispatcher, the read arbiter, a
mask cache and the register port, around four instances of the hardened partition `tlr_slice`
(walker, coverage decoder, reorder buffer, vertex gatherer, output stage), in an L-shaped outline.

![routed block: the L with its M7 to M9 grid over the four slices, cache macros in the strip](runs/img/tlr_top_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the partition budgets in [doc/budgets.rst](doc/budgets.rst),
the review of the plan in [doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/README.rst).

## Status

The design is **not signed off**. The RTL is frozen (see the specification, section RTL freeze).
Both levels have been taken to GDS and through a whole `signoff run`. The slice's run ends open
on five checks (hold at FF, clock-pin slew, scan_en slew, two routing markers, IR drop). The
top's latest whole run (top-signoff-3) ends open on two router markers, 30 slew pins and the
slice's open run, and passes every other check. The first whole run of the top (top-signoff-1)
was open on hold at FF (-9.5 ps), slew (790 pins) and IR drop (2.51%), which the next build
mended.

The top was built again from synthesis (top-build-2): chain 20's scan ports are constrained
against reg_clk, the power grid is denser, the band is wider (68.0% of its tracks at the worst
cut at global route, against 70%), and slew and hold are repaired at global route ahead of the
only detailed route, which stops after seven passes.

Both levels were then built again from an empty build folder with `make signoff-build`
(runs/rebuild.rst) and repeated those builds exactly. The slice's whole run (slice-signoff-2)
reads the figures of slice-signoff. The top's whole run (top-signoff-2) passed 24 checks and
failed crossings, on an entry left over from before chain 20 was timed against reg_clk
(removed), and LVS, on an M7 short of
`reg_rdata[10]` to VDD, one of four router markers on two nets. The final stage now routes the
marker nets again (route_fix.tcl). On that top the third whole run (top-signoff-3) ends SIGNOFF
OPEN with 26 checks passed, among them DRC, LVS, crossings, gate-level simulation, equivalence,
slack (setup +61.1 ps at SS, hold +8.2 ps at FF), clocks and IR drop (1.93% VDD, 1.21% VSS). It
is open on two router markers at the edges of S1 (an M7 spacing marker, no short), 30 slew pins
at SS and the open slice run. Flat timing on the netlists of top-signoff-2 (flat-timing-2)
meets setup at both corners and hold at SS (+0.4 ps); at FF only the slices' own 197 scan inputs
miss hold (-10.5 ps), as in the slice run.

Two further slice builds (slice-fixes and slice-next, runs/slice-fixes.rst and
runs/slice-next.rst) mended parts of the slice's open items but did not give a routed slice that
meets hold, so their flows were not merged (their records say what they changed) and the slice
of slice-route stays the one that the top is built on. A repair of the routed slice
(slice-fix, runs/slice-fix.rst) met hold (+8.0 ps) and slew on the extracted wires, but the
router did not accept the repaired nets in three attempts; the stage stays behind `SLICE_FIX=1`.

On a new machine both levels were built again from an empty build folder
(runs/rebuild-3.rst). The slice repeats slice-route, and its whole run (slice-signoff-3) gives
the figures of slice-signoff-2. The top was built with two floorplan changes that answer the
two router markers of top-signoff-3: the strips of each slice between its abstract's
obstruction and its outline are blocked on M1 to M6, and the register and test pins under S1
stay out of the columns of the band's M7 straps. Its hold repair at global route stalled on
one scan input and is now capped at 700 buffers and completed by one buffer per endpoint
left (top-build-3: band 68.9%, no overflow, hold +13.2 ps at FF and setup +30.4 ps at SS on
the global routes, hold buffers 9.10% of cell area). Its detailed route stayed at 53 markers from
its fifth pass to its seventh (the build of top-signoff-3 stood at 4): 47 at S1's north-east
corner, where the S1-S2 channel opens into the band, and 5 where register pins leave M7 at the
starts of the band's straps, so the changes did not clear the markers. That build has no GDS
or sign-off run, and the top's figures in the table remain those of top-signoff-3.

The figures below come from the runs named in the table. The slice comes from the flow of
commit faf1406 (repeated by that of e8aecbb), the top of top-signoff-3 from that of commit
bee1629, both from RTL 0f406d9. [runs/README.rst](runs/README.rst) gives each run's RTL commit.
`make signoff-build` has been run from an empty build folder on a clean tree; `make signoff` as
one command has not.

| Target | Specification | Measured | Run |
|---|---|---|---|
| cells, slice (synthesis) | about 25,000 | 24,848 at PRIMS_PER_CYCLE 8 (25,748 at 16) | slice-synth-8 |
| cells, top's own logic (synthesis) | about 13,000 | 18,403 | rtl-regs |
| cells, block (synthesis) | about 113,000 | 117,795 (4% over) | slice-synth-8, rtl-regs |
| PRIMS_PER_CYCLE | 8 to 16, nearest the estimate | 8 | slice-synth-8 |
| placed setup at SS, slice | WNS -62 ps or better | +43.9 ps, TNS 0 | slice-place-8 |
| setup at SS, slice (routed, extracted) | WNS 0 or better | +38.2 ps | slice-signoff |
| hold, slice (routed, extracted) | 0 or better at SS and FF | -10.5 ps at FF on 197 scan inputs (open) | slice-signoff |
| placed setup at SS, top (func mode) | WNS -62 ps or better | +170.0 ps, TNS 0 | top-place-final |
| setup at SS, top (routed, extracted) | WNS 0 or better | +61.1 ps in func | top-signoff-3 |
| hold, top (routed, extracted) | 0 or better at SS and FF | +34.5 ps at SS, +8.2 ps at FF (was -9.5 ps at FF on the routed top of top-signoff-1) | top-build-2-layout, top-signoff-3 |
| slew, both levels (routed) | at most 320 ps | slice 327 ps at 16 clock-gate enables (open); top 30 pins over at SS, up to 435.8 ps (open; was 790) | slice-signoff-2, top-signoff-3 |
| flat timing, both levels | setup and hold met at SS and FF | setup +41.5 ps SS, +227.9 ps FF; hold +0.4 ps SS, -10.5 ps FF inside the slices on 197 scan inputs each (open; the top and the paths between levels meet hold) | flat-timing-2 |
| clock insertion, block pin to every flop and SRAM pin | at most 600 ps | at most 412.2 ps at SS, 272.5 ps at FF | clock-report-2 |
| skew, block-wide | at most 100 ps | 136.0 ps at SS (open), 88.2 ps at FF; 119.4 ps inside each slice, 102.3 ps over slice port registers, top registers and macros | clock-report-2 |
| insertion inside a slice | at most 250 ps (plan), 200 ps first budget | mean 248 ps, 224 to 310 ps at SS | slice-route |
| hold buffers | under 10% of cell area | 5.76% slice, 8.94% top, 6.19% block | shares-2 |
| SLVT share | at most 35% of cells | 11.29% slice, 8.68% top, 10.83% block (142,288 cells) | shares-2 |
| L utilization | 52% to start | 52.00% at placement, 56.04% routed | top-place-final, shares-2 |
| band track use (M2, M4, M6) | at most 70% | 68.0% at the worst cut at global route (72.6% on the routed top of top-route) | top-build-2 |
| global-route overflow | none | 0 at both levels | slice-route, top-route, top-build-2 |
| routing violations and DRC, top | none | 2 router markers on two nets at S1's edges after routing them again (open; 4 after the seven-pass route); DRC deck clean on the 162 of 810 windows drawn | top-signoff-3 |
| LVS, gate-level simulation, equivalence, top | pass | pass (LVS traced to the cells' pins; the kit has no LVS deck) | top-signoff-3 |
| static IR drop | 0.5% in a slice, 2.0% in the top | slice 1.30% VDD, 1.23% VSS (open); top 1.93% VDD, 1.21% VSS | slice-signoff-2, top-signoff-3 |
| DRC, routing markers, slice | none | DRC deck clean on the 36 of 117 windows that it drew; 2 M4 spacing markers where vertex banks abut (open) | slice-signoff |
| sustained read beats per 1000 cycles | at least 900 | 969 | rtl-regs |
| bench runs | all pass | 10 of 10 | rtl-regs, top-signoff-1 |
| mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 20 of 20 (the survivor is unreachable, see runs/bench-mutants.rst) | tb-mut-mutants |
| line and branch coverage | 90% | 99.4% lines, 98.8% branches | rtl-regs |
| scan shift through every chain | every chain shifts | 4 of 4 slice chains, 21 of 21 block chains, on the routed netlists | scan-shift-final |
| four-state run | no unknown control output after reset | none | four-state |
| Murphi models | no error | read protocol 5,634,994 states, mask cache 957,861 states, no error | model |

What is open is listed in [signoff/pending](signoff/pending), one row a check, with its reason.
The main open items are:

- on the top, two router markers on two nets at the edges of S1 (the slice abstract's strip
  without obstruction, and a VDD strap on M7 that ends a net's only free track), which routing
  the nets again does not clear and the next floorplan has to, and 30 slew pins at SS on
  register-file nets;
- inside the slice, clock-pin slew up to 190 ps against 60 ps on 59 clock-gate driver nets, which
  also causes the FF hold misses, a scan_en slew 7 ps over its limit, two M4 spacing markers where
  the vertex banks abut, and IR drop over the slice's 0.5% share at the reorder-buffer macro; the
  remedies of slice-fixes and slice-next are known, but neither gave a routed slice that meets
  hold, because the gate nets are slower on their global routes than the tree was balanced for;
- block-wide skew (136 ps at SS against 100 ps), most of it the slice's own spread of 119 ps;
- the top of top-build-3, with the floorplan changes for the two markers, left 53 router
  markers (47 at S1's north-east corner, 5 at band strap starts on S1's north edge) and has no
  GDS or sign-off run; the band's M7 straps have to start clear of the slices and the channel
  mouth needs a placement limit (runs/rebuild-3.rst).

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
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make flat-timing clock-report shares` | flat timing of both levels, the clock report, L utilization, hold-buffer and SLVT shares |
| `make scan-shift` | scan shift simulation through every chain of both levels |
| `make four-state` | four-state Icarus run of the top RTL |
| `make model-check` | Python reference model self-test, and the bench vectors against their generator |
| `make model` | the two Murphi models (outside CI) |

`build/` is created by the flow; every stage keys on the content of its inputs.
