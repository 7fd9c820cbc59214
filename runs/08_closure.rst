Closure with margin: first steps
================================

Run 51 signs off, but on margins of a few picoseconds. This record covers
the first work on a clock trunk and on port buffers from a flow step of
their own (run 55, stopped at the clock tree stage and not kept), and the
sign-off of the committed flow with the counted ECO moves (run 56).

Where the insertion delay comes from
------------------------------------

A trace of run 51's tree from the ``clk`` port (south edge, x = 1213.7 um)
to a vote bank's write stage and to a fit engine's accumulator gives the
cause of the 6.8 ns mean insertion at ss:

.. list-table::
   :header-rows: 1

   * - Sink
     - Cells to its clock gate
     - Gate
     - Cells behind the gate
   * - ``g_bank[0].u_bank.write_word[6]``
     - 14 (``clkbuf_0_clk`` to ``clkbuf_leaf_2_clk``)
     - ``sdlclkp_2`` at (1149, 879) um
     - 9
   * - ``g_fit[1].u_fit.acc[31]``
     - 16
     - ``sdlclkp_4`` at (2519, 941) um
     - 6

Every stage is a ``clkbuf_8`` or ``clkbuf_16`` of about 0.27 ns at ss.
The bound of 200 um between the tree's cells turns each long branch of
the tree into a string of repeaters, and the tree below each gate is
built again from the gate's position. The gates stand where placement put
them, not beside their registers: the 315 gated registers of a vote bank
span up to 1,900 um (bank 0, x from 236 to 2118 um), since its peak and
hold registers lie by the selector, far from its macro.

Run 55: a trunk and taps (not kept)
-----------------------------------

``flow/cts.tcl`` was rewritten to build the trunk by query: a root buffer
at the port, a junction where the central channel meets the port's side
channel, four branch buffers over 16 taps found by k-means of the 3,483
sinks of the port's net, each clock gate moved to the middle of its
registers, a rule of double width and spacing on the trunk's met3 and
met4 nets, and the leaves built by the tree builder under each tap and
each gate. The tree stage (slow corner, placement estimates) gave:

.. list-table::
   :header-rows: 1

   * - Net
     - Load
     - Edge at the next cell
     - Stage delay
   * - root to junction (939 um)
     - 0.15 pF
     - 0.26 ns
     - 0.38 ns
   * - junction to four branches
     - 0.58 pF
     - 0.87 ns
     - 0.74 ns
   * - branch to taps
     - 0.31 pF
     - 0.47 ns
     - 0.76 ns

A ``clkbuf_16`` at ss drives about 0.15 pF (some 500 um of met3) with an
edge that the next stage takes without loss, so a trunk net must stay
within that, and the junction must drive two or three cells, not four
branches across the die. The taps were also uneven: farthest-first seeding
gave taps of 2 to 8 sinks at outlying spare flip-flops next to taps of 500
to 800, and the trees under the taps were not balanced against those under
the gates, which the builder grows as trees of their own when their nets
are named. Late arrivals at the registers ran from 2.9 to 8.1 ns.

The next layout of the trunk follows from these figures: equal groups of
sinks by recursive bisection, repeaters every 450 um on the trunk, each
clock gate a tap of its own at the same trunk depth as the register taps,
and a balancing step that adds delay at the root of early subtrees. It is
not built yet.

Port buffers in a stage of their own
------------------------------------

A new stage after stitching (``7_ports``) gave every input and output port
other than the two clocks a ``buf_2`` at its pin, kept from later repairs,
and a ``dlymetal6s4s_1`` of about 0.1 ns at ff behind each ``hit_`` and
``scan_in`` input. Inputs on ``clk`` are budgeted against a register near
the mean clock arrival with a minimum delay of 0, and the capture clock's
late derate of 5% then asks each such path for 5% of the insertion delay
more than the skew: 0.12 ns at ff for 2.5 ns. That is why run 54 missed
hold by 8 ps on ``hit_data[3]``, and why a shorter tree helps hold at the
inputs as much as the delay cell does.

The stage buffered 73 inputs and 91 outputs, 43 of the inputs with the
delay cell. Its first version left a buffer 323 um from its pin, because
the fields along the east and west edges are exclusive regions and
legalization pushed the new cells out of them; joining each new cell to
the field that holds its pin brought the farthest to 16.7 um. The stage
and the trunk stand together on the branch ``closure-trunk``, not on main,
since the flow was not run past the tree with them.

Run 56: sign-off of the committed flow
--------------------------------------

Run 56 is ``make signoff`` from a clean checkout of commit c69770b, whose
layout flow is that of run 51 and whose kit-update ECO holds unchanged
cells in place and gives them back their own status (taps stay FIXED as in
the frozen layout). The changed share of the ECO now counts moved cells:
(added + removed + resized + moved) over placed cells. Sign-off counts a
resized cell that legalization moved among the moved too, so such a cell
counts twice. Its figures are in the README and in ``signoff.csv``.

Aims of the closure, as they stand
----------------------------------

.. list-table::
   :header-rows: 1

   * - Aim
     - Value
     - Run 51 and 56
   * - mean insertion at ss
     - 4.5 ns or less
     - 6.8 ns, missed
   * - clock-pin slew at tt
     - 140 ps or less
     - 149.4 ps, missed
   * - port registers against the mean
     - within 0.40 ns
     - 0.50 ns, missed
   * - hold at ff after routing, both modes
     - +0.03 ns or more
     - +0.082 ns, met
   * - setup at ss on the kit update's wires
     - positive
     - +0.622 ns, met
   * - a second layout from a changed seed
     - passes
     - not run

Each missed aim stands in ``signoff/pending``.
