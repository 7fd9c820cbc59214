Release 2.1: the outline of release 2.0's RTL
=============================================

Release 2.0 laid its new RTL out on the core of release 1.x, where it starts
at 45.9%. Release 2.1 derives the outline from release 2.0's freeze at 44%,
as release 1.x's was derived from its own, and lays the same RTL out on it.
No function, port, clock or constraint changes.

Outline
-------

``flow/floorplan.py`` measures the synthesized netlist (run 99):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Release 2.0
     - Release 2.1
   * - cells, with scan added
     - 494,061 + 64,076 um2
     - the same
   * - SRAM macros
     - 1,525,700 um2
     - the same
   * - core
     - 2,695.60 x 1,683.68 um (5,860 sites, 619 rows)
     - 2,752.64 x 1,719.04 um (5,984 sites, 632 rows)
   * - die
     - 2,715.84 x 1,705.44 um, 4,631,702 um2
     - 2,772.88 x 1,740.80 um, 4,827,030 um2
   * - starting utilization
     - 45.91%
     - 44.04%
   * - central channel
     - 244.42 um
     - 279.78 um

The floorplan check now holds the starting utilization to 44.0% within 0.1
point. On release 2.0's placement (run 92) it fails, as it must::

    FAIL starting utilization: 45.91% of the core, target 44.0% within 0.1 point

The width goes to the east field, since the macro field keeps its place from
the west edge. The 13 new rows were split by where release 2.0's global
route overflowed. Its final route (run 92) left 20 gcell edges one track
over:

.. list-table:: Release 2.0's overflowing edges
   :header-rows: 1

   * - Place
     - Horizontal
     - Vertical
   * - south field, register file and register port (x 2,111 to 2,305 um)
     - 3
     - 0
   * - central channel, beside the second column's read corner (x 1,270 um)
     - 3
     - 0
   * - east mouth of the channel, beside the lower row's east corner
     - 1
     - 13

Run 93: the split, judged at global route
------------------------------------------

The macros' top edges must stand just above a line of the router's 6.9 um
gcell grid. Within 0.5 um of the 0.8 um that routed before, no split kept
the north strip as it was, so the tolerance is now 0.7 um (0.1 to 1.5 um
above a line). That allows 13, 8 or 5 rows in the channel, with 0, 5 or 8 in
the south strip. Each was laid out to global route on 4 threads, placement
seed 1:

.. list-table::
   :header-rows: 1

   * - Rows to the channel / south strip
     - Channel
     - Overflow after the groute stage, tracks
   * - 13 / 0
     - 279.78 um
     - 2
   * - 8 / 5
     - 266.18 um
     - 28
   * - 5 / 8
     - 258.02 um
     - 47

Rows in the south strip did not relieve the south field: with 8 there the
tightest gcell moved into it. All 13 rows went to the channel. With
placement seed 2 the same outline overflowed by 27 tracks, 15 of them on
horizontal edges at x 1,256 to 1,283 um in the channel. The placed picture
showed the midway bus registers packed against the west edge of their field,
beside the second column's read corner, with the rest of the field empty.
A free site on either side of each of them (``PAD_UNITS``) took that pile
off the overflowing edges on both seeds (7 and 6 tracks).

The rest lies in the south field, at x 1,815 to 1,925 um below the side
channel between the third and fourth macro columns, where the vote sequencer
and the register port sit inside the register file's cells. Run 78 had its
tightest gcell there too. Padding these units raised the overflow, since the
south field then spread into the gap below the macros:

.. list-table::
   :header-rows: 1

   * - Padded as well as the tables and vote banks
     - Seed 1
     - Seed 2
   * - nothing
     - 2
     - 27
   * - midway bus registers, register port, vote sequencer
     - 229
     - 13
   * - midway bus registers
     - 7
     - 6
   * - midway bus registers, vote sequencer
     - 8
     - 22
   * - midway bus registers, tables two sites a side
     - 17
     - 32

The midway bus registers alone are padded. With the flow's timing sessions
brought to sign-off's (below), the repairs differ and the route ends 11
tracks over on 11 edges on each seed (runs 94 and 95), 9 and 7 of them in
the south field, and with the clock trunk of run 97, 8 and 5 tracks, 7 and 4
of them there. Detailed routing closes with no violation on every layout.
The aim of no overflow is not met and stays open in ``signoff/pending``.

``kasos_tpg_congestion_2_0.png`` and ``kasos_tpg_congestion_south_2_0.png``
are release 2.0's congestion maps (run 92), and ``kasos_tpg_congestion.png``
and ``kasos_tpg_congestion_south.png`` release 2.1's (run 96), both from
``make congestion-map``.

Paths that the outline lengthens
--------------------------------

``flow/report.tcl`` now reports, at placement with ideal clocks at ss, the
kinds of path that the outline moves, and was run on release 2.0's placement
(run 92) too. The broadcast bus has no direct path to the selector or the
engines, and the south field none to the vote banks: the vote sequencer
reaches the banks through the bus entry registers.

.. list-table:: Worst placed slack, ns
   :header-rows: 1

   * - Kind
     - Release 2.0 (run 92)
     - Release 2.1 (run 99)
   * - whole design
     - -0.215 (fit engine 0)
     - -0.423 (register port, ``held_addr`` to ``read_data``)
   * - broadcast bus to the vote banks
     - +1.298
     - +1.327
   * - south field to the bus entry
     - +8.537
     - +8.794
   * - south field to the east field
     - +1.284
     - +1.168
   * - vote loop through the macros
     - +3.091
     - +3.122
   * - fit engines
     - -0.215
     - +0.284

The clock trunk from ``clk`` is 0.02 ns longer on the tree stage's model
(2.16 against 2.14 ns at its last spine point), and the common time that the
taps are balanced to is 4.276 against 4.323 ns. The repairs mend the placed
misses: after the tree stage's setup repair the flow reads +0.845 ns at ss
(release 2.0: +0.963 ns), and sign-off's figures are below.

Runs 94 to 98: both placement seeds, and the port registers
-------------------------------------------------------------

Run 94 is ``make kit-eco`` of commit ea19c10 on placement seed 1, and run 95
the same on seed 2, each judged by sign-off's slack, clocks and electrical
checks on both configurations. Run 95's kit-update ECO failed sign-off's
clocks check::

    fail port_skew/func/ss_100C_1v60/clk: 0.50332 ns (at most 0.5), u_stub_output.stub_data[61]$_DFF_PP0_/CLK at 4.644, mean 4.14; 6 of 107 port registers over

The stub registers' tap hung from a branch hub of the east spine point and
a k-means hub under it, two hubs more than the taps beside it, and had no
delay buffer; on the tree stage's estimates it was the latest tap, 0.24 ns
after the common time. The taps and clock gates over registers that take
``hit_*``, ``reg_*`` or ``rst_n`` or drive ``stub_*`` or ``reg_*`` now join
their spine point first and without a hub (run 97, commit 98d5566). Run 96
gave those registers two taps of their own instead: they then stood up to
0.28 ns before their neighbours, and the hold buffers rose to 42 and 48.
Run 98 also let a chain end only on a leaf within 0.15 ns of the mean
arrival, since sign-off counts the register at ``scan_out`` as a port
register (run 97's worst on seed 2 is such a chain end,
``u_frame_schedule.select_frame[3]``): the first layout's hold buffers rose
to 39 (0.78 per 1,000). Neither is kept.

.. list-table::
   :header-rows: 1

   * - Aim
     - Run 94, seed 1
     - Run 95, seed 2
     - Run 97, seed 2
   * - setup at ss, frozen; ECO
     - +0.843; +0.779 ns
     - +0.777; +0.569 ns
     - +0.734; +0.682 ns
   * - hold at ff, both modes, +0.03 ns or more
     - +0.068; +0.067 ns
     - +0.040; +0.038 ns
     - +0.050; +0.054 ns
   * - clock-pin slew at tt, 140 ps or less
     - 64.7; 67.8 ps
     - 65.5; 68.9 ps
     - 65.7; 68.2 ps
   * - functional port registers, within 0.40 ns
     - 0.275; 0.300 ns
     - 0.465; 0.503 ns, sign-off fails
     - 0.450; 0.480 ns, over the aim
   * - mean clk insertion at ss, 4.5 ns or less
     - 4.110; 4.247 ns
     - 4.013; 4.140 ns
     - 3.961; 4.088 ns
   * - clock skew, sign-off's figure
     - 0.751; 0.800 ns
     - 0.852; 0.878 ns
     - 0.765; 0.808 ns
   * - placed cells
     - 50,533; 50,547
     - 49,898; 49,910
     - 49,699; 49,718
   * - clock delay buffers (per 1,000), within 2.69
     - 120 (2.37)
     - 120 (2.40)
     - 104 (2.09)
   * - hold buffers (per 1,000), within 0.66; ECO
     - 15 (0.30); 15
     - 29 (0.58); 29
     - 16 (0.32); 16
   * - global-route overflow
     - 11 tracks on 11 edges
     - 11 on 11
     - 5 on 5

Run 97's first layout is run 99's. On the second, the functional port
registers are 0.450 ns from the mean on the frozen layout and 0.480 ns on the ECO, inside sign-off's 0.5 ns
bar and over the flow's aim of 0.40 ns; the worst is the chain end of
``scan_out[3]``, whose leaf is late. That aim stays open.

Agreement of the flow's timing with sign-off
--------------------------------------------

The flow's sessions read the port budgets before any parasitics were in,
so the reference register of the budgets was picked on the bare tree, 37 ps
off the mean at ff on release 2.0's final layout: hold on ``hit_data[0]``
read 0.102 ns against sign-off's 0.140 ns, and the inputs' setup at ss up
to 58 ps better. The routed ECO extracted the fast scenes with the slow
rules, and the layout tool timed the inputs of a gate that switch together
as one event, which made the worst setup path's ``a32oi_4`` edge 0.343 ns
against sign-off's 0.322 ns (the hand-off's 8 ps). The fixes are in commit
b33b6a2 (``flow/README.rst``, section Timing against sign-off). ``make
timing-agreement`` opens each layout as the stages do, on sign-off's SPEF of
each corner, and compares the 20 worst input and the 20 worst
register-to-register paths with sign-off's, setup at ss and hold at ff in
both modes:

.. list-table:: Largest difference from sign-off
   :header-rows: 1

   * - Set
     - Release 2.0, old sessions
     - Release 2.0, new sessions
     - Run 94, frozen
     - Run 94, ECO
     - Run 99, frozen
     - Run 99, ECO
   * - hold at ff, input paths
     - 37.6 ps
     - 3.4 ps
     - 0.8 ps
     - 4.2 ps
     - 1.1 ps
     - 1.0 ps
   * - hold at ff, register paths
     - 0.2 ps
     - 0.2 ps
     - 0.1 ps
     - 0.2 ps
     - 0.6 ps
     - 0.6 ps
   * - setup at ss, input paths
     - 58.3 ps
     - 1.1 ps
     - 1.4 ps
     - 7.6 ps
     - 1.6 ps
     - 2.5 ps
   * - setup at ss, register paths
     - 7.5 ps
     - 1.0 ps
     - 1.4 ps
     - 1.8 ps
     - 1.4 ps
     - 2.0 ps

The release 2.0 columns are on its final layout (run 92) and the functional
mode; the others give the larger of the two modes. What remains is the one
reference register that both corners share in a stage session, where
sign-off picks one at each corner in a session of its own. The routed ECOs
still time their own extraction, not sign-off's: on the same largest rules
it reads 10 to 20% more wire capacitance on the signal nets checked, which
on release 2.0's layout left setup at ss up to 0.23 ns under sign-off's and
hold at ff up to 50 ps from it. The ECO's hold margin of 0.06 ns covers
that, and the timing-agreement check does not cover it.

Run 99: make signoff of commit 98d5566
--------------------------------------

Run 99 is ``make signoff`` from a clean checkout of commit 98d5566 on 8
threads, in 104 minutes. Its frozen DEF is run 97's first layout. Both
configurations gave SIGNOFF PASS, recorded with ``--record``, and the ten
own checks passed, the pin table among them::

    SIGNOFF PASS kasos_tpg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS kasos_tpg-kit_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    own checks: 10 passed, 0 failed

The lock check had nothing to compare in the clone, which had no locked
copy beside it; ``signoff lock`` passes in the working repository.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 92, release 2.0, frozen; ECO
     - Run 99, release 2.1, frozen; ECO
   * - die area
     - 4,631,702 um2
     - 4,827,030 um2
   * - setup at ss
     - +0.965; +0.880 ns
     - +0.691; +0.602 ns
   * - hold at ff
     - +0.048; +0.061 ns
     - +0.041; +0.039 ns
   * - mean clk insertion at ss
     - 4.104; 4.247 ns
     - 4.074; 4.211 ns
   * - clock skew
     - 1.055; 1.104 ns
     - 0.996; 1.033 ns
   * - functional port registers
     - 0.294; 0.330 ns
     - 0.237; 0.237 ns
   * - clock-pin slew at tt
     - 86.0; 90.2 ps
     - 64.7; 67.4 ps
   * - placed cells
     - 48,962; 49,000
     - 49,068; 49,080
   * - power on the workload, clock's share
     - 151.3 (22.3); 152.1 mW
     - 151.7 (22.7); 152.4 (23.2) mW
   * - worst static IR drop
     - 1.27%; 1.27%
     - 1.32%; 1.33%
   * - placed utilization
     - 50.5%
     - 48.3%; 48.5%
   * - wire length
     - not compared
     - 3,545,680; 3,549,525 um
   * - ECO changes as sign-off counts them
     - 3.92%
     - 3.93% (10 added, 1,060 resized, 858 moved)

Setup at ss falls by 0.27 ns. The worst path is again in a fit engine,
from ``g_fit[0].u_fit.side_right[6]`` to ``sum_y[13]`` through six full
adders, and its capture clock again arrives 0.57 ns before the launch clock
(3.917 against 4.488 ns), the launch over the east spine and the capture
over the channel's. Its data take 10.01 ns from clock pin to D against
9.76 ns on release 2.0's worst path; why was not traced. Hold at ff is set
by a scan input, ``u_frame_buffer.hit_ok[63]`` from ``hit_ok[167]``
(+0.041 ns), the same kind of path as in release 2.0. The
IR drop rises by 0.05 point over the longer straps. The hand-off's sessions
read setup at ss 1 ps over sign-off's (0.692 against 0.691 ns frozen, 0.603
against 0.602 ns on the ECO) and hold at ff equal.

``signoff run --release`` on run 99's build, with the checkout at commit
64a070a (98d5566 with the recorded figures), passed on both configurations::

    SIGNOFF PASS kasos_tpg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kasos_tpg-kit_eco: 31 passed; not applicable: rebuilt, levels, faults

``make handoff`` (88 s) and ``make timing-agreement`` ran in the same build
folder beside the frozen release run.

Not run or not met: the global route's aim of no overflow (8 and 5 tracks),
the second layout's functional port registers against the aim of 0.40 ns,
and sign-off's full run of the second layout, which was judged on slack,
clocks and electrical alone.
