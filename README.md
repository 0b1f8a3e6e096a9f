# Mittenwald-TLR

Mittenwald-TLR is the bitmask tile-list reader of a mobile GPU. It walks the binner's three-level
bitmask trees (64-bit root, 64-bit middle masks, 256-bit leaf words of 16-bit coverage vectors),
finds the primitives that cover each bin, fetches their index triples and vertex records over one
AXI4 read master, and feeds four rasterizers with up to one triangle per cycle each. The block is
built in ASAP7 for 800 MHz at SS: a top level `tlr_top` with the dispatcher, the read arbiter, a
mask cache and the register port, around four instances of the hardened partition `tlr_slice`
(walker, coverage decoder, reorder buffer, vertex gatherer, output stage), in an L-shaped outline.

![placed top: slices and cache macros grey, top units coloured](runs/img/tlr_top_placed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the partition budgets in [doc/budgets.rst](doc/budgets.rst),
the review of the plan in [doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/README.rst).

## Status

The design is **not signed off**. Both levels are synthesized and placed at full size on the
designed floorplan; clock trees, routing, GDS and a whole `signoff run` have not been done yet.
The placed top misses setup only on its register-port outputs, whose constraint form cannot
pass as built (see [runs/top-place.rst](runs/top-place.rst)); its own logic has 230.8 ps of
slack. Figures come from the runs named in the table. Unless
[runs/README.rst](runs/README.rst) names another commit for a run, they are those of commit
f2f30d0; the RTL and the flow up to placement have not changed since.

| Target | Specification | Measured | Run |
|---|---|---|---|
| cells, slice (synthesis) | about 25,000 | 24,848 at PRIMS_PER_CYCLE 8 (25,748 at 16) | slice-synth |
| cells, top's own logic (synthesis) | about 13,000 | 18,456 | top-place-8 |
| cells, block (synthesis) | about 113,000 | 117,848 (4% over) | slice-synth-8, top-place-8 |
| PRIMS_PER_CYCLE | 8 to 16, nearest the estimate | 8 | slice-synth |
| placed WNS / TNS at SS, slice | -62 ps or better | +43.9 / 0 ps (24,687 cells, 78.95 x 125.28 um core) | slice-place-8 |
| placed WNS / TNS at SS, top | -62 ps or better | -3,246 / -160,026 ps on the register-port outputs and scan_en fan-out; +230.8 ps worst inside the top | top-place-8 |
| L utilization | 52% | 52.00% of 58,869 um2 (269.7 x 291.1 um box) | top-place-8 |
| slice utilization at floorplan | up to about 62% | 62.9% | slice-place-8 |
| band width over S2 and S3 | at least 16 um, from its tracks | 19.13 um | top-place-8 |
| band track use (M2, M4, M6) | at most 70% | 63.2% by netlist count (487 nets on 771 tracks, top-place-8); router's use 69.4% at the worst cut (top-tall2) | top-place-8, top-tall2 |
| pin density | every edge routable | worst 16.4% of an edge's tracks; global-route overflow at the pins under S1 (open) | top-place-8, top-tall2 |
| sustained read beats per 1000 cycles | at least 900 | 969 | bench-mutants-8 |
| bench runs | all pass | 10 of 10 | bench-mutants-8 |
| mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | bench-mutants-8 |
| line and branch coverage | 90% | passed | bench-first |
| Murphi models | no error | read protocol 5,634,994 states, mask cache 957,861 states, no error | model |
| clock insertion and skew, hold, IR drop, DRC, LVS, flat timing | see the specification | not run | |

What is open is listed in [signoff/pending](signoff/pending), one row a check, with its reason.
The main open items are the register-port output constraints (an RTL change in tlr_regs, so
that `reg_rdata` leaves from a `reg_clk` register), both clock trees (a trial tree inside the
slice gave 320 to 370 ps of insertion against its 200 ps budget), routing and GDS, and the
project's own scripts for flat timing, the clock report, hold-buffer and SLVT shares, scan
shift and the four-state run. RTL freeze is not declared.

## Building

The project needs the installed `signoff` command, which is its sign-off: only its verdict
SIGNOFF PASS counts as signed off. It also needs OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and
Python 3; `make model` also needs rumur. The test command is `make ci`, which `.ci/run` calls
after installing what it lacks.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, design and mutant checks on the top, the slice flow through global placement with its checks, `signoff run --early` on both levels, floorplan rules |
| `make slice-place` | tlr_slice from RTL through detailed placement (`build/flow/tlr_slice`) |
| `make slice-abstract` | the slice's LEF and one Liberty view per corner from its placed database |
| `make top-place` | tlr_top with the slice abstract through detailed placement (`build/flow/tlr_top`) |
| `make model-check` | Python reference model self-test, and the bench vectors against their generator |
| `make model` | the two Murphi models (outside CI) |

`build/` is created by the flow; every stage keys on the content of its inputs.
