Sizing drivers ahead of placement repair
========================================

The electrical repair of release 1.1 adds about 4,500 buffers, 3,928 of
them in the place stage. The record of release 1.1 (Release 1.1: clock,
hold and repair recovery, section Repair buffers) names two classes of them
as waste. About 530 sit behind weak gates on short nets, and about 650 drive
only another repair buffer. That record puts both down to the order of the
repair, which buffers a net first and sizes its driver after. Run 79 tried
sizing the weak drivers first, once, and was judged at placement.

Change
------

The place stage got a sizing pass between the scan enable tree and the
design repair. Every cell of drive 2 or less whose output net had a worst
slew above 0.60 ns on the placement estimate at ss (80% of the design's
slew bound of 0.75 ns) was given the smallest larger size of its own family,
up to drive 4, that brought the net under 0.60 ns. Drivers marked
don't-touch, ties and clock cells were left alone, and no size was chosen
that a layout step may not add. Where no size was enough, the driver kept
its size and the net was left to the repair, which itself was not changed.

The pass sized 1,838 drivers and left 1,302 to the repair, in about
5 seconds. Scan flip-flops made up the largest group (507, two thirds of
them from x1 to x2), followed by ``nor2`` (232), ``and2`` (162) and ``inv``
(159).

Results at placement
--------------------

Both columns are read from the placed layout, after repair and
legalization, at ss with ideal clocks and the stage's own wire estimates.
The figures of release 1.1 come from its build, read before the change.
Chained buffers are repair buffers whose every load is another repair
buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Run 79
   * - placed cells (without taps and macros)
     - 38,028
     - 36,855
   * - repair buffers
     - 3,928
     - 2,755
   * - nets buffered by the repair
     - 2,635
     - 1,511
   * - drivers sized ahead of the repair
     - none
     - 1,838
   * - cells resized by the repair
     - 875
     - 345
   * - slew violations the repair found
     - 2,477
     - 1,426
   * - capacitance violations the repair found
     - 1,248
     - 1,140
   * - nets the repair found near a limit
     - 583
     - 126
   * - buffers behind x0 and x1 gates on nets under 150 um
     - 453
     - 58
   * - chained buffers
     - 471
     - 475
   * - design area (cells, taps and macros)
     - 2,092,290 um2
     - 2,091,434 um2
   * - setup WNS
     - -0.622 ns
     - -0.981 ns
   * - setup TNS
     - -0.622 ns
     - -1.118 ns
   * - endpoints failing setup
     - 1
     - 2
   * - worst slack of ``clk``
     - +0.163 ns
     - +0.012 ns
   * - worst fit engine path
     - +0.679 ns
     - +0.154 ns
   * - worst bank path
     - +1.507 ns
     - +1.330 ns
   * - worst broadcast bus path
     - +0.719 ns
     - +0.906 ns
   * - pins over the slew bound
     - 365
     - 363
   * - pins over their capacitance limit
     - 2
     - 2

The setup WNS is that of the register port's read path from ``reg_clk`` to
``clk`` under its maximum delay, in both layouts::

    u_reg_port.read_data[6]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)   11.012   11.634   -0.622 (VIOLATED)
    u_reg_port.read_data[6]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)   11.012   11.993   -0.981 (VIOLATED)

The pass did what it was meant to for the weak gates. Buffers behind x0
and x1 gates on short nets fell from 453 to 58, the repair found 1,051
fewer slew violations, and the placed cells fell by 1,173 (3.1%) for about
the same area. It did nothing for the chains. At placement the chained
buffers are repeaters on long or high-fanout nets, and only 3 of the 471
drive a net under 50 um. Their driver is a repair buffer rather than a weak
gate, so the pass does not reach them. The 184 short chains that the
release 1.1 record counts in the routed layout therefore arise after
placement.

Setup paid for the saving, for two reasons that the worst paths show. A
buffer that the repair puts in also takes the other loads off the critical
pin, and a sized driver carries them all. In the register port's path,
``_5429_`` (``and2_4``) drove 2 loads with a delay of 0.501 ns in release
1.1, and 18 loads with 0.734 ns in run 79. A larger cell also loads its own
driver more. On the worst ``clk`` path, from ``g_fit[1].u_fit.step[3]``
to the register file's counters, the first five cells are the same in both
layouts, and their delay still grew by 0.15 ns because their loads had been
sized.

Decision
--------

The change is not kept. It saves 1,173 cells at placement but costs
0.15 ns of setup slack on ``clk`` and 0.36 ns on the register port's
maximum delay path, so it fails the condition of saving cells without
costing margin, and the flow was not taken past placement. Sizing that
spares critical nets would have to weigh each net's slack against its
slew, which a fixed slew aim does not do. That is a different change, and
it was not tried. The place stage and its settings are those of release
1.1 again.

What was not run
----------------

The clock tree, the repair on the tree, the global route and the later
stages were not run on run 79's placement, nor was sign-off. Its effect on
the repair counts of the routed layout, on the sign-off margins of release
1.1 (setup +1.427 ns, hold at ff +0.046 ns) and on the kit-update ECO is
therefore not known. The pass was first checked on a saved copy of the
placement before repair, where it gave the same buffer counts as run 79.
