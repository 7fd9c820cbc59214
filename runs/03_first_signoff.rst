First sign-off of a routed layout
=================================

Run 12, the first layout that reached the GDS, went through the whole
sign-off (``signoff run signoff/kasos_tpg.toml -j 8``, 20 minutes, most of it
in drc), to learn every class of violation at once.

Result
------

Timing held at every corner and mode (setup +1.295 ns, hold +0.062 ns), and
equiv, rtl, crossings, lvs, routing, antenna, grid, ir and power passed. Six
checks failed::

  FAIL  structure    fail undriven: 36 undriven nets and pins not listed under [[allow]]
                     what = "undriven": spare_0_0_8.CLK, spare_0_1_8.CLK, ...
  FAIL  drc          fail rule/npc.2: 5 of 'npc.2 : min. npc spacing ...' at (2008.28, 928.75)
  FAIL  electrical   fail slew/func/ss_100C_1v60: 2424 pins over; worst rebuffer19/A 5.706 ns (at most 0.75)
                     fail port_buffers: 11 ports meet logic with no buffer or pad between: hit_data[21], ...
  FAIL  clocks       fail port_skew/func/ss_100C_1v60/clk: 0.95604 ns (at most 0.5),
                     u_regfile.g_drift[0].value[12]$_DFF_P_/CLK at 4.872, mean 3.916
                     fail slew/func/tt_025C_1v80: 265.31 ps (at most 150); 1324 of 9066 pins over
  FAIL  constrained  fail clock/func: 36 register clock pins have no clock: spare_0_0_8/CLK, ...
  ERROR record       runs/signoff.csv has no row for kasos_tpg

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Cause
     - Fix, in run 13 or 14
   * - structure, constrained
     - the spare flip-flops' clock pins were left open: the spare script took
       only pins of signal type, and CLK is of clock type
     - ``spares.tcl`` ties signal and clock inputs; the spare flip-flops hang
       on ``clk``
   * - drc
     - five ``and2_0`` cells, whose npc is not a plain bar, broke npc.2 by
       themselves
     - ``spares.tcl`` swaps ``and2_0`` for ``and2_1`` of the same width, and
       the later steps may not use it
   * - electrical, slew
     - the buffer trees of ``scan_en`` and ``test_mode`` decayed: case
       analysis holds both constant, so no repair saw an edge on them
     - repairs lift the case analysis of the test controls while they fix
       slew and load (``repair_design_all`` in ``scenes.tcl``)
   * - electrical, port buffers
     - eleven hit inputs fed several gates straight from the pin
     - ``stitch.tcl`` gives every input port a buffer
   * - clocks, port skew
     - chain 2 began on a table register, behind a clock gate, 0.96 ns later
       than the mean
     - the chain ends are now the nearest flip-flops without a clock gate
   * - clocks, slew
     - leaves of ``clkbuf_4`` with long wires under the gated clocks
     - the tree uses ``clkbuf_8`` and ``clkbuf_16`` only, with a slew aim of
       0.2 ns at the slow corner
   * - record
     - no figures recorded yet
     - ``make signoff`` records them with ``--record``
