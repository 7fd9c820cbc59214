# Kasos-TPG

Kasos-TPG is the Hough-transform muon stub finder of a drift-tube trigger
ASIC. It takes the hits of one chamber station on its west edge, votes each hit
for eight time-zero hypotheses into eight histograms held in 256x32 SRAM
macros, resolves on which side of its wire each hit of the best peaks lies,
fits those peaks by least squares and sends 64-bit track stubs from its east
edge, 350 cycles after each frame began. It runs at 80.16 MHz in sky130hd as
one flat block of about 40,000 synthesized cells and eight macros.

![Routed layout](runs/kasos_tpg_routed.png)

## Releases

| Release | Commit | Decided by | Frozen layout | Kit-update ECO | Mean clk insertion at ss | Hold buffers | Clock delay buffers | Placed cells |
|---|---|---|---|---|---|---|---|---|
| 2.3 | 9ca15d7 | run 104 | SIGNOFF PASS, +0.536 ns setup, +0.049 ns hold | SIGNOFF PASS, +0.487 ns setup, +0.045 ns hold | 4.052 ns | 27 | 121 | 49,010 |
| 2.2 | 7773d2c | run 102 | SIGNOFF PASS, +0.783 ns setup, +0.053 ns hold | SIGNOFF PASS, +0.689 ns setup, +0.047 ns hold | 4.153 ns | 8 | 115 | 48,842 |
| 2.1 | 98d5566 | run 99 | SIGNOFF PASS, +0.691 ns setup, +0.041 ns hold | SIGNOFF PASS, +0.602 ns setup, +0.039 ns hold | 4.074 ns | 30 | 98 | 49,068 |
| 2.0 | b13c19f | run 92 | SIGNOFF PASS, +0.965 ns setup, +0.048 ns hold | SIGNOFF PASS, +0.880 ns setup, +0.061 ns hold | 4.104 ns | 23 | 114 | 48,962 |
| 1.1 | fe27db1 | run 78 | SIGNOFF PASS, +1.427 ns setup, +0.046 ns hold | SIGNOFF PASS, +1.183 ns setup, +0.051 ns hold | 4.370 ns | 28 | 114 | 42,363 |
| 1.0 | 1ff06a5 | run 69 | SIGNOFF PASS, +1.227 ns setup, +0.074 ns hold | SIGNOFF PASS, +1.092 ns setup, +0.094 ns hold | 5.47 ns | 1,739 | 585 | 44,217 |

Each release is the commit that a clean checkout ran `make signoff` on,
with both configurations (`signoff/kasos_tpg.toml` for the frozen layout,
`signoff/kasos_tpg_kit_eco.toml` for its kit-update ECO) and the project's
own checks. Each release was signed off against the limits of its own
commit. Release 2.1's limits move the die-area goal to its outline
(4,824,000 to 4,831,000 um2), so a rerun of release 2.0 under them fails
that goal, and releases 2.2 and 2.3 keep them. Releases 1.0 and 1.1 share
their function and RTL; release 2.0 changes the function, and releases 2.2
and 2.3 mend faults of it. The figures of the latest such run are in
[runs/signoff.csv](runs/signoff.csv), recorded with `--record`. Each earlier
release still builds from its commit.

## Release 2.3

Release 2.3 is commit 9ca15d7. It mends one fault of release 2.2's RTL and
lays the block out again on release 2.2's outline, pins, constraints and
flow. `STATUS.BUSY` is now high from cycle 0 of every frame started with
`ENABLE` high through the cycle that begins at the edge where that frame's
last stub slot is sampled (cycle 350 + `FIT_ENGINES` - 1), so it is one level
over the spans of all enabled frames, as
[doc/interface.rst](doc/interface.rst) states in its section Registers.
Before, each frame's `BUSY` rose one cycle after its cycle 0 and fell two
cycles before the end of its span, and where one enabled frame's span ended
just as the next one's began, `BUSY` dropped for one to three cycles, so that
a `STATUS` poll could let a table be written under a frame in flight. The
stubs, counters, ports, pins, abstract and port budgets are those of release
2.2.

`tb/kasos_tpg_checks.sv` gains a check bound into the register file that
compares `BUSY` in every cycle with the spans of the enabled frames, and the
testbench gains the case `handover`, which starts the next enabled frame 2
and 1 cycles before, at, and 1 cycle after the last stub slot of a
resynchronized frame. Sign-off's bench takes twelve runs at most and has
twelve, so `handover` runs in the extra bench of both sign-off
configurations and in `make bench-checks`, which now runs thirteen. On
release 2.2's RTL the checks fail all thirteen runs, and on release 2.3's all
pass. The RTL change was laid out anew, as release 2.2's was, since it adds
one term to `BUSY` and two cycles to each frame's tracked span and the flow
rebuilds the layout in about six minutes. No ECO script or metal patch was
written for it, and none from an earlier release is left to run. Release
2.2's layout still builds from commit 7773d2c.

The new layout keeps every closure aim but the global route's. Its setup
slack at ss falls from +0.783 to +0.536 ns (+0.487 ns on the ECO), and its
global route ends 62 tracks over the adjusted capacity on 50 edges (40 on
39 with placement seed 2), against release 2.2's 7 and 4, most of them in
and just above the south field. Detailed routing closes with no violation
on both. [runs/17_busy.rst](runs/17_busy.rst) records the fault, the test
and runs 104 and 105.

## Release 2.2

Release 2.2 is commit 7773d2c. It mends two faults of release 2.1's RTL and
lays the block out again on release 2.1's outline, pins, constraints and
flow. `STATUS` now shows `ALIGNED` and clears `RESYNC_PENDING` from the
cycle in which a `hit_sof` starts the frames from waiting. Before, both bits
lagged such a start by one cycle, and where `hit_sof` restarted the frames
right at the end of a resynchronized frame `ALIGNED` fell for that cycle.
The register port takes each synchronized reset through a further two-flop
synchronizer, so that its access enable, and with it the acknowledge level,
the read data and the table clock gates, changes only at `clk` edges, and
the request and the held address and data change only at `reg_clk` edges.
Before, an `rst_n` or `reg_rst_n` that fell near an edge could leave a table
word written in part, or acknowledged and not written, or a read word mixed.
An access can now still be made at the first three `clk` edges after `rst_n`
falls, as [doc/interface.rst](doc/interface.rst) states in its sections
Resets and Where requests meet. The stubs, ports, pins, abstract and port
budgets are those of release 2.1.

The testbench gains the case `restarts` (the twelfth run), and
`tb/kasos_tpg_checks.sv` holds two checks bound into the RTL, of the frame
phase against `ALIGNED` and `RESYNC_PENDING` in every cycle and of the
access enable against the `clk` edges. Sign-off counts a bound check as the
bench reaching inside the design, so the checks run in an extra bench of
the same testbench in sign-off's coverage check, which a release run leaves
out, and `make bench-checks`, one of the own checks, runs every run with
them. Sign-off's mutants check runs that extra bench too, but on the design
read flat, where the binds attach to nothing. On release 2.1's RTL the
checks fail every run.
The RTL change was laid out anew rather than as an ECO on release 2.1's
routed database, since it replaces one flip-flop by two synchronizers
(three flip-flops more, with their clock and scan links) and the flow
rebuilds the layout in about six minutes, so no ECO script or metal patch
was written for it. Release 2.1's layout still builds
from commit 98d5566. [runs/16_restarts_resets.rst](runs/16_restarts_resets.rst)
records the faults, the tests and runs 100 to 103.

## Release 2.1

Release 2.1 is commit 98d5566. It lays release 2.0's RTL out on the outline
that RTL gives at 44% starting utilization, where release 2.0 kept the core
of release 1.x (45.9%). No function, port, clock or constraint changes. The
core is 2,752.64 x 1,719.04 um (44.04%) and the die 2,772.88 x 1,740.80 um.
All 13 new rows went to the central channel and the new width to the east
field. The pins keep their edges, layers and order. The hit and stub pins
move north by 17.68 um, the stub pins east by 57.04 um with their edge, and
every south pin east by 28.52 um, and
[doc/pin_table.rst](doc/pin_table.rst), which `make pin-table` rebuilds from
both outlines, gives each pin's position in release 2.0 and 2.1. Release 2.0
built from its commit still gives its own outline.

The flow of release 2.0 changes in four places. The midway bus registers get
a free site on either side, the taps and clock gates over the registers at
the data ports join the clock trunk first and without a hub, and a scan
chain takes a flip-flop that may end it from its neighbour where a band of
gated leaves left it without two. The flow's timing sessions read their port
budgets on their own parasitics, extract each corner with its own rules and
time each gate input on its own, and `make timing-agreement` compares them
with sign-off within 10 ps. [runs/15_outline.rst](runs/15_outline.rst)
records the split of the rows, both placement seeds and the release run
(runs 93 to 99), and [runs/release2_paths.rst](runs/release2_paths.rst) the
worst paths of release 2.0's release runs.

## Release 2.0

Release 2.0 is commit b13c19f. It resolves the side of the hits that the
fit gathers with both sides in the candidate's bin, which release 1.x put on
the left: a hit with one side in the bin takes that side, and the others
are resolved against a least-squares line through the wires of all
gathered hits and then against one through the positions that step chose
([doc/specification.rst](doc/specification.rst), section Fit). The stub
word is unchanged and the stub latency moves from 344 to 350 cycles, since
each fit engine gains a store of its hits, a second small multiplier and
the two steps. On the workload the share of correct sides rises from 46%
to 84% and the stubs' time-zero error on their own hits falls from 124 to
55 time units RMS ([runs/11_side_scores.rst](runs/11_side_scores.rst),
which also gives why the plan's 92 to 94% is reached only at the track's
own hypothesis).

The layout keeps the outline, pins and die area of release 1.x. The flow
of release 1.1 changes in five places: the port buffers are held at their
pins; the clock tree's buffers are moved to their loads when they join a
field; the tree's delay buffers are `clkdlybuf4s18_2` cells balanced to
the common time that the first round measures, shared on the trunk in
every round, under hubs of five taps and spine points of four loads; the
tree stage's hold repair pads only the paths that miss its margin; and the
hit, scan and reset inputs get a `dlymetal6s6s_1` at the pin. The hand-off's
timing sessions read the constraints' port drivers and loads, and `make
equiv-gates` proves the clock gate copies equivalent on their own.
[runs/13_release2.rst](runs/13_release2.rst) records the RTL and the first
layouts (runs 80 to 85), [runs/14_clock_balance.rst](runs/14_clock_balance.rst)
the clock balancing and the release run (runs 87 to 92), and
[runs/12_sizing.rst](runs/12_sizing.rst) a trial of sizing drivers ahead of
repair that was not kept.

Run 92, `make signoff` from a clean checkout of commit b13c19f (102
minutes on 8 threads), gave SIGNOFF PASS for the frozen layout (29 checks
passed) and for its kit-update ECO (30 checks passed), recorded with
`--record`, and the nine own checks passed. On run 92's build, with the checkout at
commit 8080d63 (b13c19f with that record), `signoff run --release` gave
SIGNOFF PASS for the frozen layout (30 checks, the `record` check among
them, 42 minutes) and for its ECO (31 checks, 47 minutes), one after the
other. `make handoff`
wrote every view of both layouts from run 92's build. CI (`.ci/run` with an
empty HOME) passed its seven steps on a clean clone of b13c19f in 7 minutes
46 seconds.

Commit 661ec2a was named release 2.0 first, on run 85 (`make signoff` from
a clean checkout of 24382a8, whose flow equals 661ec2a's): both layouts
passed, with the mean clk insertion over its aim (4.535 ns, ECO 4.682 ns)
and more delay and hold buffers than release 1.1. Run 87, `make signoff`
from a clean checkout of 661ec2a itself, passed the frozen layout and its
own checks; its ECO sign-off passed every check and then stopped on a full
disk before writing its conclusion, so it is not a pass. The clock
balancing of commit db133d6 then met those aims, and release 2.0 moved to
b13c19f, which adds the open items to it. The layouts of 661ec2a and
b13c19f have the same RTL, outline and pins.

## Release 1.1

Release 1.1 is commit fe27db1, on the RTL of release 1.0. It changes the
flow only: each clock gate gets a copy beside every cluster of its
registers, the clock trunk shares its delay buffers and lets its latest
taps keep their own arrival, the hold repair pads only the paths that miss
its margin, the scan chains are ordered by clock leaf after the tree,
`scan_en` gets a planned buffer tree, and the routed ECO keeps more hold
and slew in hand. Run 78, `make signoff` from a clean checkout of fe27db1,
gave SIGNOFF PASS for both layouts and its own checks passed, and
`signoff run --release` passed on both
([runs/10_recovery.rst](runs/10_recovery.rst)).

## Targets and results

The figures come from run 104 (commit 9ca15d7, release 2.3) unless a row
names another run. Figures that touch the SRAM macros rest on their
typical-only view and are estimates.

| Target | Required | Frozen layout | Kit-update ECO |
|---|---|---|---|
| Main clock at ss, 1.60 V, 100 C | 80.16 MHz (12.475 ns) | setup slack +0.536 ns, every mode | +0.487 ns on the updated wires |
| Hold at ff, -40 C, 1.95 V | slack 0 or more | +0.049 ns | +0.045 ns |
| Register port clock, scan shift | 20 MHz, asynchronous | met in both modes | met in both modes |
| Standard cells | about 36,000 | 39,623 synthesized (2 fit engines), 49,010 placed with scan, clock trunk, repair, port buffers and spares | 49,024 placed |
| SRAM macros | eight 256x32 | 8, 1,525,700 um2 | unchanged |
| Sustained hits | 8 per frame | 8.00 (`+test=workload`, 300 frames) | same netlist function |
| Stub latency | at most 352 cycles | 351 (slot 1); 350 + slot | same |
| Latency jitter | 0 | 0 | same |
| Outline | 1.6:1, 44% starting utilization, fixed at RTL freeze | 2752.64 x 1719.04 um core (1.60:1), die 2772.88 x 1740.80 um (4,827,030 um2), 44.04% at the start, 48.4% placed | unchanged |
| Static IR drop, 10 mW per macro | 3% per rail | 1.30% (23.5 mV), estimate | 1.31% (23.5 mV), estimate |
| Power on the workload | none | 152 mW, an estimate: 104.7 mW in the macros (80 mW the added 10 mW a macro, the rest their clock pins in their typical view), 47.0 mW the standard cells, the clock's share 22.6 mW | 152 mW, an estimate, the clock's share 23.1 mW |
| Clock at the registers | 150 ps slew at tt | 66.5 ps; 4.052 ns mean insertion at ss, 0.66 ns skew, functional port registers within 0.229 ns | 68.0 ps; 4.179 ns mean insertion at ss, 0.67 ns skew, functional port registers within 0.227 ns |
| Kit update | no banned cell, at most 10% of placed cells added, removed, resized or moved | 950 (1.94%) banned cells | none left; 14 added, 0 removed, 961 resized and 759 moved as sign-off counts them: 3.54% (each moved cell is also resized and counts twice; the record of cell changes counts 1.99%) |
| Coverage | 90% lines and branches | RTL figure, no layout check: 99.5% and 98.6% | RTL figure, no layout check |
| Mutants caught by the testbench | sign-off's minimum shares: all mutants 85% (26 of 30), control mutants 70% (14 of 20) | RTL figure, no layout check. Caught on the RTL in run 104: all mutants 29 of 30 (97%), control mutants 20 of 20 (100%) | RTL figure, no layout check |

### Closure aims

The flow aims inside sign-off's bars, so that a rebuild with another
placement still passes ([flow/README.rst](flow/README.rst), section
Margins). Runs 103 and 105 are the flows of release 2.2 and 2.3 with
placement seed 2 in place of 1, through the kit-update ECO, judged by
sign-off's slack, clocks and electrical checks on both configurations. The
counts of buffers are per 1,000 placed cells. The functional port
registers' figures are sign-off's for the func mode at ss. Releases 2.0
and 2.1 with their seed-2 runs are in [runs/README.rst](runs/README.rst).

| Aim | Run 78, release 1.1 | Run 99, release 2.1 | Run 102, release 2.2 | Run 103, 2.2 seed 2 | Run 104, release 2.3 | Run 105, 2.3 seed 2 |
|---|---|---|---|---|---|---|
| hold at ff, both modes, +0.03 ns or more | +0.046 ns, ECO +0.051 ns | +0.041 ns, ECO +0.039 ns | +0.053 ns, ECO +0.047 ns | +0.045 ns, ECO +0.040 ns | +0.049 ns, ECO +0.045 ns | +0.046 ns, ECO +0.031 ns |
| clock-pin slew at tt, 140 ps or less | 128.5 ps | 64.7 ps, ECO 67.4 ps | 70.5 ps, ECO 73.0 ps | 72.4 ps, ECO 75.7 ps | 66.5 ps, ECO 68.0 ps | 79.2 ps, ECO 83.6 ps |
| setup at ss on the kit update's wires, positive | +1.183 ns | +0.602 ns | +0.689 ns | +0.584 ns | +0.487 ns | +0.778 ns |
| functional port registers within 0.40 ns of the mean | 0.234 ns, ECO 0.240 ns | 0.237 ns, ECO 0.237 ns | 0.264 ns, ECO 0.275 ns | 0.255 ns, ECO 0.257 ns | 0.229 ns, ECO 0.227 ns | 0.207 ns, ECO 0.197 ns |
| mean clock insertion at ss, 4.5 ns or less | 4.370 ns; ECO 4.519 ns, over | 4.074 ns; ECO 4.211 ns | 4.153 ns; ECO 4.290 ns | 4.064 ns; ECO 4.201 ns | 4.052 ns; ECO 4.179 ns | 4.125 ns; ECO 4.261 ns |
| clock delay buffers, no more than release 1.1 | 114, 2.69 | 98, 2.00 | 115, 2.35 | 108, 2.21 | 121, 2.47 | 115, 2.27 |
| hold buffers, no more than release 1.1 | 28, 0.66 | 30, 0.61 | 8, 0.16 | 21, 0.43 | 27, 0.55 | 18, 0.35 |
| global routing without overflow (release 2.1) | | 8 tracks, over | 7 tracks, over | 4 tracks, over | 62 tracks, over | 40 tracks, over |

On release 2.3 every aim holds on both layouts through the kit-update ECO
but the global route's, which is open in [signoff/pending](signoff/pending).
Its overflow is larger than release 2.2's on both seeds, 62 tracks on 50
edges and 40 on 39, each edge one to four tracks over its adjusted
capacity with free tracks left. On the first layout all but one of them lie in the
south field or at the mouth of the side channel between the third and
fourth macro columns just above it, and on the second 26 lie there and 13
in the east field. The flow is that of release 2.2, and the placements
differ only through the changed netlist. The second layout's hold on the
ECO, +0.031 ns, is just inside its aim. The first layout's 121 clock delay
buffers are more than release 1.1's 114 but 2.47 per 1,000 cells against
its 2.69, the figure that the aim compares. The clock skew, which is no
aim, is 0.66 ns (ECO 0.67 ns). The trials of release 2.2 are in
[runs/16_restarts_resets.rst](runs/16_restarts_resets.rst) and those of
release 2.3 in [runs/17_busy.rst](runs/17_busy.rst).

### Cells as placed

`flow/cell_kinds.py` splits the placed cells by the step that added them.
The plan gave about 36,000 cells, and the design review's estimate for
release 2.0 was 36,500 to 38,500. Synthesis with the two fit engines that
the first synthesis set (`FIT_ENGINES` = 2) gives 39,623 (run 104). Nothing
is padded and no function is cut to meet the plan's figure.

| Kind | Run 78, release 1.1 | Run 85, 661ec2a | Run 92, release 2.0 | Run 99, release 2.1 | Run 102, release 2.2 | Run 104, release 2.3 |
|---|---|---|---|---|---|---|
| synthesized logic | 32,566 | 39,867 | 39,622 | 39,689 | 39,279 | 39,314 |
| logic rebuilt by repair | 1,756 | 0 | 593 | 455 | 702 | 519 |
| repair buffers and inverters | 4,506 | 8,384 | 5,189 | 5,260 | 5,092 | 5,430 |
| scan enable tree | 408 | 445 | 445 | 459 | 440 | 453 |
| clock tree | 1,893 | 2,313 | 1,836 | 1,834 | 2,030 | 2,012 |
| clock gate copies | 162 | 193 | 193 | 187 | 195 | 189 |
| clock delay buffers of the trunk | 114 | 176 | 114 | 98 | 115 | 121 |
| hold buffers | 28 | 74 | 23 | 30 | 8 | 27 |
| spares, with their ties | 360 | 360 | 360 | 360 | 360 | 360 |
| SRAM pin drivers | 128 | 128 | 128 | 128 | 128 | 128 |
| antenna diodes and repair cells | 87 and 99 | 75 and 81 | 103 and 98 | 231 and 79 | 142 and 93 | 111 and 88 |
| port buffers, and hold cells at inputs | 173 and 43 | 169 and 43 | 173 and 45 | 173 and 45 | 173 and 45 | 173 and 45 |
| ties | 40 | 40 | 40 | 40 | 40 | 40 |
| **placed, as sign-off counts them** | **42,363** | **52,348** | **48,962** | **49,068** | **48,842** | **49,010** |

The fit engines add 6,721 synthesized cells ([runs/13_release2.rst](runs/13_release2.rst),
section RTL and synthesis). In run 85 the tree stage's setup repair, with
one end 14 ps short of its margin, sized every cell and then traded sizes
for 3,771 buffers and inverters for area; on the tree of run 92 it added
26 buffers. The delay buffers are `clkdlybuf4s18_2` cells in run 92 and
`clkbuf_8` before. The power fell from 153 mW (run 85) to 151 mW and the
clock's share from 24.4 mW to 22.3 mW on the same workload; the IR drop is
1.27% in both. On release 2.1's outline (run 99) the power is 151.7 mW with
the clock's 22.7 mW (152.4 and 23.2 mW on the ECO), and the worst static IR
drop 1.32% (23.8 mV; ECO 1.33%) against run 92's 1.27%, over met5 straps
that are 2% longer. The antenna diodes rose from 103 to 231 on the longer
routes. Release 2.2's layout (run 102) gives 151.7 mW with the clock's
22.7 mW (152.4 and 23.1 mW on the ECO) and 1.31% of drop on both layouts,
and release 2.3's (run 104) 151.7 mW with the clock's 22.6 mW (152.5 and
23.1 mW on the ECO) and 1.30% and 1.31%.

## Status

Release 2.3 has **SIGNOFF PASS** for both layouts (run 104, `make signoff`
from a clean checkout of 9ca15d7, 65 minutes on 8 threads, with the lock
check; its eleven own checks passed), as releases 2.2 (run 102), 2.1 (run
99), 2.0 (run 92), 1.1 (run 78) and 1.0 (run 69) had; what was run on which
commit is under each release above. The ECO holds every unchanged cell in
place and was signed off with the updated Liberty and the updated
extraction rules, which `eco/kit_update.py` makes from the installed kit at
build time. The own checks are the testbench's thirteen runs with the
checks bound into the RTL, the scan shift simulation through the nine
chains of the frozen and the ECO netlists, with every link of each chain
checked against the chain file, the comparison of every macro, pin, row
and the outline of the ECO with the frozen DEF, the count of banned cells
in the ECO's netlist, the distance of every port buffer from its pin in
both layouts, the four-state simulation, the clock report, the equivalence
of the clock gate copies and the pin table, rebuilt from both outlines and
compared with [doc/pin_table.rst](doc/pin_table.rst).

Run 104's build folder was lost with its machine. Run 106 is `make
signoff` again from a clean checkout of commit 4cabda7 (9ca15d7 with run
104's recorded figures and the open items) on the replaced machine: 62
minutes on 8 threads, SIGNOFF PASS for both layouts, its eleven own checks
passed, and the same [runs/signoff.csv](runs/signoff.csv) as run 104, with
the same global-route overflow. `signoff run --release` then passed on both
configurations of run 106's build, with the checkout at 4cabda7: SIGNOFF
PASS for the frozen layout (30 checks, lock and record among them, 27
minutes) and for the ECO (31 checks, 30 minutes). In both release runs sign-off's
comparison of the RTL with the final netlist left 186 compare points on
random cycles, as in run 104. `make handoff` rebuilt every view in run
106's build folder, and `make timing-agreement` passed on both layouts
(within 2.4 ps frozen, 2.3 ps ECO); the hand-off's logs read every worst
slack within 2 ps of sign-off's. CI (`.ci/run`, empty HOME) passed 7 of 7
on a clean clone of 4cabda7 (321 s). The figures in this README come from
run 104 at commit 9ca15d7, which run 106 repeated, unless a row names
another run; the commits after 9ca15d7 change records and documents only.

RTL freeze of release 2.0 is declared at commit d9ba8c3, which lifted the
freeze of release 1.x (commit 99bf702) for the side resolution alone.
Release 2.1 kept it, release 2.2 changes the RTL at two faults that
failing tests show (commits 65341b0 and 9585896), and release 2.3 at one
(commit 9ca15d7), without a change of function beyond them. Synthesis of release 2.0's RTL measured 494,061 um2 of
standard cells, and scan adds 64,076 um2, so with the macros' 1,525,700 um2
the outline at 44% is a core of 2752.64 x 1719.04 um (44.04%) and a die of
2772.88 x 1740.80 um; `flow/config.mk` fixes the core, and the floorplan
check holds the start to 44.0% within 0.1 point. Later RTL changes need a
reason from a report, a review or a failing test.

Closed: the specification, interface and design review, with the release
2.0 change and its review; the reference model, its scores of the side
rules and the generated cases; the full-size RTL, with release 2.2's
mends of the status at a frame restart and of the register port's reset
paths and release 2.3's mend of `BUSY`; the testbench with twelve runs and
an extra bench, coverage and mutants in CI, the checks of the frame phase,
`BUSY` and the access enable bound into the RTL, and elaboration with one
to three fit engines; constraints by mode; the flow
to GDS with scan stitching and chains ordered by clock leaf, a planned scan
enable tree, a buffer at every port held at its pin, spare cells, clock
gate copies and a clock trunk designed from the floorplan, routing and a
routed repair; the kit-update ECO as a script on the frozen routed database
with its own sign-off configuration; the hand-off views with the scan chain
description; the flow through global placement in CI with the equivalence
check, sign-off's early checks and the floorplan and scan check; the scan
shift simulation through the chains of both netlists, the four-state
simulation and the equivalence of the clock gate copies; release 2.1's
outline at 44%, its pin table and supply feed points; setup, hold, the
clock slew, the mean clock insertion, the functional port registers and
both buffer counts on two layouts through the kit-update ECO; the flow's
timing sessions within 10 ps of sign-off on the worst input and register
paths (`make timing-agreement`).

Open, each with its figure in [signoff/pending](signoff/pending) or below:

- Global routing ends 62 tracks over its adjusted capacity on 50 gcell
  edges (run 104; 40 on 39 on the second layout, run 105), all with free
  tracks, against release 2.1's aim of none and release 2.2's 7 and 4. Most
  lie in the south field or at the mouth of the side channel between the
  third and fourth macro columns just above it, where releases 1.1 to 2.2
  overflowed too. Detailed routing closes with no violation.
- A register read whose access is made in the first `clk` cycles after
  `rst_n` falls returns an undefined value for a register that `rst_n`
  clears, as the interface specification states. At the edge where the
  reset falls such a bit can also go metastable in `read_data`, and it then
  has about two `reg_clk` periods to settle before `reg_rdata` takes it,
  which no timing check covers.
- The checks bound into the RTL run in an extra bench, since sign-off
  counts a bind as the bench reaching inside the design, so a release run
  of sign-off leaves them out; sign-off's coverage check and `make
  bench-checks` run them. Sign-off's mutants check runs the extra bench on
  the design read flat, where the binds attach to nothing, so no mutant is
  judged by them, and the gate-level runs of sign-off use the main bench
  alone. The case `handover` runs only in the extra bench, since sign-off's
  bench holds twelve runs at most. The testbench builds two fit engines
  only, so `BUSY` with one or three engines was only probed, outside the
  tree, on cases made for two. In the case `restarts`, 2 of the 40 `rst_n`
  offsets fall in the access cycle and the `RESYNC` lands in frame cycles 14
  to 16, both set by the bench's `reg_clk` phase; the checks fail the case
  if it gives no such fall or no restart right at a resynchronized end. The
  frame-phase model was not run with a `RESYNC` in frame cycle 127 or 0.
  That no other register cleared by a reset feeds state it keeps, and that
  no other status bit or output tied to a frame's cycle 0 or its stub slots
  has the fault of `BUSY`, rest on readings of the RTL
  ([runs/16_restarts_resets.rst](runs/16_restarts_resets.rst),
  [runs/17_busy.rst](runs/17_busy.rst)).
- The routed ECOs time their own extraction, which on release 2.0's layout
  read setup at ss up to 0.23 ns under sign-off's and hold at ff up to
  50 ps from it (run 104's routed repair read +0.473 ns and +0.067 ns
  against sign-off's +0.536 and +0.049 ns); their hold margin of 0.06 ns
  covers that, and `make timing-agreement`, which times the sessions on
  sign-off's parasitics, does not cover the extraction.
- In run 99 the hand-off's sessions read hold at ss 20 ps under sign-off's
  (0.255 against 0.275 ns frozen), and the cause was not traced. In run 104
  both read 0.274 and 0.273 ns there (0.282 ns on the ECO), set by the
  removal check of `reg_rst_n`'s synchronizer, which hides the register
  paths that differed.
- Sign-off's comparison of the RTL with the final netlist passes, but
  186 of its 31,258 compare points in both layouts of run 104 (191 in run
  102), in the fit engines' products and accumulators, rest on 20,000
  random cycles rather than a proof.
- The flow's own extraction reads a 0.05 ns hold miss at ff from the bus
  entry to the midway register that sign-off's extraction does not (run
  51); the hand-off views use sign-off's.
- One mutant survives in runs 102 and 104, and sign-off lists it as
  survived, not as proved equivalent: survivor 28, the fit engine's test
  `step >= READ_FIRST` stuck at 1 in `reading`, which holds whenever the
  engine is active. It reads as equivalent in the RTL; no proof was run,
  and no test catches it. Release 2.1's other survivor,
  `u_hit_input.close_frame[1]` stuck at 1, is proved equivalent in runs 102
  and 104.
- The side rule reaches 84% of correct sides on the workload, against the
  plan's 92 to 94%: most fits run one time-zero hypothesis below the
  track's, where every distance is a quarter pitch too large, and step 2
  seldom overturns a hit tied in step 1
  ([runs/11_side_scores.rst](runs/11_side_scores.rst)).
- The directed side-resolution frames aim mostly at fit engine 0; engine 1
  gets them from the random runs and from the frames aimed at its bin edges.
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
integration, with the hand-off views and what changed from release 2.0, in
[doc/integration.rst](doc/integration.rst). The flow is described in
[flow/README.rst](flow/README.rst) and the run records are in [runs/](runs/).

| Command | What it does |
|---|---|
| `make ci` | the tests that CI runs: model unit tests, case files, elaboration with one to three fit engines, sign-off's function checks with mutants and coverage, the flow through global placement with the floorplan check, equivalence of the placed netlist, and sign-off's early checks |
| `make check-place` | synthesis through global placement, with the floorplan and scan check |
| `make signoff` | the whole flow to GDS and the kit-update ECO, then both sign-offs and the project's own checks |
| `make kit-eco` | the kit-update ECO on the frozen routed database |
| `make handoff` | after `make signoff`: databases, GDS, LEF, Liberty and SPEF of each corner, netlists, constraints and scan chain descriptions of both layouts, and the ECO's cell changes |
| `make congestion-map`, `make repair-causes` | the global route's congestion map in `runs/`, and the repair buffers by stage, cause and unit |
| `make own-checks` | the testbench's runs with the RTL checks bound in (`make bench-checks`), the scan shift simulation of both netlists, the ECO's comparison of macros, pins and outline with the frozen layout, its count of banned cells, the port buffers' distance from their pins in both layouts, the four-state simulation, the clock report, the equivalence of the clock gate copies and the pin table against `doc/pin_table.rst` |
| `make timing-agreement` | after `make signoff`: the flow's timing sessions on sign-off's parasitics against sign-off, the 20 worst input and register paths, setup at ss and hold at ff, failing over 10 ps |
| `make pin-table`, `make power-sources` | every pin's position in release 2.0's outline and this one, and sign-off's supply feed points from the power grid |
| `make equiv-gates`, `make equiv-gates-fault` | the equivalence of the netlists before and after the clock gate copies, and the same check failing on a netlist with one register moved |
| `make elaborate` | elaboration with one, two and three fit engines, and the stop at four |
| `python3 tests/gen_cases.py` | regenerates the testbench's case files from the reference model |
| `python3 tests/score_sides.py` | scores both side rules on the workload against the generator's tracks |

The test command is `make ci`.

You need the `signoff` command, which is the project's sign-off, Verilator,
OpenROAD for pictures, KLayout for the GDS, Python 3.11 with pytest, and the
sky130A PDK with its SRAM macros in `$PDK_ROOT`. The synthesis, layout,
simulation and equivalence tools, with their versions and the step each one
runs, are described in [tools/README.rst](tools/README.rst). `build/` is where
everything is built; every result is rebuilt from committed files.
