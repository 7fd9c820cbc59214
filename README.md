# Kasos-TPG

Kasos-TPG is the Hough-transform muon stub finder of a drift-tube trigger
ASIC. It takes the hits of one chamber station on its west edge, votes each hit
for eight time-zero hypotheses into eight histograms held in 256x32 SRAM
macros, fits the best peaks by least squares and sends 64-bit track stubs from
its east edge, 344 cycles after each frame began. It runs at 80.16 MHz in
sky130hd as one flat block of about 33,500 synthesized cells and eight macros.

![Routed layout](runs/kasos_tpg_routed.png)

## Release 1.0

Release 1.0 is commit 1ff06a5. Run 69, `make signoff` from a clean checkout
of that commit (86 minutes on 8 threads), gave SIGNOFF PASS for the
frozen layout (`signoff/kasos_tpg.toml`, 29 checks passed) and for its
kit-update ECO (`signoff/kasos_tpg_kit_eco.toml`, 30 checks passed),
and the project's six own checks passed. Its figures are in
[runs/signoff.csv](runs/signoff.csv), recorded with `--record`, and in the
table below. `signoff run --release` on the same build then gave SIGNOFF
PASS for both configurations: 30 checks for the frozen layout and 31 for the
ECO, the `record` check among them, which compares each run with
`runs/signoff.csv` (run 69, 37m11.571s and 39m44.936s).

## Targets and results

The figures come from run 69 (commit 1ff06a5). Figures that touch the SRAM
macros rest on their typical-only view and are estimates.

| Target | Required | Frozen layout | Kit-update ECO |
|---|---|---|---|
| Main clock at ss, 1.60 V, 100 C | 80.16 MHz (12.475 ns) | setup slack +1.227 ns, every mode | +1.092 ns on the updated wires |
| Hold at ff, -40 C, 1.95 V | slack 0 or more | +0.074 ns | +0.094 ns |
| Register port clock, scan shift | 20 MHz, asynchronous | met in both modes | met in both modes |
| Standard cells | about 36,000 | 33,524 synthesized (2 fit engines), 44,217 placed with scan, clock trunk, repair, port buffers and spares | 44,405 placed |
| SRAM macros | eight 256x32 | 8, 1,525,700 um2 | unchanged |
| Sustained hits | 8 per frame | 8.00 (`+test=workload`, 300 frames) | same netlist function |
| Stub latency | at most 352 cycles | 345 (slot 1); 344 + slot | same |
| Latency jitter | 0 | 0 | same |
| Outline | 1.6:1, 44% starting utilization | 2695.60 x 1683.68 um core (1.60:1), 44.0%; 48.3% placed | unchanged |
| Static IR drop, 10 mW per macro | 3% per rail | 1.29% (23.2 mV), estimate | 1.29% (23.3 mV), estimate |
| Power on the workload | none | 154 mW, an estimate: 80 mW is the added 10 mW a macro, 25 mW the macros' clock pins in their typical view, 49 mW the standard cells | 155 mW, an estimate |
| Clock at the registers | 150 ps slew at tt | 125.2 ps; 5.47 ns mean insertion at ss, 0.78 ns skew, functional port registers within 0.28 ns | 131.0 ps; 5.61 ns mean insertion at ss, 0.87 ns skew, functional port registers within 0.33 ns |
| Kit update | no banned cell, at most 10% of placed cells added, removed, resized or moved | 887 banned cells (2.01%) | none left; 176 added, 0 removed, 986 resized and 742 moved as sign-off counts them: 4.29% (each moved cell is also resized and counts twice; the record of cell changes counts 188 added and 2.64%) |
| Coverage | 90% lines and branches | 99.4% and 98.3% | |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | |

### Closure aims

The flow aims inside sign-off's bars, so that a rebuild with another
placement still passes ([flow/README.rst](flow/README.rst), section
Margins). Run 68 is the same commit's flow with placement seed 2 in place
of 1, judged by sign-off's slack, clocks and electrical checks.

| Aim | Run 56, stock tree | Run 69, release | Run 68, seed 2 |
|---|---|---|---|
| hold at ff, both modes, +0.03 ns or more | +0.082 ns | +0.074 ns | +0.070 ns |
| clock-pin slew at tt, 140 ps or less | 149.4 ps, missed | 125.2 ps | 122.9 ps |
| setup at ss on the kit update's wires, positive | +0.622 ns | +1.092 ns | not run |
| functional port registers within 0.40 ns of the mean | 0.50 ns, missed | 0.28 ns | 0.43 ns, missed |
| mean clock insertion at ss, 4.5 ns or less | 6.84 ns, missed | 5.47 ns, missed | 6.22 ns, missed |

The designed trunk brings every tap's registers within 0.2 ns of the
slowest tap, and the slowest are the vote banks' gated trees: a bank's 315
gated registers span up to 1,900 um of the channel, and their trees take
1.4 to 2.7 ns behind the gate. [runs/09_clock_trunk.rst](runs/09_clock_trunk.rst)
records the trunk's runs, and [signoff/pending](signoff/pending) lists the
missed aims.

### Cells as placed

`flow/cell_kinds.py` splits the placed cells by the step that added them.
The plan gave about 36,000 cells. Synthesis with the two fit engines that
the first synthesis set (`FIT_ENGINES` = 2) gives 33,524, and the layout
adds 10,693 cells (32%) to that in run 69, against 10,190 (30%) in run 56. Nothing is padded and no
function is cut to meet the plan's figure.

| Kind | Run 56, stock tree | Run 69, designed trunk |
|---|---|---|
| synthesized logic | 33,338 | 33,523 |
| repair buffers, and logic rebuilt by repair | 5,818 and 277 | 5,500 and 0 |
| clock tree | 2,331 | 1,936 |
| clock delay buffers of the trunk | | 585 |
| hold buffers | 1,161 | 1,739 |
| spares, with their ties | 360 | 360 |
| SRAM pin drivers | 128 | 128 |
| antenna diodes and repair cells | 108 and 88 | 112 and 78 |
| port buffers, and hold cells at inputs | 65 | 173 and 43 |
| ties | 40 | 40 |
| **placed, as sign-off counts them** | **43,714** | **44,217** |

The trunk took 190 cells more than the stock tree, 585 of them delay
buffers that hold every tap back to the slowest. It did not lower the hold
buffers: 1,441 of its 1,739 came from the hold repair on the global routes, which found 9 endpoints under its 0.05 ns margin and left the worst at +0.110 ns (run 58, with the stock tree, put 833 there for one endpoint). 778 of the pins that the hold buffers drive are scan inputs, the shift path from a flip-flop to its chain neighbour, whose clock skew the trunk does not lower where the two hang on different leaves. Ordering each chain by clock leaf, and a hold margin on the global routes nearer the aim, would lower the count; neither was tried.

## Status

Release 1.0 is **signed off** for both layouts (run 69). The ECO holds every
unchanged cell in place and was signed off with the updated Liberty and the
updated extraction rules, which `eco/kit_update.py` makes from the installed
kit at build time. The six own checks passed: the scan shift simulation
through the nine chains of the frozen and the ECO netlists, the comparison of
every macro, pin, row and the outline of the ECO with the frozen DEF, the
count of banned cells in the ECO's netlist (none), the four-state simulation
and the clock report. `make handoff` wrote every view of both layouts from
run 69's build, and `signoff run --release` passed on both configurations. CI (`.ci/run` with an empty HOME) passed its six steps on a
clean clone of commit 1ff06a5 in 8 minutes.

RTL freeze is declared at commit 99bf702. Synthesis of that RTL measured
415,929 um2 of standard cells, and scan adds 56,743 um2, so with the macros'
1,525,700 um2 the outline at 44% starting utilization and 1.6:1 is a core of
2695.60 x 1683.68 um (die 2715.84 x 1705.44 um), which `flow/config.mk`
fixes. Later RTL changes need a reason from a report, a review or a failing
test.

Closed: the specification, interface and design review; the reference model
and the generated cases; the full-size RTL; the testbench with ten runs,
coverage and mutants in CI; constraints by mode; the flow to GDS with scan
stitching, a buffer at every port by a stage of its own, spare cells, a clock
trunk designed from the floorplan, routing and a routed repair; the
kit-update ECO as a script on the frozen routed database with its own
sign-off configuration; the hand-off views; the flow through global
placement in CI with the equivalence check, sign-off's early checks and the
floorplan and scan check; the scan shift simulation through the chains of
both netlists and the four-state simulation; the margins of hold and
clock-pin slew on two layouts, and of setup on the kit update's wires on
the released one.

Open, each with its figure in [signoff/pending](signoff/pending) or below:

- The mean clock insertion at ss is 5.47 ns (6.22 ns on the second layout)
  against the aim of 4.5 ns, since the vote banks' gated trees are the
  slowest taps and every other tap is held back to them. Cloning each bank's
  clock gate beside each cluster of its registers, or placing those
  registers nearer each other, would shorten them; neither was done.
- The functional port registers lie within 0.28 ns of the mean, but within
  0.43 ns on the second layout, against the aim of 0.40 ns (sign-off's bar
  is 0.5 ns).
- Global routing ends 99 tracks over its adjusted capacity on 97 gcell
  edges, all with free tracks, tightest in the south field, where the
  target is none. Detailed routing closes with no violation.
  [runs/06_freeze.rst](runs/06_freeze.rst) records the studies.
- Hold buffers rose from 1,161 to 1,739 with the trunk (see Cells as placed).
- The flow's own extraction reads a 0.05 ns hold miss at ff from the bus
  entry to the midway register that sign-off's extraction does not (run
  51); the hand-off views use sign-off's.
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
