Kasos-TPG integration notes
===========================

The sector-collector ASIC carries four Kasos-TPG blocks, one per chamber
station. Each is a hard block of 2715.84 x 1705.44 um with its own clock
trees, power grid, scan chains and eight SRAM macros, and you place it as one
macro at the chip level. This page gives what you need to place, feed, clock,
time and test it. Every figure names the run that made it. Run 51, in the
Layout runs record, is the last sign-off of the frozen layout and its
kit-update ECO.

Hand-off views
--------------

``make handoff`` writes the views of the frozen layout and of its kit-update
ECO into ``build/kasos_tpg/handoff/frozen/`` and ``handoff/kit_eco/``. Use the
ECO's views, since they hold the updated kit.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - database and layout
     - ``kasos_tpg.odb``, ``kasos_tpg.gds``
   * - abstract
     - ``kasos_tpg.lef``
   * - netlist, without fillers
     - ``kasos_tpg.v``
   * - timing model of each corner
     - ``kasos_tpg_ss_100C_1v60.lib``, ``kasos_tpg_tt_025C_1v80.lib``,
       ``kasos_tpg_ff_n40C_1v95.lib``
   * - parasitics of each corner
     - ``kasos_tpg_ss_100C_1v60.spef``, ``kasos_tpg_tt_025C_1v80.spef``,
       ``kasos_tpg_ff_n40C_1v95.spef``
   * - constraints of the functional and the scan shift mode
     - ``kasos_tpg.func.sdc``, ``kasos_tpg.shift.sdc``
   * - cell changes of the ECO
     - ``cell_changes.txt``, in ``kit_eco/`` only

The SPEF files are sign-off's own extraction of each corner, and each timing
model is written on them in a session of its own, in the functional mode. The
models include the block's clock trees, carried as clock tree path arcs on
``clk`` and ``reg_clk``, and are written without input drivers, since the top
level adds its own. The constraints resolve the port budgets on the built tree
at the slow corner, against a reference register named in each
``set_input_delay`` and ``set_output_delay``.

Outline and pins
----------------

The die is 2715.84 x 1705.44 um with a core of 2695.60 x 1683.68 um (run 51).
Hits enter on the west edge, stubs leave on the east edge, and the register
port, clocks, resets and test pins are on the south edge. Coordinates below
are pin centres from the frozen DEF of run 51, and the ECO keeps them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order of rising coordinate
     - Span
     - Pitch
   * - west, x = 0
     - met3
     - ``hit_valid``, ``hit_sof``, ``hit_data[0]`` to ``hit_data[31]``
     - y = 839.46 to 1103.30 um
     - about 8 um
   * - east, x = 2715.84 um
     - met3
     - ``stub_valid``, ``stub_data[0]`` to ``stub_data[63]``
     - y = 715.02 to 1227.06 um
     - about 8 um
   * - south, y = 0
     - met2
     - ``test_mode``, ``scan_en``, ``scan_in[0:8]``, ``scan_out[0:8]``,
       ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``reg_req``,
       ``reg_we``, ``reg_addr[0:7]``, ``reg_wdata[0:15]``, ``reg_ack``,
       ``reg_rdata[0:15]``
     - x = 1094.11 to 1489.71 um
     - about 6 um
   * - west and east
     - met5
     - ``VDD`` and ``VSS``, one pin at each end of every met5 strap
     - see Power
     -

Pins stand on the routing tracks of their layer, so the pitch varies by one
track (7.48 or 8.16 um on met3, 5.98 or 6.44 um on met2). The hit pins face
the deserializer of their chamber, so place the block with its west edge
towards it, because the hit inputs have the shortest budget.

The block routes its signals on met1 to met4, and met4 also carries its power
straps, so the top level must not route over the block below met5. On met5 the
block holds only its power straps, and the rest of met5 over the block belongs
to the chip. The abstract marks every such shape as an obstruction.

Every input port other than the clocks drives one buffer, and in the
signed-off layouts the outputs are driven by a buffer that repair put there,
not by a flow step of its own. The timing models give the
capacitance and the limits of each pin. The block
was signed off with ``sky130_fd_sc_hd__buf_4`` driving each input and 10 fF
on each output.

Clocks
------

``clk`` runs at 80.16 MHz (12.475 ns) and ``reg_clk`` at 20 MHz or slower,
asynchronous to ``clk``. Each has its own tree inside the block, built mainly
from ``clkbuf_8`` and ``clkbuf_16``, with a long insertion delay. Balance the
chip's tree so that the chip registers that talk to the block see about the
same delay, because the port budgets count from the block's registers.

.. list-table:: Clock insertion delay at the registers in ns, rising edge, without derates
   :header-rows: 1

   * - Clock and layout
     - Source
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk``, frozen, mean
     - run 51 clock report
     - 6.838
     - 3.750
     - 2.476
   * - ``clk``, frozen, least to largest
     - run 51 clock report
     - 6.373 to 7.476
     - 3.493 to 4.102
     - 2.316 to 2.701
   * - ``reg_clk``, frozen, mean
     - run 51 clock report
     - 1.816
     - 1.009
     - 0.674
   * - ``reg_clk``, frozen, least to largest
     - run 51 clock report
     - 1.655 to 1.925
     - 0.919 to 1.080
     - 0.614 to 0.726
   * - ``clk``, ECO, mean
     - run 51 ECO sign-off
     - 6.992
     - 3.838
     - 2.531
   * - ``reg_clk``, ECO, mean
     - run 51 ECO sign-off
     - 1.884
     - 1.047
     - 0.699

The ``clk`` figures cover 9,029 registers, the 36 spare flip-flops among them,
and ``reg_clk`` has 73. The 16 clock pins of the SRAM macros are not counted
and arrive at 6.379 to 6.869 ns at ss (run 51). These figures change with
every new clock tree, so take them from the clock report of the layout you
integrate.

Port timing
-----------

The constraints give each port a delay against the clock arrival at a
reference register whose arrival lies within 0.02 ns of the mean in the table
above at every corner (run 51, frozen layout). Counted from the clock edge at
the block's own clock pin, an input must therefore be valid by the mean
insertion delay plus its input delay, and must not change before the mean
insertion delay. An output is valid by the mean insertion delay plus the
period less its output delay, and does not change before the mean insertion
delay.

.. list-table:: Functional mode, ns after the clock edge at the block's clock pin, frozen layout of run 51
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``hit_*``
     - ``clk``
     - input delay 5.0 max, 0.0 min
     - valid by 11.84, held to 6.84
     - valid by 8.75, held to 3.75
     - valid by 7.48, held to 2.48
   * - ``stub_*``
     - ``clk``
     - output delay 6.2 max, 0.0 min
     - valid by 13.11, held to 6.84
     - valid by 10.03, held to 3.75
     - valid by 8.75, held to 2.48
   * - ``rst_n``, ``scan_in[0:7]``
     - ``clk``
     - input delay 4.99 max (40%), 0.0 min
     - valid by 11.83, held to 6.84
     - valid by 8.74, held to 3.75
     - valid by 7.47, held to 2.48
   * - ``scan_out[0:7]``
     - ``clk``
     - output delay 4.99 max (40%), 0.0 min
     - valid by 14.32, held to 6.84
     - valid by 11.24, held to 3.75
     - valid by 9.96, held to 2.48
   * - ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input delay 22.0 max, 0.0 min
     - valid by 23.82, held to 1.82
     - valid by 23.01, held to 1.01
     - valid by 22.67, held to 0.67
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - output delay 22.0 max, 0.0 min
     - valid by 29.82, held to 1.82
     - valid by 29.01, held to 1.01
     - valid by 28.67, held to 0.67
   * - ``scan_in[8]``
     - ``reg_clk``
     - input delay 20.0 max (40%), 0.0 min
     - valid by 21.82, held to 1.82
     - valid by 21.01, held to 1.01
     - valid by 20.67, held to 0.67
   * - ``scan_out[8]``
     - ``reg_clk``
     - output delay 20.0 max (40%), 0.0 min
     - valid by 31.82, held to 1.82
     - valid by 31.01, held to 1.01
     - valid by 30.67, held to 0.67

"Valid by" for an input counts from the edge that launches it at the chip, and
for an output from the edge that launches it in the block. "Held to" counts
from the next edge. For the ECO's views every time moves by the difference of
the ECO's mean, up to 0.16 ns later. ``test_mode`` and ``scan_en`` are static
in both modes and are not timed. In scan shift both clocks run at 50 ns, and
every ``clk`` port gets 20 ns (40%) of it, so ``scan_in[0:7]`` must be valid
by 26.84 ns and ``scan_out[0:7]`` is valid by 36.84 ns at ss (run 51).

The budgets are what the block was signed off against, with the clock
uncertainty of 0.37 ns (setup) and 0.05 ns (hold) on ``clk`` and 1.5 ns and
0.05 ns on ``reg_clk``, and a derate of 5% on cells and wires. The timing
models give the block's real windows, which are wider. At ss the ECO's model
asks a ``hit_data`` bit to be valid 3.88 ns after the capturing edge at the
pin and held to 4.82 ns after it, and drives a ``stub_data`` bit 7.85 to
7.90 ns after the edge with no load beyond the pin (the hand-off of run 51's
layouts).

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, for the standard cells and
the SRAM macros, whose ``vccd1`` and ``vssd1`` pins connect to them. There is
no power switch and no second domain.

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch of each net
     - Extent
   * - met1
     - rails along the cell rows
     - 0.48 um
     - every row
     - the core
   * - met4
     - vertical straps, ``VDD`` and ``VSS`` alternating
     - 1.6 um
     - 27.6 um, the nets 13.8 um apart
     - over the cells
   * - met5
     - horizontal straps, ``VSS`` and ``VDD`` alternating
     - 3.2 um
     - 180 um, the nets 90 um apart
     - the whole die width, from the west to the east edge

The met5 straps cross the macros and meet their met4 supply pins. There are
10 ``VSS`` straps, centred at y = 55.88 um and every 180 um up to 1675.88 um,
and 9 ``VDD`` straps, centred at y = 145.88 um and every 180 um up to
1585.88 um. Each strap ends in a pin of 1.6 x 3.2 um on the west and on the
east edge.

Feed every net at both ends of every met5 strap, 38 points in all. Sign-off
fed exactly these points (the ``[power]`` table of the sign-off
configuration, which ``flow/power_sources.py`` prints from a DEF), and the
drop was not analysed with fewer.

.. list-table:: Static IR drop at tt_025C_1v80, 1.80 V, fed at all 38 points
   :header-rows: 1

   * - Layout
     - Power
     - ``VDD``
     - ``VSS``
   * - frozen, run 51
     - 148 mW
     - 1.28% (23.1 mV)
     - 1.24% (22.3 mV)
   * - ECO, run 51
     - 149 mW
     - 1.29% (23.1 mV)
     - 1.24% (22.4 mV)

The power is that of the testbench's workload, in which the macros' share
(105 mW in run 51) rests on the 10 mW figure of the limits, so the drop is an
estimate. The limit of 3% per rail holds for the whole path from the chip's
supply to the block's cells, and the drops add. The ECO takes 1.29% of it, so
the chip's grid may drop at most 1.71% (30.8 mV) from its supply to the
ends of the block's straps while it delivers about 83 mA (149 mW at 1.80 V).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Minimum length
     - Release
   * - ``rst_n``
     - asynchronous, active low
     - 4 ``clk`` cycles
     - through a two-flop synchronizer on ``clk``
   * - ``reg_rst_n``
     - asynchronous, active low
     - 4 ``reg_clk`` cycles (200 ns), with ``clk`` running
     - through a two-flop synchronizer on ``reg_clk``

The logic leaves reset after the second rising edge of its clock that follows
the rise of the reset input. ``test_mode`` bypasses both synchronizers, so in
test the pins drive the flip-flops' resets directly. The Kasos-TPG interface
specification, section Resets, gives what each reset clears and keeps.

Scan
----

The layout flow stitches nine chains by location. Chains 0 to 7 hold the
``clk`` flip-flops and chain 8 the ``reg_clk`` flip-flops, from ``scan_in[i]``
to ``scan_out[i]``. No chain mixes clocks, so no lockup latch is needed. The
36 spare flip-flops are in no chain.

.. list-table:: Chain lengths, run 51
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - 0
     - ``clk``
     - 1,125
   * - 1 to 7
     - ``clk``
     - 1,124 each
   * - 8
     - ``reg_clk``
     - 73

To shift, hold ``rst_n`` and ``reg_rst_n`` high, raise ``test_mode`` and
``scan_en``, and pulse both clocks at 20 MHz or slower. A full load takes
1,125 ``clk`` cycles (56.25 us at 20 MHz), and chain 8 is loaded after its
first 73 ``reg_clk`` cycles. ``scan_en`` is also the test enable of the clock
gates. To leave scan, hold both resets low while ``test_mode`` falls, since
shifting leaves the synchronizers and the handshake flip-flops in arbitrary
states, then release them as in normal operation. The order of each chain is
listed in ``layout/scan_chains.txt`` of the build, which the hand-off views
do not include.

SRAM estimates
--------------

The kit has a Liberty view of ``sky130_sram_1kbyte_1rw1r_32x256_8`` for TT,
1.8 V, 25 C only. The block is timed with it at every corner, with a derate of
10% instead of the cells' 5%, so every figure that rests on it is an
estimate. No port has a timed path that starts or ends at a macro, so no arc
of the timing models rests on the view, and each model says so in a header
comment that ``flow/mark_sram_arcs.py`` adds. A port with such paths would
have its pin and arcs marked "SRAM estimate".

Inside the block the paths into and out of the macros rest on the view. At tt
and ff the block's worst setup path leaves a macro (the hand-off of run 51's
layouts).

.. list-table:: Worst slack in ns of the paths at the macros, ECO, the hand-off of run 51's layouts
   :header-rows: 1

   * - Paths
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - into the macros, setup
     - 8.170
     - 9.938
     - 10.675
   * - into the macros, hold
     - 0.609
     - 0.274
     - 0.182
   * - out of the macros, setup
     - 3.139
     - 4.320
     - 4.716
   * - out of the macros, hold
     - 6.192
     - 6.336
     - 6.402

The power and the IR drop rest on the 10 mW figure for each macro, not on a
view.

What the chip provides
----------------------

- Metal fill and density. The block carries filler cells but no metal fill,
  so its metal density is not checked here. Density is the chip's to check,
  after its own fill.
- The supply at both ends of every met5 strap, within the chip's share of the
  drop.
- A clock tree balanced to the block's insertion delay, and the drivers and
  loads of every port within the limits of the timing models.
- Timing across the hierarchy. The block is one flat level and was timed
  alone, so the chip's timing with the models and SPEF is the only check of
  the paths between the block and its neighbours.
- The scan and test access: the tester's control of ``test_mode``,
  ``scan_en``, both resets and both clocks, and the patterns.
- Routing to the pins on met2 and met3 from outside the block, and any
  routing over it on met5 only.
