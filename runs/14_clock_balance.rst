Release 2.0: clock balancing, insertion and buffer counts
==========================================================

This record covers runs 87 to 92. Run 87 is ``make signoff`` from a clean
checkout of commit 661ec2a, the first commit named release 2.0. Runs 88 to
91 change the clock tree's balancing and the input ports' hold cells to
meet the aims that run 85 missed (mean clk insertion at ss of 4.5 ns or
less through the kit-update ECO, and no more delay and hold buffers per
1,000 placed cells than release 1.1), and run 92 is ``make signoff`` from a
clean checkout of commit b13c19f, which release 2.0 now names. Tree-stage
figures are the flow's own, on placement estimates at ss, from the lines
that ``cts.tcl`` prints. "Quick sign-off" is ``signoff run --only
slack,clocks,electrical`` on the routed frozen layout and on its kit-update
ECO; the mean insertion, the functional port registers and the clock-pin
slew come from its ``clocks`` check. Runs 88, 90 and 91 used 4 threads for
the layout stages (``ROUTE_THREADS=4``), runs 89 and 92 the default 8.

Run 87: the clean checkout of 661ec2a
-------------------------------------

``make signoff`` took 92 minutes on 8 threads. Its layouts are run 85's.
The frozen layout gave ``SIGNOFF PASS kasos_tpg: 29 passed``, and the nine
own checks passed. The ECO's sign-off ran every check to a pass and then
stopped before its conclusion::

    OSError: [Errno 28] No space left on device

The disk had filled with the trial layouts of run 88, copied beside it.
Without a conclusion the ECO's sign-off is not a pass, and run 87 does not
decide a release.

Why the common time was late
----------------------------

In run 85 the tree stage's rounds read a common time of 4.423 ns, but the
taps' arrivals after the last round averaged 4.600 ns (weighted by sinks),
and the fit engines' gate copies stood up to 0.36 ns after the common time.
Three causes were read from the tree and its paths:

- Each ``clkbuf_8`` delay buffer was counted as 0.2 ns. Behind a long wire,
  whose edge reaches it slowly, one gave up to 0.46 ns at ss (mean 0.25 ns
  over the 176). The first round shares most of its buffers on the trunk,
  where the later rounds cannot take them out, so taps were padded past
  the common time.
- ``pad_down`` passed a trunk cell's need on to the cells below it even
  where the need was negative (a late tap under it), and those below were
  then given that many buffers too many.
- The later rounds measured each tap again and took its bare arrival as the
  measured one less 0.2 ns a buffer, so the common time moved with the same
  wrong model.

The flow now measures the common time once, in the first round, and keeps
it; counts a buffer as 0.45 ns in the first round, so that the shared
buffers stay short of the common time, and as 0.35 ns in the later rounds;
shares in every round what all taps under a trunk cell still need; adds a
buffer in the later rounds only where a whole one is missing and takes one
out only where a whole one is too many; and passes no negative need down.

Run 88: trials
--------------

The trials ran the tree stage alone from run 85's placement (4 threads),
the promising ones through routing, the ECOs and quick sign-off. The
trials' names are the build folders'.

.. list-table:: Tree stage, ``clk``
   :header-rows: 1

   * - Trial
     - Change against run 85
     - Common time
     - Weighted mean after the rounds
     - Delay buffers
   * - run 85
     -
     - 4.423 ns
     - 4.600 ns
     - 176
   * - h6, h8
     - hubs of 6 and 8 taps
     - 4.321, 4.316 ns
     - 4.675, 4.680 ns
     - 117, 109
   * - a, c, b
     - common time kept, first round at 0.3 ns a buffer; hubs of 4, 5, 6
     - 4.450, 4.352, 4.352 ns
     - 4.483, 4.386, 4.394 ns
     - 191, 189, 195
   * - f, d, e
     - and shared in every round, no negative need passed down; hubs of 4, 5, 6
     - 4.450, 4.352, 4.352 ns
     - 4.448, 4.352, 4.351 ns
     - 242, 221, 233
   * - m
     - d with the later rounds adding only whole buffers
     - 4.352 ns
     - 4.270 ns
     - 214
   * - n, o
     - m with a late share of 10% and 15%
     - 4.273, 4.185 ns
     - 4.190, 4.129 ns
     - 202, 188
   * - r, s
     - d with spine points of 4 and 5 loads
     - 4.338, 4.373 ns
     - 4.336, 4.371 ns
     - 252, 270
   * - q, p
     - d, m with ``clkdlybuf4s18_2`` (0.45 and 0.35 ns a buffer)
     - 4.352 ns
     - 4.365, 4.215 ns
     - 179, 101
   * - t
     - p with spine points of 4 loads
     - 4.338 ns
     - 4.183 ns
     - 136

Hubs of 6 and 8 took a level of hubs off the latest taps, but a hub's edge
over its longer wires then reached its delay buffers in up to 0.63 ns,
and the buffers' delay rose to up to 0.46 ns. Two trials of d put a
coarser delay cell where a trunk cell or a tap needed two or four buffers'
worth at once (``clkdlybuf4s25_2`` and ``clkdlybuf4s50_2``): the first gave
191 buffers and 18 such cells, the second found no place for one, since
the needs left at each trunk cell were one to three buffers. With hubs of 5 the hit registers' tap
(``clock_tap_clk_0``, 181 sinks on the west edge) hung behind two hubs of
its spine point and came 0.23 ns after the common time; spine points of 4
loads put it back on time.

.. list-table:: Routed trials, quick sign-off (frozen; kit-update ECO)
   :header-rows: 1

   * - Trial
     - Mean clk insertion at ss
     - Setup at ss
     - Hold at ff
     - Functional port registers
     - Delay, hold buffers
   * - run 85
     - 4.535; 4.682 ns
     - +0.820; +0.771 ns
     - +0.040; +0.047 ns
     - 0.244; 0.223 ns
     - 176, 74
   * - d
     - 4.246; 4.386 ns
     - +1.105; +1.002 ns
     - +0.018; +0.006 ns
     - 0.144; 0.147 ns
     - 221, 61
   * - p
     - 4.162; 4.292 ns
     - +1.014; +0.959 ns
     - +0.033; +0.021 ns
     - 0.148; 0.191 ns
     - 101, 60
   * - t
     - 4.082; 4.217 ns
     - +1.177; +1.086 ns
     - +0.067; +0.053 ns
     - 0.326; 0.350 ns
     - 136, 54
   * - t2
     - 4.095; 4.231 ns
     - +1.091; +0.893 ns
     - +0.050; +0.048 ns
     - 0.352; 0.381 ns
     - 136, 41
   * - t5
     - 4.104; 4.247 ns
     - +0.965; +0.880 ns
     - +0.048; +0.061 ns
     - 0.294; 0.330 ns
     - 114, 23

Hold at ff in trial d missed the aim of +0.03 ns on ``hit_data[0]`` into
``u_hit_input.port_hit[0]`` (+0.018 ns; ECO +0.006 ns), behind its
``dlymetal6s4s_1``: the register's tap, free of delay buffers, came 0.21 ns
after sign-off's reference register at ff, while the flow's own session,
with both corners loaded and the largest extraction rules, read it 0.08 ns
after and +0.169 ns of slack, so the flow's repair saw nothing to mend.
Trial p also failed sign-off's slew bar on the ECO (three pins of one net
in ``g_bank[0]`` at 0.7625 ns against 0.75 ns); t and later did not. In t,
23 of the tree stage's hold ends under its margin at ff were the hit
inputs, and four were the resets' first registers (removal from ``rst_n``
and ``reg_rst_n``, up to -0.44 ns at ss in t2). Trial t2 gives the hit and scan inputs a ``dlymetal6s6s_1`` (0.05 ns
more at ff) and t5 the two resets as well, which brought the hold buffers
from 54 to 41 and 23. Two trials were not kept: t3 took a buffer out
wherever a tap was over the common time at all (the taps then spread from
3.71 to 4.78 ns, and 42 hold buffers), and t4 repaired hold on the tree with
no margin (39 hold buffers, the same ends repaired later).

The tree stage's hold repair now pads only the ends that miss its margin,
as the global-route and ECO repairs already did; run 85's had put 70
buffers on 36 ends.

Runs 89 and 90: commit db133d6 on two placements
------------------------------------------------

Commit db133d6 holds trial t5's changes. Run 89 is ``make kit-eco`` on a
clean clone of it with the default threads: its frozen and ECO DEFs are
byte for byte trial t5's, so t5's quick sign-off stands for it. Run 90 is
the same commit with ``PLACE_SEED=2`` (4 threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 85
     - Run 89 (seed 1)
     - Run 83 (release 2.0 of 661ec2a, seed 2)
     - Run 90 (seed 2)
   * - tree stage: common time; weighted mean after the rounds
     - 4.423; 4.600 ns
     - 4.323; 4.165 ns
     - 4.455 ns;
     - 4.443; 4.313 ns
   * - mean clk insertion at ss, frozen; ECO
     - 4.535; 4.682 ns
     - 4.104; 4.247 ns
     - 4.492; 4.637 ns
     - 4.227; 4.364 ns
   * - setup at ss, frozen; ECO
     - +0.820; +0.771 ns
     - +0.965; +0.880 ns
     - +0.751; +0.516 ns
     - +0.969; +0.918 ns
   * - hold at ff, frozen; ECO
     - +0.040; +0.047 ns
     - +0.048; +0.061 ns
     - +0.068; +0.064 ns
     - +0.050; +0.053 ns
   * - functional port registers, frozen; ECO
     - 0.244; 0.223 ns
     - 0.294; 0.330 ns
     - 0.360 ns or less
     - 0.238; 0.244 ns
   * - clock-pin slew at tt, frozen; ECO
     - 73.6; 77.1 ps
     - 86.0; 90.2 ps
     - 107.6; 114.9 ps
     - 84.6; 89.9 ps
   * - clock skew, sign-off's figure, frozen
     - 0.852 ns
     - 1.055 ns
     - 0.961 ns
     - 0.906 ns
   * - placed cells
     - 52,348
     - 48,962
     - 50,505
     - 50,398
   * - delay buffers (per 1,000 placed cells)
     - 176 (3.36)
     - 114 (2.33)
     - 171 (3.39)
     - 150 (2.98)
   * - hold buffers, frozen (per 1,000); ECO
     - 74 (1.41); 76
     - 23 (0.47); 28
     - 44 (0.87);
     - 28 (0.56); 29
   * - buffers that the tree stage's setup repair added
     - 3,812 (1,138 taken out)
     - 26
     -
     - 38
   * - global-route overflow
     - 31 tracks on 31 edges
     - 20 on 20
     - 267 on 265
     - 64 on 64

Release 1.1's bars per 1,000 placed cells are 2.69 delay and 0.66 hold
buffers (run 78). Both layouts meet every aim of the flow's margins through
the kit-update ECO, and the hold-buffer count; the first layout meets the
delay-buffer count and the second misses it (2.98). Its latest taps, a
vote bank's gate (``g_bank[7]``, 4.62 ns) and fit engine 0's gate copies,
put its common time 0.12 ns after the first layout's, and the other taps
take more buffers to reach it. The clock skew rose on the first layout:
one gate copy of ``g_bank[3]`` (34 sinks) is the latest tap at 4.78 ns on
the estimates, 0.46 ns after the common time, one of the late taps that the
late share leaves alone. The functional port registers furthest from the
mean on the first layout are stub output registers (tap ``clock_tap_clk_14``,
late by 0.29 ns, ECO 0.33 ns), inside the aim of 0.40 ns.

The tree stage's setup repair, which in run 85 sized every cell and then
traded sizes for 3,771 buffers and inverters for one end 14 ps short of its
margin, now adds 26 and 38 buffers, and setup after the tree stage reads
+0.962 ns and +0.728 ns. The cause of the change was not traced. The repair cells of the first layout are
5,782 (buffers and inverters 5,189, rebuilt logic 593) against 8,384.

Run 91: a coarser delay cell, not kept
--------------------------------------

Commit db133d6 with ``clkdlybuf4s25_2`` as the delay buffer (0.6 and 0.5 ns
a buffer in the rounds), on both placements (4 threads, no sign-off):

.. list-table::
   :header-rows: 1

   * - Figure
     - Seed 1
     - Seed 2
   * - delay buffers
     - 66
     - 103
   * - hold buffers, frozen
     - 53
     - 67
   * - tree stage: taps' weighted mean, their spread
     - 4.184 ns, 3.91 to 4.78 ns
     - 4.319 ns, 4.03 to 4.64 ns

The coarser steps left the taps further apart and the hold repair padded
what the delay buffers no longer balanced, so the cell stayed
``clkdlybuf4s18_2``.

Run 92: make signoff of b13c19f
-------------------------------

Commit b13c19f is db133d6 with the open items of ``signoff/pending``, which
no flow stage reads. Run 92 is ``make signoff`` from a clean checkout of it,
on 8 threads, in 102 minutes. Its frozen and ECO DEFs are byte for byte run
89's, and trial t5's. Both configurations gave SIGNOFF PASS, recorded with
``--record``, and the nine own checks passed::

    SIGNOFF PASS kasos_tpg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS kasos_tpg-kit_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks: 9 passed, 0 failed

.. list-table:: Run 78 (release 1.1), run 85 (661ec2a) and run 92 (release 2.0)
   :header-rows: 1

   * - Figure
     - Run 78 frozen; ECO
     - Run 85 frozen; ECO
     - Run 92 frozen; ECO
   * - setup at ss
     - +1.427; +1.183 ns
     - +0.820; +0.771 ns
     - +0.965; +0.880 ns
   * - hold at ff
     - +0.046; +0.051 ns
     - +0.040; +0.047 ns
     - +0.048; +0.061 ns
   * - mean clk insertion at ss
     - 4.370; 4.519 ns
     - 4.535; 4.682 ns
     - 4.104; 4.247 ns
   * - clk arrivals at ss, least to largest
     -
     - 4.114 to 4.966 ns
     - 3.775 to 4.831 ns
   * - clock skew, sign-off's figure
     - 0.81; 0.85 ns
     - 0.85; 0.85 ns
     - 1.06; 1.10 ns
   * - functional port registers from the mean
     - 0.234; 0.240 ns
     - 0.244; 0.223 ns
     - 0.294; 0.330 ns
   * - clock-pin slew at tt
     - 128.5; 136.9 ps
     - 73.6; 77.1 ps
     - 86.0; 90.2 ps
   * - placed cells
     - 42,363; 42,384
     - 52,348; 52,373
     - 48,962; 49,000
   * - delay buffers; hold buffers (frozen)
     - 114; 28
     - 176; 74
     - 114; 23
   * - power (clock's share)
     - 152 mW (25.1); 153 mW
     - 153.4 mW (24.4); 154.2 mW (24.9)
     - 151.3 mW (22.3); 152.1 mW (22.8)
   * - IR drop at tt, VDD
     - 1.28%; 1.29%
     - 1.27%; 1.28%
     - 1.27%; 1.27%
   * - global-route overflow
     - 47 tracks
     - 31 tracks
     - 20 tracks
   * - ECO changes, as sign-off counts them
     - 3.95%
     - 3.73%
     - 3.92%
   * - compare points of the RTL equivalence resting on random cycles
     - 230 of 27,733
     - 348 of 31,249
     - 350; 352 of 31,249

The largest port-register figure over both modes rose to 0.720 ns in the
shift mode (bar 1.5 ns), at ``g_bank[3].u_bank.hold1[3]``, a register of the
late ``g_bank[3]`` gate copy. The hold cell of ``rst_n`` is followed by one
``clkdlybuf4s50_1`` from the hold repair in both layouts, as ``reg_rst_n``'s
buffer was in run 85.

Release runs
------------

On run 92's build, with the checkout moved to commit 8080d63 (b13c19f with
run 92's recorded figures in ``runs/signoff.csv``) and nothing rebuilt,
``signoff run --release`` ran on each configuration in turn::

    SIGNOFF PASS kasos_tpg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kasos_tpg-kit_eco: 31 passed; not applicable: rebuilt, levels, faults

They took 42 and 47 minutes with ``-j 8``. ``make handoff`` ran beside the
first of them in the same build folder. CI (``.ci/run`` with an empty HOME)
passed its seven steps on clean clones of commit b13c19f (7 min 46 s) and of
commit d62397e (8 min 30 s).
