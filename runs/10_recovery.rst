Release 1.1: clock, hold and repair recovery
============================================

This record covers runs 70 to 78, which recover the area and power that the
clock trunk and the repairs of release 1.0 left behind, on the frozen RTL of
commit 99bf702: copies of the clock gates beside their register clusters, a
trunk that shares its delay buffers, hold repair only where a path misses
its margin, scan chains ordered by clock leaf and a planned scan enable tree.
The runs ran on one machine with 8 threads for the layout (6 for run 76) and
sign-off's ``-j 8`` (``-j 6`` for run 76). Figures at the tree stage are the
flow's own, on placement estimates at ss; figures marked "quick sign-off"
come from ``signoff run --only slack,clocks,electrical`` on the routed
layout. Run 78 is ``make signoff`` from a clean checkout of commit fe27db1,
release 1.1, and decides it.

Hold buffers on the global routes
---------------------------------

In run 69 the hold repair on the global routes found 9 endpoints under its
margin and still put 1,441 buffers into the layout, with the worst endpoint
left at +0.110 ns against a margin of 0.05 ns. Its own log reads::

    [INFO RSZ-0046] Found 9 endpoints with hold violations.
        final |     461 |    1441 |            0 |    +0.3% |   0.110 |   0.000 | u_reg_port.port_wdata\[0\]$_DFF_P_/D
    [INFO RSZ-0132] Resized 461 instances.
    [INFO RSZ-0032] Inserted 1441 hold buffers.

The count of 9 is of the endpoints under the margin. By default the repair
also pads the endpoints that meet the margin narrowly, to keep slack in hand
for the wires to come, and the scan shift paths between neighbours on
different clock leaves are the largest group of those. The layout stages now
pass the repair the option that keeps nothing in hand at endpoints that meet
the margin (``HOLD_REPAIR_ARGS`` in ``tools/tools.mk``).

Run 70 changed only that, on release 1.0's layout: the global-route repair
added 8 hold buffers in place of 1,441. Quick sign-off read setup +1.229 ns
and hold at ff +0.015 ns, under the aim of +0.03 ns, since the routed ECO
then kept no hold margin and its extracted estimate had read hold 16 ps
under sign-off's. The routed ECO now keeps a margin of its own, padded the
same way, and 0.06 ns from run 76 on, since its estimate came out between
0.019 ns over and 0.029 ns under sign-off's in runs 70 to 74.

Gate copies and the trunk
-------------------------

A vote bank's clock gate drove 315 registers up to 1,900 um apart, and its
tree set the common time of the whole trunk. ``gates.tcl``, a stage after
placement, now gives each clock gate a copy beside every k-means cluster of
about 60 of its registers, halving a cluster again while its registers lie
more than 60 um from its middle on average. Each copy takes the gate's
clock and enable, and its test enable from a register of its own cluster.
The trunk's variants at the tree stage, on run 71's placement:

.. list-table::
   :header-rows: 1

   * - Change
     - Common time at ss (estimates)
     - Delay buffers
     - Cause of what remained
   * - release 1.0
     - 5.57 ns
     - 585
     - the banks' gated trees
   * - copies for clusters of 100 (63 copies), spine points 500 um apart,
       fanout 3, delay buffers shared along the trunk
     - 5.07 ns
     - 225
     - a copy over 35 scattered registers, and fit engine copies under
       four levels of hubs
   * - spine points 900 um apart
     - 5.16 ns
     - 201
     - bank 5's copy over 80 scattered registers (150 um from their
       middle on average)
   * - clusters of 60, halved while wider than 60 um (162 copies)
     - 4.98 ns
     - 230
     - fit engine copies under four levels of hubs
   * - fanout 6 at spine points and hubs
     - 4.95 ns
     - 246
     - spine points with seven loads took 0.55 to 0.8 ns a stage
   * - fanout 3 at spine points, 4 at hubs
     - 4.53 ns
     - 172
     - the fit engines' copies at the north end of the east field

The first round of delay buffers now goes as near the root as the taps
allow: a trunk cell gets ahead of its input what all the taps under it need
beyond what its driver has, and the later rounds correct each tap at its own
input. Run 71, routed with the chain reorder and the hold changes below, read
a mean clk insertion of 4.574 ns at ss in quick sign-off.

Two more changes brought it under the aim. The latest taps that hold no
more than 5% of the clock's sinks keep their own arrival, up to 0.36 ns
after the rest, rather than hold every other tap back to them
(``CTS_LATE_SHARE``, run 73: 4.521 ns). And the root, which stood beside the
pin and drove only the 196 um to the first spine point, moved to that point,
since the port's driver takes so short a wire (run 75: 4.370 ns, 114 delay
buffers).

Scan chains by clock leaf
-------------------------

``rechain.tcl``, a stage after the tree, traces each chain, hands whole
clock leaves to the chains of their clock from west to east with each
chain's length kept, and orders the leaves and the flip-flops inside each
leaf along short paths from the chain's scan input to its output. On run
71's tree the leaf changes along the chains fell from 4,504 to 1,581, the
tap changes from 1,578 to 320 and the scan wire from 176.0 to 140.5 mm, and
on run 78's from 4,217 to 1,388, 1,573 to 331 and 175.7 to 139.0 mm. The
scan check now traces every link of every chain, since two swapped
flip-flops had passed it.

Scan enable tree
----------------

Repair had buffered ``scan_en`` piecemeal: 977 buffers in run 69, 15 levels
deep. ``enable_tree.tcl`` now builds a planned tree after global placement:
``buf_12`` leaves over clusters of at most 48 pins and 150 um, ``buf_16``
levels of fanout 6 above them, repeaters every 400 um, all kept from repair.
It has 408 cells, and repair adds none to it.

Repair buffers
--------------

``make repair-causes`` (``flow/repair_causes.py``) gives the repair
buffers of a routed layout by the stage and step that added them, with the
findings of each step's log, and by the net and unit of their first driver
that is no buffer. The names of the buffers do not give their cause (all
are ``load_slew`` buffers), so the cause comes from the logs' counts and,
for release 1.0, from timing each buffered net before its stage with the
buffers taken out, by a script that is not kept.

.. list-table:: Repair buffers by stage, release 1.0 and 1.1
   :header-rows: 1

   * - Stage and step
     - Run 69
     - Run 78
     - What the repair's log found in run 78
   * - placement, design repair
     - 4,613
     - 3,928
     - 2,477 slew and 1,248 capacitance violations, 583 nets near a limit
   * - after the tree, design repair
     - 465
     - 508
     - 184 slew and 40 capacitance violations, 498 nets near a limit
   * - after the tree, setup repair
     - 29
     - 21
     -
   * - global routes, design repair
     - 385
     - 76
     - 5 slew violations, 67 nets near a limit
   * - global routes, setup repair
     - 4
     - 0
     -
   * - routed ECO, design repair
     - 4
     - 12
     - 12 slew violations, over both rounds
   * - in the routed layout
     - 5,500
     - 4,545
     -

No buffer was added for fanout or wire length: the constraints set no
fanout limit and repair gets no length limit. In release 1.0 the timing of
each buffered net before its stage gave slew and capacitance together for
3,242 buffers, slew alone for 1,211, and a net within 80% of a limit, kept
in hand by the repair, for 594; 33 were for setup, and 403 sat on nets that
met every limit on that estimate. 1,197 of them are owed to
the design-wide slew bar of 0.75 ns, which the constraints set for the SRAM
pins' sake, on nets between 0.75 and 1.5 ns.

.. list-table:: Repair buffers by kind of net, run 78
   :header-rows: 1

   * - Kind (by the first driver)
     - Nets
     - Buffers
     - Mean extent
   * - local
     - 2,147
     - 2,448
     - 340 um
   * - high fanout
     - 190
     - 780
     - 725 um
   * - long (over 1,000 um)
     - 304
     - 668
     - 1,574 um
   * - SRAM inputs
     - 264
     - 541
     - 649 um
   * - ports and test controls
     - 55
     - 69
     -

The classes, and what became of them:

- ``scan_en`` took 977 buffers in run 69, 15 levels deep, 407 of them
  ``buf_2``. Its cause was clear (repair built an untimed tree of 9,080 pins
  piecemeal), so the place stage now builds a planned tree of 408 cells, and
  repair adds none to it.
- The reset of the clk domain (``test_mode ? rst_n`` and the synchronized
  reset, net ``_4908_``, 2,480 loads over 3,924 um) takes 196 buffers in a
  tree up to 19 levels deep. It stays: the net is timed for recovery and
  removal with about 5.6 ns of slack, and a planned tree would need the
  same balance that the repair gives it.
- The SRAM write data (8 banks by 32 bits, 4.4 loads a bit over a median of
  680 um, driven by ``sdfxtp_1``) take about 520 buffers. They stay: the
  write-data registers sit beside the bank's logic, not the macro's pins,
  and moving them is a placement change that was not tried.
- The drift unit's lookup outputs (``u_vote_sequencer.u_drift.distance``,
  201 loads a bit over up to 2,090 um) take 10 to 15 buffers a bit, with
  8.6 ns of slack. A copy of the register per bank would lower that; the
  RTL is frozen and synthesis keeps one register, so it stays.
- About 530 buffers sit on short nets (under 150 um, three loads at the
  median) behind weak gates (``nor2_1``, ``nor4_1``, ``a21oi_1``), and 650
  buffers drive only another repair buffer, 184 of them on nets under
  50 um. These are waste that sizing the driver would avoid; they stay,
  since the repair in use buffers before it sizes, and a pass that removes
  such chains and repairs again was not tried.

Congestion in the south field
-----------------------------

.. image:: kasos_tpg_congestion_south.png

The map above is the south field of run 78 (``make congestion-map``, 1 um a
pixel): OpenROAD's global route of the same placement with the flow's layer
adjustments, gcells from 80% to 100% coloured, and the router's own
overflowing edges marked with crosses. ``kasos_tpg_congestion.png`` shows
the whole die. OpenROAD's route has more capacity on met3 and ends with no
overflow, but it puts the hot spots where the router does. The router ends
with 47 tracks over on 47 gcell edges in run 78 (99 on 97 in run 69). Of
the 44 edges that its report lists, 22 lie in the south field, 16 at the east
field's edge beside the selector (x 2,250 to 2,500 um) and 6 elsewhere, the
tightest at 111% at (1835, 207) um. The second layout (run 76) ends 166
tracks over on 160 edges, 77 of its 151 listed edges at the east field's
edge and 57 in the south field; it too routes in detail with no violation.

The cause in the south field is the drift unit's lookup multiplexer. Each of
the 512 bits of the drift table (``u_regfile.g_drift``, flip-flops over
x 1,777 to 1,956 um, y 90 to 288 um) drives three places: the drift unit's
lookup multiplexer, the register port's read multiplexer east of it, and its
neighbour in the table. The drift unit's 496 cells sat in an 83 by 85 um
square inside the table, on the hot spot, at 68% utilization against 38% for
the south field, and 759 nets crossed the hottest gcells there (run 69):
303 of the drift unit, 228 of the register file and 132 of the register port.
Neither the SRAM pin drivers nor the clock nets (4% of those nets, on met3
and met4 only) concentrate wires there.

Run 74 gave the drift unit's cells the padding of the register file
(``PAD_UNITS``). Global routing then ended 25 tracks over, 5 of them in the
south field (47 and 25 in run 73), but quick sign-off read setup +0.854 ns
(+1.409 in run 73), hold at ff +0.013 ns and two pins over the slew bar. The
fix was not kept. Detailed routing closes with no violation in every run,
so the overflow stays a figure of the global route in ``signoff/pending``.

Runs 76 to 78
-------------

Run 76 is the flow of release 1.1 with placement seed 2 in place of 1,
through the kit-update ECO, judged by quick sign-off on both configurations.
Its first pass left one pin 2 ps over the slew bar (``load_slew53835/A``,
0.7524 ns against 0.75), on a buffer that the routed ECO's repair had put in
before its input net was routed, so the routed ECO now repairs slew once
more on the rerouted wires (commit b608691); the figures below are those of
the run with that round. Run 77 was ``make signoff`` from a clean checkout
of commit 4d0d921, before that round: its frozen layout gave SIGNOFF PASS
(29 checks, setup +1.421 ns, hold +0.046 ns, mean insertion 4.370 ns), and
it was stopped there for run 78. Run 78 builds the same layout up to the
routed ECO, whose second round found one slew violation on the rerouted
wires and resized one cell.

.. list-table:: Release 1.0 against release 1.1, and the second layout
   :header-rows: 1

   * - Figure
     - Run 69, frozen
     - Run 78, frozen
     - Run 69, ECO
     - Run 78, ECO
     - Run 76, frozen
     - Run 76, ECO
   * - setup at ss
     - +1.227 ns
     - +1.427 ns
     - +1.092 ns
     - +1.183 ns
     - +0.980 ns
     - +0.711 ns
   * - hold at ff, both modes
     - +0.074 ns
     - +0.046 ns
     - +0.094 ns
     - +0.051 ns
     - +0.051 ns
     - +0.056 ns
   * - clock-pin slew at tt
     - 125.2 ps
     - 128.5 ps
     - 131.0 ps
     - 136.9 ps
     - 124.8 ps
     - 126.5 ps
   * - mean clk insertion at ss
     - 5.47 ns
     - 4.370 ns
     - 5.61 ns
     - 4.519 ns
     - 4.372 ns
     - 4.516 ns
   * - clock skew
     - 0.78 ns
     - 0.81 ns
     - 0.87 ns
     - 0.85 ns
     - 0.746 ns
     - 0.746 ns
   * - functional port registers from the mean
     - 0.28 ns
     - 0.234 ns
     - 0.33 ns
     - 0.240 ns
     - 0.316 ns
     - 0.327 ns
   * - placed cells
     - 44,217
     - 42,363
     - 44,405
     - 42,384
     - 44,597
     - not read
   * - clock delay buffers
     - 585
     - 114
     -
     -
     - 83
     -
   * - hold buffers
     - 1,739
     - 28
     -
     -
     - 42
     -
   * - power on the workload, clock's share
     - 154 mW, 27.1 mW
     - 152 mW, 25.1 mW
     - 155 mW
     - 153 mW
     - not run
     - not run
   * - IR drop
     - 1.29%
     - 1.28% (23.1 mV)
     - 1.29%
     - 1.29% (23.2 mV)
     - not run
     - not run

The project's clock report (``tests/clock/clock_report.sh``, run by the own
checks) gives the latency at the registers and the SRAM clock pins by corner,
on sign-off's extraction, without derates; the clock-pin slew at tt is
sign-off's figure in the table above.

Run 69, release 1.0, frozen layout (functional mode; the shift mode reads
the same)::

    corner        mode   clock    parasitics   count     min    mean     max    skew  count     min    mean     max
    ss_100C_1v60  func   clk      extracted     9029   5.120   5.472   5.899   0.779     16   5.084   5.355   5.607
    ss_100C_1v60  func   reg_clk  extracted       73   2.246   2.320   2.376   0.130      0       -       -       -
    tt_025C_1v80  func   clk      extracted     9029   2.838   3.033   3.264   0.426     16   2.841   3.003   3.122
    tt_025C_1v80  func   reg_clk  extracted       73   1.257   1.302   1.332   0.075      0       -       -       -
    ff_n40C_1v95  func   clk      extracted     9029   1.897   2.020   2.165   0.268     16   1.903   2.013   2.088
    ff_n40C_1v95  func   reg_clk  extracted       73   0.845   0.878   0.899   0.054      0       -       -       -

Run 78, release 1.1, frozen layout::

    corner        mode   clock    parasitics   count     min    mean     max    skew  count     min    mean     max
    ss_100C_1v60  func   clk      extracted     9029   3.931   4.370   4.742   0.811     16   3.956   4.080   4.304
    ss_100C_1v60  func   reg_clk  extracted       73   2.039   2.176   2.226   0.187      0       -       -       -
    tt_025C_1v80  func   clk      extracted     9029   2.179   2.419   2.640   0.461     16   2.223   2.295   2.405
    tt_025C_1v80  func   reg_clk  extracted       73   1.150   1.221   1.249   0.099      0       -       -       -
    ff_n40C_1v95  func   clk      extracted     9029   1.442   1.605   1.752   0.310     16   1.478   1.528   1.603
    ff_n40C_1v95  func   reg_clk  extracted       73   0.771   0.817   0.835   0.064      0       -       -       -

Run 78 took 105 minutes for the flow, both sign-offs and the own checks
(``make signoff``, 8 threads), under the load of CI in a second clone for
its first 10 minutes. Its verdicts::

    SIGNOFF PASS kasos_tpg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS kasos_tpg-kit_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks: 6 passed, 0 failed

``signoff run --release`` then ran in the same build folder, each
configuration with an ``--out`` folder of its own. The frozen layout's run
took 49m29.884s and ended::

    SIGNOFF PASS kasos_tpg: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO's run was started while the frozen run's last check, the DRC deck,
was still running alone, so that both could end within the session. It took
51m22.379s and ended::

    SIGNOFF PASS kasos_tpg-kit_eco: 31 passed; not applicable: rebuilt, levels, faults

What failed or was not run: the project's equivalence check ends without
an answer on the stitched netlist with the gate copies, since it finds no
partner in the RTL for a copy's latch, so ``make equiv-place`` checks the
netlist of the place stage and sign-off's equivalence and RTL checks cover
the copies (they passed in runs 77 and 78). Sign-off's other checks did not
run on the second layout (run 76 ran slack, clocks and electrical only), nor
did its power. The hold buffers by pin kind (release 1.0 counted 778 scan
inputs among their loads) were not counted again, since 28 remain. The
hand-off's own timing sessions, with the inputs undriven, read hold at ff of
+0.029 ns on both layouts against sign-off's +0.046 and +0.051 ns; the cause
was not examined. The port buffers do not stay at their pins (140 of 164
moved more than 5 um after the port stage, up to 222 um, against 131 and
127 um in release 1.0), and stand in ``signoff/pending``.
