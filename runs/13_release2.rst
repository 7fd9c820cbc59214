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
   * - functional port registers from the mean
     - 0.437 ns
     - 0.431 ns
     - 0.360 ns
   * - clock-pin slew at tt
     - 125.4 ps
     - 73.6 ps
     - 107.6 ps
   * - kit-update ECO: setup, hold
     - +0.637, +0.030 ns
     - +0.771, +0.047 ns
     - +0.516, +0.064 ns
   * - ECO insertion, port registers
     - 4.920, 0.471 ns
     - 4.682, 0.428 ns
     - 4.637, 0.348 ns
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

The port registers that lie furthest from the mean are the stub output
registers in the east field, late by up to 0.43 ns on the first layout and
0.36 ns on the second. The mean insertion of the first layout is 4.535 ns,
over the aim by 0.035 ns, and the kit update adds about 0.15 ns to both.
