Closure with margin: first steps
================================

Run 51 signs off, but on margins of a few picoseconds. This record covers
the first work on a clock trunk and on port buffers from a flow step of
their own (runs 55 and 57, stopped at the clock tree stage and not kept),
and the sign-off of the committed flow with the counted ECO moves (run 56).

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

Run 57: equal groups and repeaters (not kept)
---------------------------------------------

The second version of the script follows from these figures. It halves the
port's registers recursively into 16 taps of 215 to 217 sinks, makes each
clock gate and each macro's clock pins a tap of its own, builds a tree of
quarters over the 38 taps with a ``clkbuf_16`` repeater at least every
450 um (14 repeaters), and pads shallower branches so that every tap lies
the same number of stages from the port. With the bound between the tree
builder's own cells raised to 400 um, the tree stage gave:

.. list-table::
   :header-rows: 1

   * - Part
     - Late arrival at ss, placement estimates
   * - trunk, port to taps
     - about 3.2 ns (nine stages of 0.35 to 0.4 ns)
   * - trees under 13 of the 16 register taps
     - 0.85 to 1.3 ns, so registers at 4.1 to 4.9 ns
   * - trees under three register taps
     - 2.0 to 2.7 ns (7 to 9 levels), so registers at 5.7 to 7.0 ns
   * - trees behind the clock gates
     - 1.4 to 2.4 ns after the gate (vote banks 1.7 to 2.4 ns)
   * - ``reg_clk``, 73 registers
     - 2.8 to 3.0 ns (five levels under one tap)

The register taps now start together, but the tree builder deepens the
trees of three of them to the arrival of the gated registers that they
exchange data with, and the vote banks' gated trees are long because their
registers span up to 1,900 um. The mean stays above the 4.5 ns aim. The
next steps are stages of 0.25 ns on the trunk (shorter segments or a
second ``clkbuf_16`` where a node drives four loads), vote bank registers
kept near their gate, and a build of the whole flow with the trunk to see
its effect on hold buffers and slew. The second version, with the port
stage, was kept as a patch at commit 770db76 and has since been replaced by
the trunk of ``09_clock_trunk.rst``.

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
the field that holds its pin brought the farthest to 16.7 um. The stage is
in the flow since commit 2e6984a (``09_clock_trunk.rst``).

Run 56: sign-off of the committed flow
--------------------------------------

Run 56 is ``make signoff`` from a clean checkout of commit c69770b, whose
layout flow is that of run 51 and whose kit-update ECO holds unchanged
cells in place and gives them back their own status (taps stay FIXED as in
the frozen layout). The changed share of the ECO now counts moved cells:
(added + removed + resized + moved) over placed cells. Sign-off counts a
resized cell that legalization moved among the moved too, so such a cell
counts twice. It took 55 minutes on 8 threads and ended::

    SIGNOFF PASS kasos_tpg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS kasos_tpg-kit_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    check_frozen: PASS, outline, rows, every macro and every pin as frozen
    check_banned: 0 instances of banned cells
    own checks: 6 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen layout
     - Kit-update ECO
   * - setup at ss
     - +0.977 ns
     - +0.622 ns
   * - hold at ff
     - +0.082 ns
     - +0.079 ns
   * - clock-pin slew at tt
     - 149.4 ps
     - 129.6 ps
   * - mean clock insertion at ss
     - 6.84 ns
     - 6.99 ns
   * - port registers against the mean
     - 0.50 ns
     - 0.53 ns
   * - cells added, removed, resized, moved
     -
     - 171, 0, 1,038, 805
   * - changed share
     -
     - 4.59% (2.75% without the moves)

The frozen figures equal those of run 51, and the ECO's placements too: no
unchanged cell moved, and the 805 moved cells are resized cells whose wider
twin had to shift. The ECO's DEF now keeps its taps FIXED as the frozen one
does. These figures are in the README and in ``signoff.csv``.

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
