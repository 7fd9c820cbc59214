Closure with margin: a designed clock trunk and port buffers
============================================================

This record covers runs 58 to 68, which put a clock trunk designed from the
floorplan and a stage of port buffers into the flow, with a second layout
from a changed placement seed, and the sign-off run that decides them (run
69, below). Runs 58 to 68 were run on one machine
with 8 threads for the layout and sign-off's ``-j 8``; figures at the tree
stage are the flow's own, on placement estimates at ss; figures marked
"sign-off" come from ``signoff run --only slack,clocks,electrical`` on the
routed layout.

Run 58: the committed flow on this machine
------------------------------------------

``make gds`` from an empty build folder at commit 770db76 took 6 minutes and
ended with setup +0.711 ns at ss and hold +0.077 ns at ff on the flow's own
extraction after the routed ECO. Its layout is that of runs 51 and 56.

Run 59: a Prim-Dijkstra tree over the taps
------------------------------------------

The first version of the new ``cts.tcl`` built the taps first (clock gates,
one buffer per macro, 24 k-means clusters of the other registers), let the
tree builder grow the leaves under them, measured each tap's latency, and
then joined the taps from the port by a Prim-Dijkstra tree (alpha 0.9, three
branches a node) with delay buffers ahead of each tap, set from the measured
arrivals. The taps came within 0.25 ns of each other, but at 5.37 ns: the
tree strung taps 100 to 150 um apart into chains, and each node cost a stage
of 0.3 to 0.45 ns (nine stages from the port to the fit engine's gate, 3.25
ns). 361 delay buffers were needed.

Run 60: a spine from the floorplan
----------------------------------

The trunk then became a spine read from the floorplan: from the ``clk`` pin
into the middle of the south field, east along it into the east field and
north through that field, and north through the gap between macro columns
nearest the pin into the central channel, then west and east along it. Each
tap joins the spine point that reaches it first by a delay model. Its
variants at the tree stage:

.. list-table::
   :header-rows: 1

   * - Change
     - Common arrival at ss (estimates)
     - Cause of what remained
   * - first spine, taps free to join any point
     - 5.79 ns
     - the model made each spine stage look slower than a branch of its
       own, so the taps joined the root, whose two free loads fed chains
       of hubs
   * - model corrected
     - 6.06 ns
     - the root drove taps too (0.44 ns edge), and the pin's line put a
       spine point 87 um from the root
   * - root drives the spine only, 16 register taps, spine points 500 um
       apart
     - 7.14 ns
     - a west tap of 191 registers spread over 1,300 um with the spare
       flip-flops of its column
   * - spares hung on the spine, other taps three to a hub
     - 8.0 ns
     - spine points with eight loads and 0.94 ns edges, and a full point
       sent a tap 2,100 um away
   * - spares on the nearest leaf, 24 register taps, a full point passes
       a tap on only within 0.25 ns
     - 5.42 ns
     - the vote banks' gated trees: bank 7's gate at 2.97 ns, its tree
       1.96 ns behind a gate of 0.49 ns

Run 61: the spine through routing
---------------------------------

``make gds`` with the spine ended with setup +1.228 ns at ss and hold
+0.011 ns at ff on the flow's extraction. Sign-off read the mean insertion
at 4.24 ns, but 2.17 ns of skew, hold -0.224 ns at ss and -0.142 ns at ff
from ``u_bus_entry.q[12]`` into bank 0's write stage, and 163.4 ps of clock
edge at tt. Sign-off's path showed ``clock_trunk_clk_1`` at 39 fF, its pins
alone, against 0.19 pF in the SPEF, and its log 1,000 warnings of a SPEF
node such as ``clock_trunk_clk_root:17`` not found. Each trunk net bore its
driver's name, and a SPEF node ``NET:N`` of a net named as an instance
reads as that instance's pin ``N``, so the trunk's wires were dropped and
the trunk timed 0.3 ns a stage fast. The flow's timer had read the same
SPEF with the wires.

Run 62: port buffers on the stock tree
--------------------------------------

The port stage alone, on the stock tree, passed sign-off's slack and
electrical checks (setup +1.197 ns, hold +0.015 ns at ff) but failed the
clock-pin slew at tt with 151.1 ps at ``u_reg_port.port_wdata[14]``: the
stock tree's margin of run 51 (0.6 ps) is gone with a small change of
placement, as runs 52 to 54 had found.

Run 63: trunk nets named apart
------------------------------

Every net the script makes now ends in ``_net``. Sign-off then saw the
trunk as the flow does: hold +0.065 ns at ff, setup +1.271 ns, mean
insertion 5.38 ns, but 163.4 ps at tt on 63 clock pins, mostly under the
register file's gated trees, whose leaves the tree builder aims at 0.13 ns
on estimates.

Runs 64 to 66: slew and the slowest trees
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Common arrival at ss (estimates)
     - Kept
   * - leaves aimed at 0.10 ns
     - 7.18 ns: every gated tree deeper
     - no
   * - spares in taps of their own; the routed ECO gives each clock buffer
       whose register pins see more than 0.20 ns at ss its ``clkbuf_16``
       twin
     - 6.03 ns: spine points near the pin drove 8 and 10 loads
     - yes
   * - a point drives at most three loads, more over hubs
     - 5.57 ns
     - yes
   * - each gate of more than 150 registers drives taps over clusters of
       110
     - 5.73 ns: the hubs and taps behind the gate add more than the
       shorter leaves save
     - no

Run 67: the committed trunk
---------------------------

Commit 40c316f, ``make gds`` and sign-off's slack, clocks and electrical
checks: all pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 56 (stock tree)
     - Run 67 (trunk)
   * - setup at ss
     - +0.977 ns
     - +1.227 ns
   * - hold at ff, both modes
     - +0.082 ns
     - +0.074 ns
   * - mean clock insertion at ss
     - 6.84 ns
     - 5.47 ns
   * - clock skew (sign-off's figure)
     - 1.10 ns
     - 0.78 ns
   * - clock-pin slew at tt
     - 149.4 ps
     - 125.2 ps
   * - functional port registers from the mean, ss
     - 0.50 ns
     - 0.28 ns
   * - shift-mode port registers from the mean, ss (bar 1.5 ns)
     -
     - 0.41 ns
   * - clock buffers made stronger by the routed ECO
     -
     - 96

The mean insertion stays above the 4.5 ns aim. At the tree stage of run 60
the vote banks' trees took 1.4 to 2.7 ns behind gates of 0.4 to 0.5 ns
(placement estimates at ss), since a bank's 315 gated registers
span up to 1,900 um: its peak and hold registers lie by the selector, far
from its write stage. Every other tap is delayed to the banks' arrival.
Cloning each bank's gate beside each cluster of its registers, or placing
those registers nearer each other, would shorten those trees; neither was
done.

Run 68: a second layout from placement seed 2
---------------------------------------------

The same commit with ``make gds PLACE_SEED=2`` (every stage from placement
on rebuilt) and the same sign-off checks: all pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim
     - Run 67 (seed 1)
     - Run 68 (seed 2)
   * - setup at ss
     - positive
     - +1.227 ns
     - +1.167 ns
   * - hold at ff, both modes
     - +0.03 ns or more
     - +0.074 ns
     - +0.070 ns
   * - clock-pin slew at tt
     - 140 ps or less
     - 125.2 ps
     - 122.9 ps
   * - functional port registers from the mean, ss
     - 0.40 ns or less
     - 0.28 ns
     - 0.43 ns (``u_rst_sync.stage2`` early)
   * - mean clock insertion at ss
     - 4.5 ns or less
     - 5.47 ns
     - 6.22 ns
   * - clock skew (sign-off's figure)
     -
     - 0.78 ns
     - 0.93 ns
   * - global route over capacity
     -
     - 99 tracks on 97 edges
     - 120 tracks on 116 edges
   * - clock buffers made stronger by the routed ECO
     -
     - 96
     - 88

Hold, slew and setup keep their margins on the second layout. The port
registers' aim holds on the first and not on the second: the trunk balances
each tap's mean arrival, and a port register at the edge of its tap's tree
can stand 0.4 ns from the mean. The mean insertion follows the slowest
gated tree, which the placement decides (6.35 ns common arrival at the tree
stage with seed 2, against 5.57 ns with seed 1). The kit-update ECO's setup
on the second layout was not run.

Global route
------------

The global router's congestion report on this layout, whose placement is
that of run 51: 97 gcell edges over their adjusted capacity by 99 tracks,
all with free tracks, the tightest area at (1835, 179) um in the south
field at 113%, 2.1% of the die above 100%. Run 51 read 93 edges by 99 tracks.
The cause is unchanged: the register file's densely wired multiplexers in
the south field. Detailed routing closes with no violation. Only the report
was read, not a congestion picture. The figure stays in ``signoff/pending``.

Run 69: release 1.0
-------------------

``make signoff`` from a clean checkout of commit 1ff06a5, with an empty
build folder, took 86 minutes on 8 threads (CI ran beside it for its first
8 minutes) and ended::

    SIGNOFF PASS kasos_tpg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS kasos_tpg-kit_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    check_banned: PASS, no banned cell
    own checks: 6 passed, 0 failed

Its frozen layout equals run 67's in every figure read. ``runs/signoff.csv``
holds its figures, recorded with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 56, frozen
     - Run 69, frozen
     - Run 56, ECO
     - Run 69, ECO
   * - setup at ss
     - +0.977 ns
     - +1.227 ns
     - +0.622 ns
     - +1.092 ns
   * - hold at ff
     - +0.082 ns
     - +0.074 ns
     - +0.079 ns
     - +0.094 ns
   * - clock-pin slew at tt
     - 149.4 ps
     - 125.2 ps
     - 129.6 ps
     - 131.0 ps
   * - mean insertion at ss
     - 6.84 ns
     - 5.47 ns
     - 6.99 ns
     - 5.61 ns
   * - clock skew
     - 1.10 ns
     - 0.78 ns
     - 1.24 ns
     - 0.87 ns
   * - functional port registers from the mean
     - 0.50 ns
     - 0.28 ns
     - 0.53 ns
     - 0.33 ns
   * - placed cells
     - 43,714
     - 44,217
     - 43,888
     - 44,405
   * - power on the workload
     - 148 mW
     - 154 mW
     - 149 mW
     - 155 mW
   * - IR drop
     - 1.28%
     - 1.29%
     - 1.29%
     - 1.29%
   * - ECO's changed share (sign-off's count)
     -
     -
     - 4.59%
     - 4.29%

The power rose by 6 mW. Sign-off puts the clock's share at 27.1 mW in run
69, the trunk's 585 delay buffers included; run 56's clock share was not
read, so how much of the rise is the trunk's is not known. The hold at ff kept its margin, but the
hold buffers rose from 1,161 to 1,739: 1,441 came from the hold repair on
the global routes (9 endpoints under its 0.05 ns margin, the worst left at
+0.110 ns), and 778 of the pins they drive are scan inputs, whose shift
paths see the skew between neighbouring flip-flops on different leaves.

In the same build folder, signoff run --release on each configuration
(--out folders of their own, 37m11.571s and 39m44.936s) ended::

    SIGNOFF PASS kasos_tpg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kasos_tpg-kit_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check passed in both (18 items for the frozen layout, 19 for the ECO), which
compares the run's main figures with signoff.csv.
