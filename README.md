# Kasos-TPG

Kasos-TPG is the Hough-transform muon stub finder of a drift-tube trigger
ASIC. It takes the hits of one chamber station on its west edge, votes each hit
for eight time-zero hypotheses into eight histograms held in 256x32 SRAM
macros, fits the best peaks by least squares and sends 64-bit track stubs from
its east edge, 344 cycles after each frame began. It runs at 80.16 MHz in
sky130hd as one flat block of about 33,500 synthesized cells and eight macros.

![Routed layout](runs/kasos_tpg_routed.png)

## Releases

| Release | Commit | Decided by | Frozen layout | Kit-update ECO | Mean clk insertion at ss | Hold buffers | Clock delay buffers | Placed cells |
|---|---|---|---|---|---|---|---|---|
| 1.1 | fe27db1 | run 78 | SIGNOFF PASS, +1.427 ns setup, +0.046 ns hold | SIGNOFF PASS, +1.183 ns setup, +0.051 ns hold | 4.370 ns | 28 | 114 | 42,363 |
| 1.0 | 1ff06a5 | run 69 | SIGNOFF PASS, +1.227 ns setup, +0.074 ns hold | SIGNOFF PASS, +1.092 ns setup, +0.094 ns hold | 5.47 ns | 1,739 | 585 | 44,217 |

Each release is the commit that a clean checkout ran `make signoff` on,
with both configurations (`signoff/kasos_tpg.toml` for the frozen layout,
`signoff/kasos_tpg_kit_eco.toml` for its kit-update ECO) and the project's
own checks. The figures of the latest such run are in
[runs/signoff.csv](runs/signoff.csv), recorded with `--record`.

## Release 1.1

Release 1.1 is commit fe27db1, on the frozen RTL of release 1.0. It changes
the flow only: each clock gate gets a copy beside every cluster of its
registers, the clock trunk shares its delay buffers and lets its latest
taps keep their own arrival, the hold repair pads only the paths that miss
its margin, the scan chains are ordered by clock leaf after the tree,
`scan_en` gets a planned buffer tree, and the routed ECO keeps more hold
and slew in hand and repairs slew once more after rerouting. The hand-off
views now include the scan chain description.
[runs/10_recovery.rst](runs/10_recovery.rst) records the runs.

Run 78, `make signoff` from a clean checkout of fe27db1 (105 minutes on 8
threads), gave SIGNOFF PASS for the frozen layout (29 checks passed)
and for its kit-update ECO (30 checks passed), and the six own
checks passed. `signoff run --release` on the same build then gave SIGNOFF
PASS for both configurations (30 checks for the frozen layout and 31 for the
ECO, the `record` check among them), as
[runs/10_recovery.rst](runs/10_recovery.rst) records. The figures below come from run 78 unless a row names
another run.

## Targets and results

The figures come from run 78 (commit fe27db1). Figures that touch the SRAM
macros rest on their typical-only view and are estimates.

| Target | Required | Frozen layout | Kit-update ECO |
|---|---|---|---|
| Main clock at ss, 1.60 V, 100 C | 80.16 MHz (12.475 ns) | setup slack +1.427 ns, every mode | +1.183 ns on the updated wires |
| Hold at ff, -40 C, 1.95 V | slack 0 or more | +0.046 ns | +0.051 ns |
| Register port clock, scan shift | 20 MHz, asynchronous | met in both modes | met in both modes |
| Standard cells | about 36,000 | 33,524 synthesized (2 fit engines), 42,363 placed with scan, clock trunk, repair, port buffers and spares | 42,384 placed |
| SRAM macros | eight 256x32 | 8, 1,525,700 um2 | unchanged |
| Sustained hits | 8 per frame | 8.00 (`+test=workload`, 300 frames) | same netlist function |
| Stub latency | at most 352 cycles | 345 (slot 1); 344 + slot | same |
| Latency jitter | 0 | 0 | same |
| Outline | 1.6:1, 44% starting utilization | 2695.60 x 1683.68 um core (1.60:1), 44.0%; 48.0% placed | unchanged |
| Static IR drop, 10 mW per macro | 3% per rail | 1.28% (23.1 mV), estimate | 1.29% (23.2 mV), estimate |
| Power on the workload | none | 152 mW, an estimate: 104.7 mW in the macros (80 mW the added 10 mW a macro, the rest their clock pins in their typical view), 47.3 mW the standard cells, the clock's share 25.1 mW | 153 mW, an estimate |
| Clock at the registers | 150 ps slew at tt | 128.5 ps; 4.370 ns mean insertion at ss, 0.81 ns skew, functional port registers within 0.234 ns | 136.9 ps; 4.519 ns mean insertion at ss, 0.85 ns skew, functional port registers within 0.240 ns |
| Kit update | no banned cell, at most 10% of placed cells added, removed, resized or moved | 920 (2.17%) banned cells | none left; 21 added, 0 removed, 949 resized and 706 moved as sign-off counts them: 3.95% (each moved cell is also resized and counts twice; the record of cell changes counts 21 added and 2.29%) |
| Coverage | 90% lines and branches | 99.4% and 98.3% | |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | |

### Closure aims

The flow aims inside sign-off's bars, so that a rebuild with another
placement still passes ([flow/README.rst](flow/README.rst), section
Margins). Run 76 is the flow of release 1.1 with placement seed 2 in place
of 1, through the kit-update ECO, judged by sign-off's slack, clocks and
electrical checks on both configurations.

| Aim | Run 69, release 1.0 | Run 78, release 1.1 | Run 76, seed 2 |
|---|---|---|---|
| hold at ff, both modes, +0.03 ns or more | +0.074 ns | +0.046 ns, ECO +0.051 ns | +0.051 ns, ECO +0.056 ns |
| clock-pin slew at tt, 140 ps or less | 125.2 ps | 128.5 ps | 124.8 ps |
| setup at ss on the kit update's wires, positive | +1.092 ns | +1.183 ns | +0.711 ns |
| functional port registers within 0.40 ns of the mean | 0.28 ns | 0.234 ns | 0.316 ns |
| mean clock insertion at ss, 4.5 ns or less | 5.47 ns, missed | 4.370 ns; ECO 4.519 ns, over | 4.372 ns; ECO 4.516 ns, over |
| clock delay buffers of the trunk, 195 or fewer | 585 | 114 | 83 |
| hold buffers, 900 or fewer | 1,739 | 28 | 42 |

The kit-update ECOs end 0.019 and 0.016 ns over the insertion aim: the
update's wire capacitance slows the trees that the frozen layouts balanced
at 4.370 and 4.372 ns. The aims are met on both frozen layouts, and the
ECOs' figures stand in [signoff/pending](signoff/pending).

### Cells as placed

`flow/cell_kinds.py` splits the placed cells by the step that added them.
The plan gave about 36,000 cells. Synthesis with the two fit engines that
the first synthesis set (`FIT_ENGINES` = 2) gives 33,524. Nothing is padded
and no function is cut to meet the plan's figure.

| Kind | Run 69, release 1.0 | Run 78, release 1.1 |
|---|---|---|
| synthesized logic | 33,523 | 32,566 |
| logic rebuilt by repair | 0 | 1,756 |
| repair buffers | 5,500 | 4,506 |
| scan enable tree | | 408 |
| clock tree | 1,936 | 1,893 |
| clock gate copies | | 162 |
| clock delay buffers of the trunk | 585 | 114 |
| hold buffers | 1,739 | 28 |
| spares, with their ties | 360 | 360 |
| SRAM pin drivers | 128 | 128 |
| antenna diodes and repair cells | 112 and 78 | 87 and 99 |
| port buffers, and hold cells at inputs | 173 and 43 | 173 and 43 |
| ties | 40 | 40 |
| **placed, as sign-off counts them** | **44,217** | **42,363** |

Release 1.1 places 1,854 cells fewer (4.2%). The hold buffers fell because
the hold repair now pads only the paths that miss its margin and the chains
shift between neighbours on one clock leaf; the delay buffers because the
gate copies removed the slow gated trees that every tap waited for, and the
trunk shares its delays. The repair's setup step rebuilt more logic (1,756
cells in place of 957 synthesized ones) on the new tree, and this was not
examined further. The power fell from 154 mW to 152 mW and the
clock's share from 27.1 mW to 25.1 mW on the same workload.

## Status

Release 1.1 is **signed off** for both layouts (run 78), as release 1.0 was
(run 69). The ECO holds every unchanged cell in place and was signed off with
the updated Liberty and the updated extraction rules, which
`eco/kit_update.py` makes from the installed kit at build time. The six own
checks passed: the scan shift simulation through the nine chains of the
frozen and the ECO netlists, with every link of each chain checked against
the chain file, the comparison of every macro, pin, row and the outline of
the ECO with the frozen DEF, the count of banned cells in the ECO's netlist
(none), the four-state simulation and the clock report. `make handoff` wrote every view of both layouts from run 78's build in 1 minute 38 seconds, the scan chain descriptions among them. CI (`.ci/run` with an empty HOME) passed its six steps on a clean clone of commit fe27db1 in 10 minutes, beside run 78's sign-off.

RTL freeze is declared at commit 99bf702. Synthesis of that RTL measured
415,929 um2 of standard cells, and scan adds 56,743 um2, so with the macros'
1,525,700 um2 the outline at 44% starting utilization and 1.6:1 is a core of
2695.60 x 1683.68 um (die 2715.84 x 1705.44 um), which `flow/config.mk`
fixes. Later RTL changes need a reason from a report, a review or a failing
test.

Closed: the specification, interface and design review; the reference model
and the generated cases; the full-size RTL; the testbench with ten runs,
coverage and mutants in CI; constraints by mode; the flow to GDS with scan
stitching and chains ordered by clock leaf, a planned scan enable tree, a
buffer at every port by a stage of its own, spare cells, clock gate copies
and a clock trunk designed from the floorplan, routing and a routed repair;
the kit-update ECO as a script on the frozen routed database with its own
sign-off configuration; the hand-off views with the scan chain description;
the flow through global placement in CI with the equivalence check,
sign-off's early checks and the floorplan and scan check; the scan shift
simulation through the chains of both netlists and the four-state
simulation; every closure aim above on two layouts.

Open, each with its figure in [signoff/pending](signoff/pending) or below:

- The kit-update ECOs read a mean clk insertion at ss of 4.519 ns (run 78)
  and 4.516 ns (run 76, seed 2), just over the aim of 4.5 ns that both
  frozen layouts meet, since the update's wire capacitance slows their
  trees.
- Global routing ends 47 tracks over its adjusted capacity on 47 gcell
  edges (99 on 97 in release 1.0, 166 on 160 on the second layout), all
  with free tracks, half of the listed edges in the south field around the
  drift unit's lookup multiplexer. Detailed routing closes with no
  violation on both layouts. Padding that unit's cells cut the overflow to
  25 tracks but cost 0.55 ns of setup and the hold margin (run 74), and was
  not kept.
- The port buffers do not stay at their pins. The port stage puts each
  within 16.7 um of its pin, but they are not fixed in place, and the clock
  tree stage's legalization moves most of them: in release 1.1's final
  layout 140 of 164 stand more than 5 um from there, the farthest
  (`reg_wdata[9]`) 222 um, and release 1.0's layout had 131, up to 127 um.
  Sign-off's port timing passes; holding them FIRM after the port stage
  was not tried.
- The project's own equivalence check proves the placed netlist ahead of
  the clock gate copies. On the stitched netlist with the copies it ends
  with no answer, since it finds no partner in the RTL for a copy's latch;
  sign-off's equivalence and RTL checks prove the final netlist with them.
- 4,506 repair buffers remain, 10.6% of the placed cells. In release 1.0's
  count about 530 sat behind weak gates on short nets and 650 drove only
  another repair buffer, which sizing before buffering would avoid; the
  reset tree (196) and the SRAM write data (about 520) stay by design
  ([runs/10_recovery.rst](runs/10_recovery.rst), section Repair buffers).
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
| `make handoff` | after `make signoff`: databases, GDS, LEF, Liberty and SPEF of each corner, netlists, constraints and scan chain descriptions of both layouts, and the ECO's cell changes |
| `make congestion-map`, `make repair-causes` | the global route's congestion map in `runs/`, and the repair buffers by stage, cause and unit |
| `make own-checks` | the scan shift simulation of both netlists, the ECO's comparison of macros, pins and outline with the frozen layout, its count of banned cells, the four-state simulation and the clock report |
| `python3 tests/gen_cases.py` | regenerates the testbench's case files from the reference model |

The test command is `make ci`.

You need the `signoff` command, which is the project's sign-off, Verilator,
OpenROAD for pictures, KLayout for the GDS, Python 3.11 with pytest, and the
sky130A PDK with its SRAM macros in `$PDK_ROOT`. The synthesis, layout,
simulation and equivalence tools, with their versions and the step each one
runs, are described in [tools/README.rst](tools/README.rst). `build/` is where
everything is built; every result is rebuilt from committed files.
