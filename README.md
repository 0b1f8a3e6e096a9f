# Mittenwald-TLR

Mittenwald-TLR is the bitmask tile-list reader of a mobile GPU. It walks the binner's three-level
bitmask trees (64-bit root, 64-bit middle masks, 256-bit leaf words of 16-bit coverage vectors),
finds the primitives that cover each bin, fetches their index triples and vertex records over one
AXI4 read master, and feeds four rasterizers with up to one triangle per cycle each. The block is
built in ASAP7 for 800 MHz at SS: a top level `tlr_top` with the dispatcher, the read arbiter, a
mask cache and the register port, around four instances of the hardened partition `tlr_slice`
(walker, coverage decoder, reorder buffer, vertex gatherer, output stage), in an L-shaped outline.

![routed block of top-build-11: the four slices, the cache macros in the strip, the band of top logic north of S1 to S3 and the clock trunk](runs/img/tlr_top_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the partition budgets in [doc/budgets.rst](doc/budgets.rst),
the review of the plan in [doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/README.rst).

## Status

Both levels are **signed off**. The slice passes in slice-signoff-16 (SIGNOFF PASS, 27 checks
passed) and the top in top-signoff-16 (SIGNOFF PASS, 29 checks passed), each run in the project's
folder with the lock check. signoff/pending is empty. The project's scripts pass on the same
databases (four-state-9, scan-shift-12, flat-timing-11, clock-report-11, shares-11 and the register
port's timed gate-level run regport-gls-2), and `make handoff` wrote every view with both abstract
checks passing (handoff-6). The slice is slice-build-14 and the top top-build-12, built again
from the committed files on a new machine (49 min for the top on 8 threads). Both came out as the
slice-build-13 and top-build-11 of runs/rebuild-10.rst, with every sign-off figure unchanged.
runs/rebuild-11.rst records these runs. The top's sign-off ran the bench of commit 01022a0, whose
twelfth run, `test=error_count`, drives the error count into saturation (runs/bench-mutants.rst).

The register port's request, `reg_ack` and read-word registers run on one gated `reg_clk`, and only
the enable of that clock gate sees the core reset (doc/interface.rst, sections Register port and
Resets). A fall of `rst_n` near the edge that would acknowledge a read therefore has one of two
outcomes. Either the read is acknowledged at that edge with its word, or `reg_rdata` keeps its
previous word until the read that the core performs again after the release is acknowledged.
`make regport-gls` checks this on the routed top's netlist with the SDF of each corner, for a fall
swept over 600 ps in 1 ps steps. runs/rebuild-10.rst shows it failing on the layout of the
earlier RTL.

The top's outline is computed from the synthesized content at 52% utilization. The die is
268.272 x 294.84 um (79,097 um2 of bounding box), 2 sites narrower than release 1.2's, and the pins,
regions and bump points follow it (doc/integration.rst). A chip floorplan made for release 1.2 must
take the new LEF.

**Slice.** The slice adds a fanout limit of 24 from the floorplan on and a 20% slew margin in the
stock repairs. Six nets of fanout 39 to 114 had carried every slew over 320 ps (slice-signoff-9),
and they are now split into trees before the global route. After the detailed route, the nets
that the global route had detoured are routed again in the box of their pins, and every other net
along its guides. There were 39 such nets, 19 of them leaf clock nets of gate copies. The last
stage redraws the macro grid's vias on the SRAMs' supply bars (below). In slice-signoff-16:

- no pin over 320 ps at any corner (worst 313.5 ps at SS);
- setup +6.4 ps at SS and hold +3.7 ps at FF;
- register clock-pin slew at most 47.1 ps at TT;
- a static drop of 0.338%;
- routing, DRC, LVS, equivalence and gate-level simulation.

![routed slice of slice-build-11: the 2 x 2 vertex banks with their gap, the reorder buffer, the clock trunk and the gate copies](runs/img/tlr_slice_routed.png)

**Top.** The top is built from synthesis on the routed slice's views. The slices' clock pins are
set 248 ps ahead of the top's registers, which is the mean arrival at the slice's port registers
(`make slice-insertion`). A west-margin port buffer whose farthest load lies more than 120 um away
gets a repeater half way along the net. Its detailed route reached no marker in seven passes.
top-signoff-16 passes every check:

- electrical (worst slew 275.7 ps at SS);
- levels, on slice-signoff-16;
- slack (setup +111.9 ps at SS, hold +6.6 ps at FF);
- crossings, with the reset synchronizer on `reg_clk` listed;
- clocks, IR (1.43%), LVS, routing and DRC;
- the die-area goal (79,097 um2).

The top's DRC had been open on 1,696 markers of rule M4.W.3 (top-signoff-9). They were the M4 pads
of the slice's macro-grid vias, 96 nm tall where the 0.216 um M5 straps cross the SRAMs' 0.096 um
M4 supply bars. That height is an even multiple of M4's 24 nm minimum, which the rule forbids. The
slice's own DRC takes the SRAMs as black boxes and never judged those pads, but the top's DRC reads
the slice's GDS as layout. The stage `make slice-vias` now redraws each of the 2,201 vias with its
two cut rows in two pads 24 nm tall, with the same cuts, and the top's DRC judges no marker
(runs/rebuild-8.rst).

Flat timing over both levels (flat-timing-11, on the netlists and parasitics of the sign-off runs)
meets setup and hold at SS and FF in func and shift, with every register clock pin clocked in both
modes. Block skew (clock-report-11) is 77.5 ps at SS and 46.0 ps at FF, within the 100 ps limit.

The figures below come from the runs named in the table, on the databases of slice-build-14 and
top-build-12 (RTL of commit a83e540), unless the row names an earlier run.
[runs/README.rst](runs/README.rst) gives each run's RTL commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| cells, slice (synthesis) | about 25,000 | 24,848 at PRIMS_PER_CYCLE 8 (25,748 at 16) | slice-synth-8 |
| cells, top's own logic (synthesis) | about 13,000 | 18,328 | top-signoff-16 |
| cells, block (synthesis) | about 113,000 | 117,720 (4% over) | slice-synth-8, top-signoff-16 |
| PRIMS_PER_CYCLE | 8 to 16, nearest the estimate | 8 | slice-synth-8 |
| placed setup at SS, slice | WNS -62 ps or better | +43.9 ps, TNS 0 | slice-place-8 |
| setup at SS, slice (routed, extracted) | WNS 0 or better | +6.4 ps (output `done_group[1]`), TNS 0, in func and shift | slice-signoff-16 |
| hold, slice (routed, extracted) | 0 or better at SS and FF | +15.3 ps at SS, +11.9 ps at TT, +3.7 ps at FF | slice-signoff-16 |
| placed setup at SS, top (func mode) | WNS -62 ps or better | +170.0 ps, TNS 0 (RTL before 26b98be) | top-place-final |
| setup at SS, top (routed, extracted) | WNS 0 or better | +111.9 ps in func | top-signoff-16 |
| hold, top (routed, extracted) | 0 or better at SS and FF | +29.3 ps at SS, +16.4 ps at TT, +6.6 ps at FF | top-signoff-16 |
| slew, both levels (routed) | at most 320 ps | no pin over at any corner; slice worst 313.5 ps at SS (349 pins up to 403.2 ps in slice-signoff-9); top worst 275.7 ps at SS | slice-signoff-16, top-signoff-16 |
| register clock-pin slew | at most 60 ps at TT | slice 47.1 ps; top 36.7 ps | slice-signoff-16, top-signoff-16 |
| flat timing, both levels | setup and hold met at SS and FF | met in func and shift: setup +107.7 ps SS, +299.4 ps FF; hold +21.0 ps SS, +3.7 ps FF; 34,181 of 34,181 register clock pins clocked in both modes | flat-timing-11 |
| clock insertion, block pin to every flop and SRAM pin | at most 600 ps | at most 395.3 ps at SS, 249.3 ps at FF | clock-report-11 |
| skew, block-wide | at most 100 ps | 77.5 ps at SS, 46.0 ps at FF; 45.6 to 45.7 ps inside each slice, 75.7 ps over slice port registers, top registers and macros | clock-report-11 |
| insertion inside a slice | at most 250 ps (plan), 200 ps first budget | 242.2 ps at SS, skew 45.5 ps inside the slice | slice-signoff-16 |
| hold buffers | under 10% of cell area | slice 0.99% (699 buffers); top 8.43% (3,662 buffers); block 1.99% (6,458 buffers) | shares-11 |
| SLVT share | at most 35% of cells | 11.91% slice, 8.68% top, 11.33% block (139,421 cells) | shares-11 |
| L utilization | 52% to start | 52.00% at the floorplan, 57.01% routed | top-build-12, shares-11 |
| band track use (M2, M4, M6) | at most 70% | 65.8% at the worst cut at global route | top-build-12 |
| global-route overflow | none | 0 at both levels | slice-build-14, top-build-12 |
| routing violations and DRC, top | none | no router marker; DRC clean on the 162 of 810 windows drawn | top-signoff-16 |
| LVS, gate-level simulation, equivalence, top | pass | pass (LVS traced to the cells' pins; the kit has no LVS deck) | top-signoff-16 |
| static IR drop | 0.5% in a slice, 2.0% in the top | slice 0.338% VSS, 0.231% VDD; top 1.43% VDD, 0.94% VSS | slice-signoff-16, top-signoff-16 |
| DRC, routing markers, slice | none | no router marker, DRC clean on the 36 of 117 windows drawn | slice-signoff-16 |
| sustained read beats per 1000 cycles | at least 900 | 969 | top-signoff-16 |
| bench runs | all pass | 12 of 12 | top-signoff-16 |
| mutants | 26 of 30, and 14 of 20 in control | top 29 of 30, 20 of 20 (the survivor is unreachable, see runs/bench-mutants.rst); slice 26 of 30, 20 of 20, with four survivors listed below | top-signoff-16, slice-signoff-16 |
| line and branch coverage | 90% | top 99.4% lines, 98.3% branches; slice 100% and 100% | top-signoff-16, slice-signoff-16 |
| scan shift through every chain | every chain shifts | 4 of 4 slice chains, 21 of 21 block chains, on the netlists of the sign-off runs | scan-shift-12 |
| four-state run | no unknown control output after reset | none (1,637 core cycles) | four-state-9 |
| register port across a core reset, timed gate-level run of the routed top | one of the two outcomes of doc/interface.rst, section Resets, for every phase of the fall | 601 of 601 points pass at TT, SS and FF (fall of `rst_n` swept from 100 ps after to 500 ps before the acknowledging edge in 1 ps steps) | regport-gls-2 |
| Murphi models | no error | read protocol 5,634,994 states, mask cache 957,861 states, no error | model |

Nothing is open in [signoff/pending](signoff/pending).

These weaknesses are not judged by sign-off, or are judged passing, and are listed here:

- Sign-off's electrical check judges cell pins, not ports. On sign-off's SS extraction of
  top-build-12 (`make port-slew`), eleven scan outputs carry more than 320 ps into the constraints' 10 fF load, up to
  413.7 ps at `scan_out[8]`. On top-build-6 such a net ran about 130 um from its buffer in the band
  down the S1-S2 channel on M3 (runs/rebuild-7.rst).
- The margins are small: the slice's setup +6.4 ps at the output `done_group[1]` and hold +3.7 ps at
  FF, and the top's hold +6.6 ps at FF.
- The register port's acknowledge near a fall of `rst_n` is decided by one latch, the enable of
  the port clock gate. Like any synchronizer stage it can resolve late when `rst_n` falls inside
  its own setup and hold window, and no simulation shows metastability. The timed gate-level run
  annotates no timing checks and no conditional delays, keeps one phase of `reg_clk` to `clk`, and
  disturbs reads only (runs/rebuild-10.rst).
- The timed gate-level run needs the routed netlist, so it is part of `make signoff` and not of CI.
- The top's outline follows its synthesized content, so an RTL change can move it by a few sites.
  It is not frozen in the flow.
- The slice's mutants check passes, 26 of 30 and 20 of 20 in control. Four survivors (0, 2, 10 and
  27) appear undetectable by a functional bench (a reset that loads 0 anyway, a half-cycle-early
  clock on one metadata gate, a test enable seen only in test mode, and an input that the one-hot
  head select holds at 0). That reading has not been proved (runs/bench-mutants.rst).
- The bench run `test=error_count` reads the error count only while the block is idle, so it
  never reads 0xFFFE itself, and it saturates the count with slice-read errors alone. It does not
  put a COUNTER_CLEAR in the cycle of an error (runs/bench-mutants.rst).
- Sign-off's DRC runs its deck on windows drawn at random (36 of 117 in the slice, 162 of 810 in
  the top), so DRC outside those windows is not checked.

Release 1.2 (git tag v1.2, commit 93fa7b5) is the state before the register-port changes, signed
off from the RTL of b26b95e with `signoff run --release` passing at both levels (release-1,
runs/rebuild-8.rst). `signoff run --release` has not been run on the databases of this README, and
no tag marks them.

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
| `make slice-cts slice-route slice-final` | the slice's clock tree, global route, detailed route, fill and GDS; `SLICE_FIX=1` adds a repair of the routed wires that has not yet given a routed slice (not part of `make signoff` or CI; last run at commit e5e6e56, runs/slice-fix.rst) |
| `make slice-vias` | the routed slice's macro-grid vias on the SRAMs' supply bars redrawn with M4 pads of legal height, and its GDS streamed again |
| `make slice-views` | the slice's LEF, GDS and one Liberty view per corner, copied to `build/views` |
| `make slice-insertion` | the mean clock arrival at the routed slice's port registers at SS, from which the top's `TOP_SLICE_INSERTION` is set |
| `make top-place` | tlr_top with the slice views through detailed placement (`build/flow/tlr_top`) |
| `make top-cts top-route top-final` | the top's clock tree, global route with its slew, setup and hold repair (the hold repair capped at 700 buffers, then one buffer per endpoint left), detailed route (seven passes), a second route of the nets left with markers, and GDS |
| `make top-eco` | a repair on the routed top: hold, slew and a full reroute (stopped after 20 passes; not part of `make signoff` or CI; last run on the top of commit 9afd16a, runs/top-eco.rst) |
| `make signoff` | every level to GDS, `signoff run` at both levels, and the scripts below |
| `make handoff` | GDS, LEF (the L as an OVERLAP polygon), Liberty at SS, FF and TT, netlist, SPEF, the SDC of each mode and the scan chain order, of both levels in `build/handoff`, with the clock report and a check of each abstract against its routed database |
| `make handoff-check-test` | the abstract check on the good and the two bad abstracts in tests/cases/handoff (the bad ones must fail) |
| `make flat-timing clock-report shares port-slew` | flat timing of both levels, the clock report, L utilization, hold-buffer and SLVT shares, and the slew at the top's output ports |
| `make scan-shift` | scan shift simulation through every chain of both levels |
| `make four-state` | four-state Icarus run of the top RTL |
| `make regport-gls` | timed gate-level run of the register port on the routed top's netlist across a fall of `rst_n` (`REGPORT_CORNER` TT, SS or FF; `make signoff` runs all three) |
| `make slice-image top-image` | pictures of the routed slice and block for this README (`IMAGE_RUN` names the run) |
| `make model-check` | Python reference model self-test, and the bench vectors against their generator |
| `make model` | the two Murphi models (outside CI) |

`build/` is created by the flow; every stage keys on the content of its inputs.
