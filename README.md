# Kasos-TPG

Kasos-TPG is the Hough-transform muon stub finder of a drift-tube trigger
ASIC. It takes the hits of one chamber station on its west edge, votes each hit
for eight time-zero hypotheses into eight histograms held in 256x32 SRAM
macros, fits the best peaks by least squares and sends 64-bit track stubs from
its east edge, 344 cycles after each frame began. It runs at 80.16 MHz in
sky130hd as one flat block of about 33,000 cells and eight macros.

![Routed layout](runs/kasos_tpg_routed.png)

## Targets and results

The layout figures come from run 19 of [runs/README.rst](runs/README.rst),
`make signoff` from a clean checkout of the flow of commit 19e71f2, and the
testbench figures from the same run. Figures
that touch the SRAM macros rest on their typical-only view and are estimates.

| Target | Required | Measured |
|---|---|---|
| Main clock at ss, 1.60 V, 100 C | 80.16 MHz (12.475 ns) | setup slack +1.238 ns, every mode; +0.972 ns with the kit update's wire capacitance |
| Hold at ff, -40 C, 1.95 V | slack 0 or more | +0.034 ns |
| Register port clock, scan shift | 20 MHz, asynchronous | met in both modes |
| Standard cells | about 36,000 | 33,404 synthesized (with 2 fit engines), 45,650 placed with scan, tree, repair and spares (taps and fill aside) |
| SRAM macros | eight 256x32 | 8, 1,525,700 um2 |
| Sustained hits | 8 per frame | 8.00 (`+test=workload`, 300 frames) |
| Stub latency | at most 352 cycles | 345 (slot 1); 344 + slot |
| Latency jitter | 0 | 0 |
| Outline | 1.6:1, 44% starting utilization | 2680.88 x 1675.52 um core (1.60:1), 44.0% |
| Static IR drop, 10 mW per macro | 3% per rail | 1.24% (22.4 mV), typical-model estimate |
| Power on the workload | none | 139 mW, of which 105 mW is the macros' 10 mW figure, an estimate |
| Clock skew, insertion at ss | none | 1.66 ns over all sinks (gated table registers), 4.0 ns mean insertion; port registers within 0.34 ns |
| Update-banned cells | under 6% | 4.08% at synthesis, 1.95% in the routed design |
| Coverage | 90% lines and branches | 99.4% and 98.3% |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 |

## Status

The design is **not signed off**. The last whole run of `signoff run
signoff/kasos_tpg.toml` (run 19) ended in SIGNOFF OPEN: 26 checks passed,
among them slack in both modes at every corner, routing, antenna, drc, lvs,
equiv, rtl, gatesim, crossings, power and ir, and the two that failed stand
in [signoff/pending](signoff/pending) with their figures:

- electrical: 27 pins over the SDC's 0.75 ns slew limit at ss and one at
  tt, worst a macro's chip select at 1.23 ns;
- clocks: clock-pin slew of 177 ps at tt against 150 ps, under the gated
  clocks of the table registers, whose flip-flops lie up to 700 um apart.

Closed: the specification, interface and design review; the reference model
and the generated cases; the full-size RTL; the testbench with ten runs,
coverage and mutants in CI; constraints by mode; the flow through global
placement in CI with the equivalence check, sign-off's early checks and the
floorplan and scan check; scan stitching with the scan shift simulation; the
four-state simulation; the flow to GDS. The outline is fixed in
`flow/config.mk`. RTL freeze is not declared yet.

Open: the slew misses and the clock slew under the table clock gates, the
row select that synthesis merges into the fit engines (a register on the
selected row is the likely last RTL change before freeze), the kit-update ECO and its sign-off,
and the hand-off views. Two surviving mutants are equivalent and have no
test that can catch them: a pair of count zero whose key bit differs in the
vote bank's tracker clear, and a fit engine step that is never zero while a
fit runs. Known weakness of the algorithm as specified: bins are 1024
position units (four wire pitches), so 72% of the hits gathered in the
workload have both sides in the candidate's bin, and the fit then takes the
left side, which biases position and time-zero for hits right of their wire.
The block is one flat level, so there is no flat timing across a hierarchy
to run.

## Using the repository

The specification is [doc/specification.rst](doc/specification.rst), and what
you see at the ports and registers is in
[doc/interface.rst](doc/interface.rst). The design review is in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/).

| Command | What it does |
|---|---|
| `make ci` | the tests that CI runs: model unit tests, case files, sign-off's function checks with mutants and coverage, the flow through global placement with the floorplan check, equivalence of the placed netlist, and sign-off's early checks |
| `make check-place` | synthesis through global placement, with the floorplan and scan check |
| `make signoff` | the whole flow to GDS, then the sign-off command and the project's own checks |
| `make own-checks` | the scan shift simulation, the four-state simulation and the clock report |
| `python3 tests/gen_cases.py` | regenerates the testbench's case files from the reference model |

The test command is `make ci`.

You need the `signoff` command, which is the project's sign-off, Verilator,
OpenROAD for pictures, KLayout for the GDS, Python 3.11 with pytest, and the
sky130A PDK with its SRAM macros in `$PDK_ROOT`. The synthesis, layout,
simulation and equivalence tools, with their versions and the step each one
runs, are described in [tools/README.rst](tools/README.rst). `build/` is where
everything is built; every result is rebuilt from committed files.
