# Kasos-TPG

Kasos-TPG is the Hough-transform muon stub finder of a drift-tube trigger
ASIC. It takes the hits of one chamber station on its west edge, votes each hit
for eight time-zero hypotheses into eight histograms held in 256x32 SRAM
macros, fits the best peaks by least squares and sends 64-bit track stubs from
its east edge, 344 cycles after each frame began. It runs at 80.16 MHz in
sky130hd as one flat block of about 33,500 cells and eight macros.

![Routed layout](runs/kasos_tpg_routed.png)

## Targets and results

The figures come from run 56 of [runs/README.rst](runs/README.rst), `make
signoff` from a clean checkout of commit c69770b (55 minutes on 8 threads),
which rebuilt the layout of run 51 (commit 3122047) and signs off the frozen
layout and its kit-update ECO and runs the own checks. Figures that touch the
SRAM macros rest on their typical-only view and are estimates.

| Target | Required | Frozen layout | Kit-update ECO |
|---|---|---|---|
| Main clock at ss, 1.60 V, 100 C | 80.16 MHz (12.475 ns) | setup slack +0.977 ns, every mode | +0.622 ns on the updated wires |
| Hold at ff, -40 C, 1.95 V | slack 0 or more | +0.082 ns | +0.079 ns |
| Register port clock, scan shift | 20 MHz, asynchronous | met in both modes | met in both modes |
| Standard cells | about 36,000 | 33,524 synthesized (2 fit engines), 43,714 placed with scan, tree, repair and spares | 43,888 placed |
| SRAM macros | eight 256x32 | 8, 1,525,700 um2 | unchanged |
| Sustained hits | 8 per frame | 8.00 (`+test=workload`, 300 frames) | same netlist function |
| Stub latency | at most 352 cycles | 345 (slot 1); 344 + slot | same |
| Latency jitter | 0 | 0 | same |
| Outline | 1.6:1, 44% starting utilization | 2695.60 x 1683.68 um core (1.60:1), 44.0%; 48.0% placed | unchanged |
| Static IR drop, 10 mW per macro | 3% per rail | 1.28% (23.1 mV), estimate | 1.29% (23.1 mV), estimate |
| Power on the workload | none | 148 mW, an estimate: 80 mW is the added 10 mW a macro, 25 mW the macros' clock pins in their typical view, 43 mW the standard cells | 149 mW, an estimate |
| Clock at the registers | 150 ps slew at tt | 149.4 ps; 6.8 ns mean insertion at ss, 1.10 ns skew, port registers within 0.50 ns | 129.6 ps; 7.0 ns insertion, 1.24 ns skew, port registers within 0.53 ns |
| Kit update | no banned cell, at most 10% of placed cells added, removed, resized or moved | 878 banned cells (2.01%) | none left; 171 added, 0 removed, 1,038 resized, 805 moved: 4.59% (each of the 805 moved cells is also resized, and sign-off counts it twice) |
| Coverage | 90% lines and branches | 99.4% and 98.3% | |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | |

### Cells as placed

`flow/cell_kinds.py` splits the placed cells of the frozen layout (run 51,
which run 56 rebuilt) by the step that added them. The plan gave
about 36,000 cells. Synthesis with the two fit engines that the first
synthesis set (`FIT_ENGINES` = 2) gives 33,524, and the layout adds 31% to
that, mostly buffers from repair.

| Kind | Cells |
|---|---|
| synthesized logic | 33,338 |
| repair buffers, and logic rebuilt by repair | 5,818 and 277 |
| clock tree | 2,331 |
| hold buffers | 1,161 |
| spares, with their ties | 360 |
| SRAM pin drivers | 128 |
| antenna diodes and repair cells | 108 and 88 |
| port buffers | 65 |
| ties | 40 |
| **placed, as sign-off counts them** | **43,714** |

## Status

The frozen layout and its kit-update ECO are **signed off**. In run 56,
`signoff run signoff/kasos_tpg.toml` gave SIGNOFF PASS (29 checks passed) and
`signoff run signoff/kasos_tpg_kit_eco.toml` gave SIGNOFF PASS (30 checks
passed, the `[frozen]` comparison with the frozen layout and the ECO's goal of
at most 10% of placed cells added, removed, resized or moved among them), and
the six own checks passed: the scan shift simulation through the nine chains
of the frozen and the ECO netlists, the comparison of every macro, pin, row
and the outline of the ECO with the frozen DEF, the count of banned cells in
the ECO's netlist (none), the four-state simulation and the clock report. The
ECO holds every unchanged cell in place, and was signed off with the updated
Liberty and the updated extraction rules, which `eco/kit_update.py` makes from
the installed kit at build time. The frozen figures of run 56 equal those of
run 51. Release 1.0 is not named (see below), so `signoff run --release` has
not been run.

RTL freeze is declared at commit 99bf702. Synthesis of that RTL measured
415,929 um2 of standard cells, and scan adds 56,743 um2, so with the macros'
1,525,700 um2 the outline at 44% starting utilization and 1.6:1 is a core of
2695.60 x 1683.68 um (die 2715.84 x 1705.44 um), which `flow/config.mk`
fixes. Later RTL changes need a reason from a report, a review or a failing
test.

Closed: the specification, interface and design review; the reference model
and the generated cases; the full-size RTL; the testbench with ten runs,
coverage and mutants in CI; constraints by mode; the flow to GDS with scan
stitching, spare cells, the clock tree, routing and a routed repair; the
kit-update ECO as a script on the frozen routed database with its own
sign-off configuration; the hand-off views (`make handoff`); the flow through
global placement in CI with the equivalence check, sign-off's early checks and
the floorplan and scan check; the scan shift simulation through the chains of
both netlists and the four-state simulation.

Open, each with its figure in [signoff/pending](signoff/pending) or below:

- Global routing still ends 99 tracks over its adjusted capacity on 93 gcell
  edges, all with free tracks, at the channel's east mouth and in the south
  field, where the target is none. Detailed routing closes with no violation.
  [runs/06_freeze.rst](runs/06_freeze.rst) records the studies.
- The clock's insertion delay is about 6.8 ns at ss, the price of the bound
  on the distance between the tree's cells that meets the clock slew limit,
  and the clock slew itself passes by 0.6 ps in the frozen layout.
- On main, the output ports get their buffers from repair, not from a step
  of their own. The committed layout has one on every output, but a later run with
  a changed placement left 29 stub pins without one, and adding the buffers
  at stitching moved the placement enough to miss hold at ff by 8 ps and
  the clock slew by 0.4 ps (runs 53 and 54, not kept). The margins are that
  narrow: hold at ff is +0.082 ns and the clock slew 0.6 ps under its limit.
- The flow's own extraction reads a 0.05 ns hold miss at ff from the bus
  entry to the midway register that sign-off's extraction does not; the
  hand-off views use sign-off's.
- Two surviving mutants are equivalent and have no test that can catch them:
  a pair of count zero whose key bit differs in the vote bank's tracker
  clear, and a fit engine step that is never zero while a fit runs.
- Known weakness of the algorithm as specified: bins are 1024 position units
  (four wire pitches), so 72% of the hits gathered in the workload have both
  sides in the candidate's bin, and the fit then takes the left side, which
  biases position and time-zero for hits right of their wire.
- Metal density is not checked (`[decks] density` is off). The block
  carries filler cells but no metal fill, so density is the chip's, after
  its fill.
- Closure with margin is not reached. The clock tree's mean insertion at ss
  is 6.8 ns against an aim of 4.5 ns, the clock-pin slew at tt 149.4 ps
  against an aim of 140 ps, and the port registers lie within 0.50 ns of
  the mean against an aim of 0.40 ns. A designed trunk and a stage that
  buffers every port at its pin stand in
  [runs/08_closure_trunk.patch](runs/08_closure_trunk.patch), not on main: at the tree stage the trunk's first version was slower than the stock
  tree (late arrivals up to 8.1 ns), and its second brought 13 of 16
  register taps to 4.1 to 4.9 ns but left gated registers and three taps
  later, so the mean stays above the aim. 
  [runs/08_closure.rst](runs/08_closure.rst) records why and what comes
  next. No second layout from a changed seed has been run.
- Release 1.0 is not named. It is meant for the layout that meets the
  closure aims above, so `signoff run --release` has not been run.

The block is one flat level, so there is no flat timing across a hierarchy
to run.

## Using the repository

The specification is [doc/specification.rst](doc/specification.rst), and what
you see at the ports and registers is in
[doc/interface.rst](doc/interface.rst). The design review is in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration, with the hand-off views, in
[doc/integration.rst](doc/integration.rst). The flow is described in
[flow/README.rst](flow/README.rst) and the run records are in [runs/](runs/).

| Command | What it does |
|---|---|
| `make ci` | the tests that CI runs: model unit tests, case files, sign-off's function checks with mutants and coverage, the flow through global placement with the floorplan check, equivalence of the placed netlist, and sign-off's early checks |
| `make check-place` | synthesis through global placement, with the floorplan and scan check |
| `make signoff` | the whole flow to GDS and the kit-update ECO, then both sign-offs and the project's own checks |
| `make kit-eco` | the kit-update ECO on the frozen routed database |
| `make handoff` | after `make signoff`: databases, GDS, LEF, Liberty and SPEF of each corner, netlists and constraints of both layouts, and the ECO's cell changes |
| `make own-checks` | the scan shift simulation of both netlists, the ECO's comparison of macros, pins and outline with the frozen layout, its count of banned cells, the four-state simulation and the clock report |
| `python3 tests/gen_cases.py` | regenerates the testbench's case files from the reference model |

The test command is `make ci`.

You need the `signoff` command, which is the project's sign-off, Verilator,
OpenROAD for pictures, KLayout for the GDS, Python 3.11 with pytest, and the
sky130A PDK with its SRAM macros in `$PDK_ROOT`. The synthesis, layout,
simulation and equivalence tools, with their versions and the step each one
runs, are described in [tools/README.rst](tools/README.rst). `build/` is where
everything is built; every result is rebuilt from committed files.
