Release 2.0: side resolution, layout and sign-off
=================================================

This record covers runs 80 to 85, which lay out the RTL of release 2.0 (side
resolution in the fit, RTL freeze at commit d9ba8c3) on the outline, pins
and die area of release 1.x, with the flow of release 1.1 and its port
buffers held at their pins (commit 0463cba). Runs 80 to 84 used 4 to 6
threads and sign-off's ``signoff run --only slack,clocks,electrical`` on the
routed layouts ("quick sign-off"); figures at global route are the flow's
own estimates at ss after its repair. Run 85 is ``make signoff`` from a
clean checkout of commit 00072b3 and decides the release.

RTL and synthesis
-----------------

The first engine synthesized to 41,888 cells, and the floorplan script gave
a starting utilization of 46.4% on the fixed outline, over the bar of 46%.
Each engine had grown by about 4,200 cells, against 1,500 to 2,500 in the
plan. Most of it was eight parallel side tests of 24 bits, each behind
multiplexers of the line's terms, and an eight-operand sum of the chosen
wires for ``QY``. The schedule kept two spare steps, so the tests now run
four entries a step over two steps, and ``QY`` is summed one entry a step in
steps 31 to 38, while the wires go round the multiplier's operand once more.
The function and the stub word are unchanged.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Release 1.1
     - First engine
     - d9ba8c3 (freeze)
   * - cells (registers)
     - 33,524 (9,080)
     - 41,888 (10,314)
     - 39,982 (10,238)
   * - fit engines, both
     - 11,688 cells, 105,869 um2
     - 20,030 cells, 202,777 um2
     - 18,409 cells, 184,615 um2
   * - cell area, with scan
     - 472,672 um2
     - 578,373 um2
     - 558,137 um2
   * - starting utilization
     - 44.0%
     - 46.4%
     - 45.9%

Placed timing
-------------

Placed at ss before the tree, the engine read -1.103 ns into the sums over
the chosen sides (``sum_zy``, ``sum_y``, ``sum_zq``), since the mask of each
entry was decoded from ``N`` in the same cycle::

    g_fit[0].u_fit.sum_n[2]  ->  nor2_1 1.348  nand2_1 1.295  and2_4 0.844 (25 loads)
      -> eight-operand sum  ->  g_fit[0].u_fit.sum_zy[12]      slack -1.103 (VIOLATED)

A flag for each entry, set as the entry is written, takes the decode out of
that path. The placed worst path is then -0.215 ns, in the main multiplier's
operand select of release 1.x (``sum_n`` to ``part_low``), which the tree
stage's repair closes as it did in release 1.1. The second multiplier's
products had +0.585 ns and the side tests more.

Floorplan
---------

The east field already spans the core's height, and its west edge beside the
selector held 16 of release 1.1's 44 listed overflow edges. Run 82 moved the
macro field 100 um west (``MACRO_WEST_FIELD`` 140 in place of 240), which
widens the east field from 308 to 407 um. Global routing then overflowed by
2,483 tracks on 2,061 edges, against 91 on 89 for the same RTL in place
(run 80), nearly all between the last macro column and the east field above
the south field, which the move opened to the placer; setup after the
global-route repair was -0.502 ns. The floorplan was kept.

Clock buffers at the field's edge
---------------------------------

Run 80 put release 1.1's flow on the new RTL. Its tree stage read a common
tap arrival of 4.573 ns, against 4.289 in release 1.1, with the fit
engines' gate copies the latest taps. Every leaf buffer of the engines'
trees stood at x = 2398.4 um, the east field's west edge, up to 300 um from
its registers, and release 1.1's layout shows the same. The tree builder
legalizes its new buffers outside every field; the flow then adds each one
to the field of its loads, and the field's legalization pulls it to the
nearest site inside, which is the edge. Run 81 moves each such buffer to
the middle of its loads as it joins the field.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 80
     - Run 81 (buffers moved)
     - Run 83 (81, placement seed 2)
   * - common tap arrival at the tree stage
     - 4.573 ns
     - 4.423 ns
     - 4.455 ns
   * - global-route overflow
     - 91 tracks on 89 edges
     - 31 on 31
     - 267 on 265
   * - setup / hold after the global-route repair
     - +0.623 / +0.057 ns
     - +0.691 / +0.072 ns
     - +0.512 / +0.073 ns
   * - quick sign-off, frozen: setup, hold at ff
     - +0.695, +0.028 ns
     - +0.820, +0.040 ns
     - +0.751, +0.068 ns
   * - mean clk insertion at ss, skew
     - 4.757, 0.940 ns
     - 4.535, 0.852 ns
     - 4.492, 0.961 ns
   * - port registers from the mean, largest over both modes (see below)
     - 0.437 ns
     - 0.431 ns
     - 0.360 ns
   * - functional port registers from the mean
     - 0.217 ns
     - 0.244 ns
     - not kept
   * - clock-pin slew at tt
     - 125.4 ps
     - 73.6 ps
     - 107.6 ps
   * - kit-update ECO: setup, hold
     - +0.637, +0.030 ns
     - +0.771, +0.047 ns
     - +0.516, +0.064 ns
   * - ECO insertion, port registers (largest over both modes)
     - 4.920, 0.471 ns
     - 4.682, 0.428 ns
     - 4.637, 0.348 ns
   * - ECO functional port registers
     - 0.241 ns
     - 0.223 ns
     - not kept
   * - placed cells; delay and hold buffers
     - 49,876; 185 and 93
     - 52,348; 176 and 74
     - 50,505; 171 and 44

Run 81's count of repair buffers rose by 3,200 over run 80's: its tree-stage
setup repair, with one end 14 ps short of its margin, first sized 10,244
cells and then traded sizes for buffers for area (3,771 in, 1,138 out).
Run 84 tried the repair's option that changes only a few cells at a time
before detailed routing: the tree stage then resized 7 cells and added no
buffer, but setup after the global-route repair fell from +0.691 to
+0.165 ns, too little for the kit update's wires, and it was not kept.

The mean insertion of the first layout is 4.535 ns, over the aim by
0.035 ns, and the kit update adds about 0.15 ns to both.

The port-register figures in the table's first rows are sign-off's largest
over both modes and every corner (its ``port_skew_ns``). In every run above
that largest figure is a shift-mode one (bar 1.5 ns): at ss in run 85,
``g_fit[0].u_fit.gathered`` at 4.966 ns against the mean of 4.535 ns. The
aim is on the functional port registers, which sign-off reports for the
func mode: at ss in run 85, 0.244 ns (``u_vote_sequencer.bus_dist[4]``,
early), and 0.223 ns on its ECO, inside the aim. This record first gave
the largest figure as the functional one, and the closing of release 2.0
listed the aim as missed on the first layout; the functional figures above
are read from run 85's reports (and run 80's, kept from its quick sign-off).
Run 83's reports were not kept: its functional figures are at most the
largest figures recorded, 0.360 and 0.348 ns, so the aim holds there too.

Sign-off
--------

Run 85 is ``make signoff`` from a clean checkout of commit 24382a8, on 8
threads in 99 minutes. Its layouts are run 81's, cell for cell. Both
configurations gave SIGNOFF PASS::

    SIGNOFF PASS kasos_tpg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS kasos_tpg-kit_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Three own checks failed on the project's scripts. The scan chain check
stopped at the first scan link that the tree stage's setup repair had
buffered with a pair of inverters::

    scan: FAIL chain 0, flip-flop 1 (u_bus_entry.q[27]$_DFF_PP0_): the path into its SCD passes
    through the inverter rebuffer51391 (sky130_fd_sc_hd__inv_8)

The check now follows inverters and passes a link with an even number of
them, which keeps the data's sense; with one inverter of that link's three
pairs swapped for a buffer it fails (``passes through 5 inverters``). The
own check of the gate copies failed with ``tools/equiv_gates.sh: No such
file or directory``: the job had been left out of the commit that named it,
and was written again (10,252 registers and gates and 193 copies paired on
run 85's netlists; it fails, as it must, at a register moved to another
gate's copy). Run 86, ``make signoff`` from a clean checkout of a777869,
built the same layouts and was stopped in its sign-off, so that the release
runs below could have the machine.

.. list-table:: Run 78 (release 1.1) against run 85 (release 2.0)
   :header-rows: 1

   * - Figure
     - Run 78 frozen
     - Run 85 frozen
     - Run 78 ECO
     - Run 85 ECO
   * - setup at ss
     - +1.427 ns
     - +0.820 ns
     - +1.183 ns
     - +0.771 ns
   * - hold at ff
     - +0.046 ns
     - +0.040 ns
     - +0.051 ns
     - +0.047 ns
   * - mean clk insertion at ss, skew
     - 4.370, 0.81 ns
     - 4.535, 0.85 ns
     - 4.519, 0.85 ns
     - 4.682, 0.85 ns
   * - functional port registers from the mean
     - 0.234 ns
     - 0.244 ns
     - 0.240 ns
     - 0.223 ns
   * - clock-pin slew at tt
     - 128.5 ps
     - 73.6 ps
     - 136.9 ps
     - 77.1 ps
   * - placed cells
     - 42,363
     - 52,348
     - 42,384
     - 52,373
   * - power (clock's share)
     - 152 mW (25.1)
     - 153.4 mW (24.4)
     - 153 mW
     - 154.2 mW (24.9)
   * - IR drop at tt
     - 1.28%
     - 1.27%
     - 1.29%
     - 1.28%
   * - global-route overflow
     - 47 tracks
     - 31 tracks
     -
     -
   * - DRC, LVS
     - clean
     - clean
     - clean
     - clean
   * - ECO changes, as sign-off counts them
     -
     -
     - 3.95%
     - 3.73%

Setup fell by 0.6 ns with the larger engines and the port buffers held in
place: a rebuild of release 1.1's layout with the buffers held, made when
that change was tried and not given a run number, read +1.148 ns in the
quick sign-off. The hand-off's own timing sessions read setup +0.819 ns and
hold +0.040 ns at ff on the frozen layout and +0.770 and +0.047 ns on the
ECO, within 1 ps of sign-off's.

Release runs
------------

With the checkout of run 85's build moved to commit 661ec2a, whose flow and
sign-off inputs equal 24382a8's, nothing was rebuilt. ``make own-checks``
passed its nine checks, among them the scan shift of both netlists with
every link checked (``scan: chain file agrees with the netlist, 10238
flip-flops on 9 chains, every link in order``) and the gate copies'
equivalence. ``signoff run --release`` then ran on each configuration in
turn::

    SIGNOFF PASS kasos_tpg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kasos_tpg-kit_eco: 31 passed; not applicable: rebuilt, levels, faults

in 38 and 43 minutes, the ``record`` check passing against run 85's
recorded figures. Both runs note that 348 of the 31,249 compare points of
the RTL check, in the fit engines' accumulators, rest on 20,000 random
cycles rather than a proof (230 of 27,733 in release 1.1). ``make signoff``
from a clean checkout of 661ec2a itself was not run.
