Kasos-TPG integration notes
===========================

The sector-collector ASIC carries four Kasos-TPG blocks, one per chamber
station. Each is a hard block of 2772.88 x 1740.80 um with its own clock
trees, power grid, scan chains and eight SRAM macros, and you place it as one
macro at the chip level. This page gives what you need to place, feed, clock,
time and test it. Every figure names the run that made it. Run 104 built
the layouts of release 2.3: ``make signoff`` from a clean checkout of commit
9ca15d7, which built the frozen layout and its kit-update ECO and signed both
off, followed in the same build folder by ``make handoff``. Run 106
repeated it from a clean checkout of commit 4cabda7, whose design,
constraints and flow are those of 9ca15d7, with the same sign-off figures
and the same worst slacks in the hand-off's logs; the other hand-off
figures below were read from run 104's views. Run 102 built the
layouts of release 2.2 in the same way from commit 7773d2c. Run 99, in the
record of release 2.1's outline, built those of release 2.1 from commit
98d5566, run 92 those of release 2.0 from commit b13c19f, and run 78 is the
release run of release 1.1.

Changes from release 2.2
------------------------

Release 2.3 mends one fault in the RTL of release 2.2 and lays the block out
again on release 2.2's outline, pins, constraints and flow.

``STATUS.BUSY`` is now high from cycle 0 of every frame started with
``ENABLE`` high through the cycle that begins at the edge where that frame's
last stub slot is sampled (cycle 350 + ``FIT_ENGINES`` - 1). It rises in the
same cycle as ``ALIGNED`` at a start from waiting, one cycle earlier than in
release 2.2, and falls two cycles later. Where the next enabled frame starts
no later than the cycle after that, ``BUSY`` now stays high between the two
frames, so a poll of ``STATUS`` before a table write can no longer see it
low while a frame is in flight. In release 2.2 it dropped there for one to
three cycles. The stubs, the counters and the other status bits are
unchanged.

The die, the pins, the abstract's pin shapes, the supply pins, the port
budgets and the constraints are those of release 2.2, and the frozen and ECO
DEFs of run 104 place every signal pin where release 2.2 placed it, so no
route to the block moves. The new layout has a new clock tree. The mean
``clk`` insertion at ss falls from 4.153 ns (run 102) to 4.052 ns (run 104),
and from 4.290 to 4.179 ns on the ECO, so balance the chip's tree about
0.10 ns earlier at ss, and 0.03 to 0.06 ns earlier at tt and ff (section
Clocks). The mean ``reg_clk`` insertion at ss falls from 2.036 to 1.792 ns.

.. list-table:: Release 2.2 (run 102) against release 2.3 (run 104)
   :header-rows: 1

   * - Figure
     - Run 102
     - Run 104
   * - mean ``clk`` insertion at ss, frozen and ECO
     - 4.153 and 4.290 ns
     - 4.052 and 4.179 ns
   * - clock skew by sign-off, frozen and ECO
     - 0.801 and 0.842 ns
     - 0.658 and 0.665 ns
   * - functional port registers, farthest from the mean ``clk`` arrival
       at ss, frozen and ECO
     - 0.264 and 0.275 ns
     - 0.229 and 0.227 ns
   * - setup slack at ss, frozen and ECO
     - +0.783 and +0.689 ns
     - +0.536 and +0.487 ns
   * - hold slack at ff, frozen and ECO
     - +0.053 and +0.047 ns
     - +0.049 and +0.045 ns
   * - placed cells, frozen and ECO
     - 48,842 and 48,862
     - 49,010 and 49,024
   * - power on the workload, frozen and ECO
     - 151.7 and 152.4 mW
     - 151.7 and 152.5 mW
   * - worst static IR drop, frozen and ECO
     - 1.31% and 1.31%
     - 1.30% and 1.31%
   * - clock gates, copies included
     - 209
     - 203
   * - delay cells of the ``clk`` tree
     - 115
     - 121

The worst setup path of the ECO now lies in the register port, from
``u_reg_port.held_addr[0]`` to ``read_data[5]``, and touches no port. The
flip-flops and chain lengths are those of release 2.2, but the order and the
gated count of each chain change. The sections below give run 104's figures.

Changes from release 2.1
------------------------

Release 2.2 mends two faults in the RTL of release 2.1 and lays the block out
again on release 2.1's outline, pins, constraints and flow.

``STATUS.ALIGNED`` now rises, and ``STATUS.RESYNC_PENDING`` falls, in the
cycle in which a ``hit_sof`` starts the frames from waiting, after reset or
after a ``RESYNC`` gap. In release 2.1 both bits lagged that start by one
cycle, and at a restart right at the end of a resynchronized frame
``ALIGNED`` fell for one cycle. The stubs and the counters are unchanged.

The register port now takes each synchronized reset through a further
two-flop synchronizer before it gates the access enable and the request
(section Resets). An access already requested can still be made at the first
three rising ``clk`` edges after ``rst_n`` falls. A table is then read or
written whole, a write to a register that ``rst_n`` clears is lost, and a read
of such a register returns an undefined value. Requests are still taken at the first three rising ``reg_clk``
edges after ``reg_rst_n`` falls, and from the fourth none is passed on. After
a reset the port makes no access before the fifth rising ``clk`` edge after
``rst_n`` rises, and a request held while ``reg_rst_n`` rises is taken at the
fifth rising ``reg_clk`` edge after it, or later. The Kasos-TPG interface
specification, sections Resets and Where requests meet, gives these rules. The
new synchronizers bring the scan chains to 10,241 flip-flops, and the
stitching keeps all six two-flop synchronizers of the design whole (section
Scan).

The die, the pins, the abstract's pin shapes, the supply pins, the port
budgets and the constraints are those of release 2.1. The frozen and ECO DEFs
of run 102 and the abstracts of both layouts place every signal pin at its
release 2.1 position in the table of section Changes from release 2.0, so no
route to the block moves.

The new layout has a new clock tree. The mean ``clk`` insertion at ss rises
from 4.074 ns (run 99) to 4.153 ns (run 102), and from 4.211 to 4.290 ns on
the ECO. Balance the chip's tree about 0.08 ns later at ss, and 0.03 to
0.05 ns later at tt and ff, accordingly (section Clocks). The clock skew falls
from 0.996 to 0.801 ns. The functional port registers lie within 0.264 ns of
the mean ``clk`` arrival at ss, 0.275 ns on the ECO, and the farthest is a hit
register that arrives early.

Setup at ss rises by 0.09 ns, and the worst setup path again lies inside a
fit engine and touches no port. In run 102 the hand-off's logs read every
worst slack within 0.002 ns of sign-off's, hold at ss included. On the worst
paths of each mode, the layout flow's own timing session on sign-off's
parasitics (``make timing-agreement``) agreed with sign-off within 1.7 ps on
the frozen layout and 2.6 ps on the ECO. The power on the testbench's workload
is 151.7 mW, and 152.4 mW on the ECO, in both runs.

.. list-table:: Release 2.1 (run 99) against release 2.2 (run 102)
   :header-rows: 1

   * - Figure
     - Run 99
     - Run 102
   * - mean ``clk`` insertion at ss, frozen and ECO
     - 4.074 and 4.211 ns
     - 4.153 and 4.290 ns
   * - ``clk`` insertion at ss, least to largest, frozen
     - 3.732 to 4.728 ns
     - 3.792 to 4.593 ns
   * - clock skew by sign-off, frozen and ECO
     - 0.996 and 1.033 ns
     - 0.801 and 0.842 ns
   * - functional port registers, farthest from the mean ``clk`` arrival
       at ss, frozen and ECO
     - 0.237 and 0.237 ns
     - 0.264 and 0.275 ns
   * - setup slack at ss, frozen and ECO
     - +0.691 and +0.602 ns
     - +0.783 and +0.689 ns
   * - hold slack at ff, frozen and ECO
     - +0.041 and +0.039 ns
     - +0.053 and +0.047 ns
   * - placed cells, frozen and ECO
     - 49,068 and 49,080
     - 48,842 and 48,862
   * - clock trees' share of the power, frozen and ECO
     - 22.7 and 23.2 mW
     - 22.7 and 23.1 mW
   * - worst static IR drop, frozen and ECO
     - 1.32% and 1.33%
     - 1.31% and 1.31%
   * - clock gates, copies included
     - 201
     - 209
   * - delay cells of the ``clk`` tree
     - 98
     - 115
   * - flip-flops in the scan chains, and in chain 8 on ``reg_clk``
     - 10,238 and 73
     - 10,241 and 75

The longest scan chain still holds 1,271 flip-flops and the clock gates still
hold 6,748 of them, but the order and the gated count of each chain change.
The farthest port buffer still stands 17.1 um from its pin. The sections
below give run 104's figures.

Changes from release 2.0
------------------------

Release 2.1 lays release 2.0's RTL out on a new outline, derived from the
synthesized netlist at 44% starting utilization as release 1.x's was.
Functions, ports, clocks and constraints are those of release 2.0. The core
grows from 2695.60 x 1683.68 um to 2752.64 x 1719.04 um and the die from
2715.84 x 1705.44 um to 2772.88 x 1740.80 um. All 13 new rows went to the
central channel between the two macro rows, and the added width went to the
east field, so the macros keep their place from the west edge. Inside the
block the layout flow now also leaves a free site on either side of each of
the broadcast bus's midway registers, which eases routing in the channel.

Every signal pin keeps its edge, layer, shape and order, but moves. The hit
pins on the west edge and the stub pins on the east edge move 17.68 um north,
and the stub pins also move 57.04 um east with the east edge. Every pin on
the south edge moves 28.52 um east. The met5 supply pins keep their heights,
and those on the east edge move east with it. Move the chip's routes to the
block accordingly. The table below gives every signal pin's position in both
releases. It is generated by ``flow/pins.py`` (``make pin-table``) from the
floorplans of both outlines, and the frozen and ECO DEFs of run 99 place
every pin at its release 2.1 position.

.. include:: pin_table.rst

The clock tree stage now joins the taps and clock gates over the registers
at the data ports straight to their spine point of the ``clk`` trunk, ahead
of the other taps and without a hub. These are the registers that take
``hit_*``, ``reg_*`` or ``rst_n`` or drive ``stub_*`` or ``reg_*``, and run
99 found 132 of them on ``clk``. In run 92 the stub registers hung behind
hubs and were the latest port registers, 0.294 ns after the mean ``clk``
arrival at ss on the frozen layout and 0.330 ns on the ECO. In run 99 every
port register lies within 0.237 ns of the mean on both layouts, and the
farthest ones are stub registers that arrive early. With the new outline
and this trunk the mean ``clk`` insertion at ss falls from 4.104 ns (run 92)
to 4.074 ns (run 99), and from 4.247 to 4.211 ns on the ECO. Balance the
chip's tree 0.03 to 0.04 ns earlier accordingly (section Clocks).

The flow's timing sessions now read the port budgets once their own
parasitics are in, extract each corner with that corner's rules and time
each input of a gate on its own, as sign-off does. The 8 ps by which run
92's hand-off read setup under sign-off's came from timing the inputs of a
gate that switch together as one event. In run 99 the hand-off's logs read
setup at ss 1 ps over sign-off's (0.692 against 0.691 ns frozen, 0.603
against 0.602 ns on the ECO) and hold at tt and ff equal to sign-off's
(0.041 and 0.039 ns at ff). Hold at ss is the exception. The hand-off's logs
read 0.255 and 0.249 ns there, against sign-off's 0.275 and 0.274 ns, and
this difference was not traced.

With met5 straps 57.04 um longer, the worst static IR drop rises from 1.27%
in both layouts of run 92 to 1.32% on the frozen layout and 1.33% on the ECO
(run 99). The chip's grid therefore has 0.06 point less of the 3% limit
(section Power). The power on the testbench's workload is 151.7 mW, of which
22.7 mW is in the clock trees, and 152.4 mW with 23.2 mW on the ECO (run 99).

Setup at ss falls by 0.27 ns. The worst setup path of run 99 lies inside a
fit engine and touches no port, and the port budgets are unchanged.

.. list-table:: Release 2.0 (run 92) against release 2.1 (run 99)
   :header-rows: 1

   * - Figure
     - Run 92
     - Run 99
   * - die
     - 2715.84 x 1705.44 um
     - 2772.88 x 1740.80 um
   * - hit pins, west edge
     - y = 839.46 to 1103.30 um
     - y = 857.14 to 1120.98 um
   * - stub pins, east edge
     - y = 715.02 to 1227.06 um
     - y = 732.70 to 1244.74 um
   * - south pins
     - x = 1094.11 to 1489.71 um
     - x = 1122.63 to 1518.23 um
   * - mean ``clk`` insertion at ss, frozen and ECO
     - 4.104 and 4.247 ns
     - 4.074 and 4.211 ns
   * - ``clk`` insertion at ss, least to largest, frozen
     - 3.775 to 4.831 ns
     - 3.732 to 4.728 ns
   * - clock skew by sign-off, frozen and ECO
     - 1.055 and 1.104 ns
     - 0.996 and 1.033 ns
   * - functional port registers, farthest from the mean ``clk`` arrival
       at ss, frozen and ECO
     - 0.294 and 0.330 ns
     - 0.237 and 0.237 ns
   * - setup slack at ss, frozen and ECO
     - +0.965 and +0.880 ns
     - +0.691 and +0.602 ns
   * - hold slack at ff, frozen and ECO
     - +0.048 and +0.061 ns
     - +0.041 and +0.039 ns
   * - placed cells, frozen and ECO
     - 48,962 and 49,000
     - 49,068 and 49,080
   * - power on the workload, frozen and ECO
     - 151.3 and 152.1 mW
     - 151.7 and 152.4 mW
   * - clock trees' share of the power, frozen and ECO
     - 22.3 and 22.8 mW
     - 22.7 and 23.2 mW
   * - worst static IR drop, frozen and ECO
     - 1.27% and 1.27%
     - 1.32% and 1.33%
   * - clock gates, copies included
     - 207
     - 201
   * - delay cells of the ``clk`` tree
     - 114
     - 98
   * - farthest port buffer from its pin, final layouts
     - 17.2 um
     - 17.1 um

The scan chains keep their lengths (1,271 flip-flops in the longest) and
the 6,748 flip-flops behind clock gates in all, but their order and the
gated count of each chain change.

Changes from release 1.1
------------------------

The fit engine now resolves the side of every hit whose left and right
intercepts both fall in the candidate's bin. It fits a least-squares line in
two steps and gives each such hit the side of its wire on which the line
passes, where release 1.1 always took the left side (Kasos-TPG specification,
section Fit). The stub word is unchanged. Slot ``e`` of a frame is now on the
port at rising edge ``n + 350 + e`` instead of ``n + 344 + e``, six cycles
later (Kasos-TPG interface specification, section Stub output). Move the
chip's capture of the stubs accordingly.

The outline, the die, the pins and the supply are those of release 1.x. Every
one of the 168 pins in the frozen and the ECO DEFs of run 92 has the same net,
direction, layer, shape and position as in the frozen DEF of run 78, and the
die area is the same, so no pin moves. The port buffers now stay beside their
pins, so the pins' own capacitance in the timing models falls to at most
0.0040 pF on an input and 0.0023 pF on an output (0.0402 and 0.0286 pF in run
78, the ECO's models at ss).

The hand-off's own timing sessions now read the constraints' input drivers
and output loads again after they write each timing model, so the slacks in
the hand-off's logs agree with sign-off's: in run 92 hold at ff to the
picosecond and setup at ss within 0.008 ns (0.957 against 0.965 ns frozen,
0.872 against 0.880 ns on the ECO); the 8 ps were not traced. The timing
models are still written without input drivers.

The clock tree balances its taps with ``clkdlybuf4s18_2`` delay cells to an
earlier common time, so the mean ``clk`` insertion at ss falls from 4.370 ns
(run 78) to 4.104 ns, and from 4.519 to 4.247 ns on the ECO; move the chip's
tree balance accordingly (section Clocks). The hold cell behind the hit and
scan inputs is now ``dlymetal6s6s_1``, about 0.05 ns slower at ff, and the
resets ``rst_n`` and ``reg_rst_n`` get one too, which delays a reset's
assertion inside the block by that cell's delay (0.4 to 0.5 ns at ss by the
kit's tables).

.. list-table:: Release 1.1 (run 78) against release 2.0 (run 92)
   :header-rows: 1

   * - Figure
     - Run 78
     - Run 92
   * - stub latency, slot ``e``, in ``clk`` cycles
     - 344 + ``e``
     - 350 + ``e``
   * - cells after synthesis, as sign-off counts them
     - 33,524
     - 39,974
   * - registers after synthesis
     - 9,066
     - 10,238
   * - placed cells, frozen and ECO
     - 42,363 and 42,384
     - 48,962 and 49,000
   * - power on the workload, frozen and ECO
     - 152 and 153 mW
     - 151 and 152 mW
   * - worst static IR drop, ECO
     - 1.29% (23.2 mV)
     - 1.27% (22.9 mV)
   * - mean ``clk`` insertion at ss, frozen and ECO
     - 4.370 and 4.519 ns
     - 4.104 and 4.247 ns
   * - flip-flops in the longest scan chain
     - 1,125
     - 1,271
   * - clock gates, copies included
     - 176
     - 207
   * - farthest port buffer from its pin, final layouts
     - 236 um
     - 17.2 um

The synthesis's own report counts eight cells more than sign-off in both
releases (39,982 in run 92).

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
   * - scan chains, with their clocks and clock gates
     - ``kasos_tpg.scan_chains``
   * - cell changes of the ECO
     - ``cell_changes.txt``, in ``kit_eco/`` only

The SPEF files are sign-off's own extraction of each corner, and each timing
model is written on them in a session of its own, in the functional mode,
with each input of a gate timed on its own as sign-off does. The models
include the block's clock trees, carried as clock tree path arcs on ``clk``
and ``reg_clk``, and are written without input drivers, since the top level
adds its own. The constraints resolve the port budgets on the built tree at
the slow corner, against a reference register named in each
``set_input_delay`` and ``set_output_delay``.

Outline and pins
----------------

The die is 2772.88 x 1740.80 um with a core of 2752.64 x 1719.04 um (run 104).
Hits enter on the west edge, stubs leave on the east edge, and the register
port, clocks, resets and test pins are on the south edge. Coordinates below
are pin centres from the frozen DEF of run 104, and the ECO keeps them. The
section Changes from release 2.0 gives every pin's position.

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
     - y = 857.14 to 1120.98 um
     - about 8 um
   * - east, x = 2772.88 um
     - met3
     - ``stub_valid``, ``stub_data[0]`` to ``stub_data[63]``
     - y = 732.70 to 1244.74 um
     - about 8 um
   * - south, y = 0
     - met2
     - ``test_mode``, ``scan_en``, ``scan_in[0:8]``, ``scan_out[0:8]``,
       ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``reg_req``,
       ``reg_we``, ``reg_addr[0:7]``, ``reg_wdata[0:15]``, ``reg_ack``,
       ``reg_rdata[0:15]``
     - x = 1122.63 to 1518.23 um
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

Every input and output port other than the two clocks has a ``buf_2`` of
its own, which a separate flow stage places in the field beside the pin and
keeps from later repair and legalization. Behind each ``hit_`` and
``scan_in`` input, and behind ``rst_n`` and ``reg_rst_n``, a
``dlymetal6s6s_1`` hold cell follows the buffer. In run 104 the farthest
buffers (``stub_data[20]`` and ``stub_data[37]``) stand 17.1 um from their
pins, counted along x and y from the buffer's centre to the pin's centre, in
both final layouts, as the port stage left them. The flow's own checks fail a
final or ECO layout in which a buffer stands more than 20 um from its pin.

In run 104 hold repair added one cell to each of nine hit inputs, the same in
both layouts. A ``buf_1`` stands between the buffer and the hold cell of
``hit_data[11]``, ``[12]``, ``[14]``, ``[15]`` and ``[16]``. Between the hold
cell and the input register there is a ``buf_1`` on ``hit_data[5]`` and
``[17]`` and a ``clkbuf_2`` on ``hit_data[10]`` and ``[13]``. The other hit
inputs and the scan inputs have none. The hold cell of ``rst_n`` drives the
reset pins of both stages of its synchronizer directly. Behind the hold cell
of ``reg_rst_n``, after a repair buffer, hold repair added a
``clkdlybuf4s25_2``, which drives the reset pin of the second stage of the
``reg_rst_n`` synchronizer. The ECO added no hold cell. Each clock pin drives
the ``clkbuf_16`` at the root of its trunk, and in both layouts of run 104 an
antenna diode (``diode_2``) also hangs on the ``clk`` net. The timing models
give the capacitance and the limits of each pin. The block was signed off
with ``sky130_fd_sc_hd__buf_4`` driving each input and 10 fF on each output.

Clocks
------

``clk`` runs at 80.16 MHz (12.475 ns) and ``reg_clk`` at 20 MHz or slower,
asynchronous to ``clk``. Each has its own tree inside the block, built mainly
from ``clkbuf_8`` and ``clkbuf_16``. The trunk of ``clk`` is designed from the
floorplan. A spine of ``clkbuf_16`` repeaters runs from the pin into the south
field, east along it into the east field and north through that field, and
from the south field through a gap between the macro columns into the central
channel. Each clock gate has copies beside its register clusters (189 copies,
203 gates in all, run 104). The taps and clock gates over the registers at the
data ports join their spine point first and without a hub. The other gates,
a buffer over each macro's clock pins and taps over clusters of registers and
of spare flip-flops join the spine through hubs, and the tree builder grows
the leaves under them. Delay cells (``clkdlybuf4s18_2``, 121 in run 104) bring
every tap to a common arrival, and taps under the same hub or spine point
share them on the trunk. The latest taps, which hold no more than 5% of the
sinks, keep their own arrival. ``reg_clk`` has one tap, driven from its pin.
The insertion delay is therefore long. Balance the chip's tree so that the
chip registers that talk to the block see about the same delay, because the
port budgets count from the block's registers.

.. list-table:: Clock insertion delay at the registers in ns, rising edge, without derates
   :header-rows: 1

   * - Clock and layout
     - Source
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk``, frozen, mean
     - run 104 frozen sign-off
     - 4.052
     - 2.267
     - 1.502
   * - ``clk``, frozen, least to largest
     - run 104 frozen sign-off
     - 3.715 to 4.373
     - 2.076 to 2.451
     - 1.367 to 1.627
   * - ``reg_clk``, frozen, mean
     - run 104 frozen sign-off
     - 1.792
     - 1.015
     - 0.685
   * - ``reg_clk``, frozen, least to largest
     - run 104 frozen sign-off
     - 1.695 to 1.814
     - 0.955 to 1.030
     - 0.643 to 0.694
   * - ``clk``, ECO, mean
     - run 104 ECO sign-off
     - 4.179
     - 2.338
     - 1.546
   * - ``clk``, ECO, least to largest
     - run 104 ECO sign-off
     - 3.836 to 4.502
     - 2.139 to 2.526
     - 1.407 to 1.669
   * - ``reg_clk``, ECO, mean
     - run 104 ECO sign-off
     - 1.850
     - 1.049
     - 0.707
   * - ``reg_clk``, ECO, least to largest
     - run 104 ECO sign-off
     - 1.752 to 1.875
     - 0.988 to 1.065
     - 0.665 to 0.717
   * - SRAM clock pins, frozen, least to largest (mean)
     - run 104 clock report
     - 3.760 to 4.370 (3.988)
     - 2.147 to 2.486 (2.281)
     - 1.424 to 1.643 (1.512)

The ``clk`` figures cover 10,202 registers, the 36 spare flip-flops among
them, and ``reg_clk`` has 75. The register rows are sign-off's arrivals at the
register clock pins. The 16 clock pins of the SRAM macros are not among them.
Their row comes from the project's clock report (``make own-checks``) on the
frozen layout with sign-off's parasitics, which reads the same register
means within 0.001 ns. The ECO's SRAM arrivals are not given, because the
clock report covers the frozen layout only. These figures change with every
new clock tree, so take them from the clock report or sign-off of the layout
you integrate.

Port timing
-----------

The constraints give each port a delay against the clock arrival at a
reference register, which they pick near the mean arrival when the hand-off
reads them at the slow corner. The table below names the references of run
104's functional constraints and gives, by sign-off's arrivals, how far each
one arrives after its clock's mean in the table above (a negative figure is
earlier). At ss every reference lies within 0.002 ns of the mean, and at tt
and ff the largest offset is 0.018 ns.

.. list-table:: Reference registers of the functional constraints, run 104, arrival less the mean in ns
   :header-rows: 1

   * - Layout and clock
     - Reference register
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - frozen, ``clk``
     - ``u_frame_buffer.hit_layer[21][2]$_DFFE_PP_``
     - 0.000
     - +0.018
     - +0.018
   * - frozen, ``reg_clk``
     - ``u_reg_port.held_addr[3]$_DFFE_PP_``
     - -0.001
     - -0.001
     - -0.002
   * - ECO, ``clk``
     - ``g_bank[6].u_bank.written_mask[17]$_DFFE_PP0P_``
     - 0.000
     - 0.000
     - -0.014
   * - ECO, ``reg_clk``
     - ``u_reg_port.port_addr[3]$_DFF_P_``
     - +0.002
     - 0.000
     - -0.001

Counted from the clock edge at the block's own clock pin, an input must
therefore be valid by the mean insertion delay plus its input delay, and must
not change before the mean insertion delay. An output is valid by the mean
insertion delay plus the period less its output delay, and does not change
before the mean insertion delay.

.. list-table:: Functional mode, ns after the clock edge at the block's clock pin, frozen layout of run 104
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
     - valid by 9.05, held to 4.05
     - valid by 7.27, held to 2.27
     - valid by 6.50, held to 1.50
   * - ``stub_*``
     - ``clk``
     - output delay 6.2 max, 0.0 min
     - valid by 10.33, held to 4.05
     - valid by 8.54, held to 2.27
     - valid by 7.78, held to 1.50
   * - ``rst_n``, ``scan_in[0:7]``
     - ``clk``
     - input delay 4.99 max (40%), 0.0 min
     - valid by 9.04, held to 4.05
     - valid by 7.26, held to 2.27
     - valid by 6.49, held to 1.50
   * - ``scan_out[0:7]``
     - ``clk``
     - output delay 4.99 max (40%), 0.0 min
     - valid by 11.54, held to 4.05
     - valid by 9.75, held to 2.27
     - valid by 8.99, held to 1.50
   * - ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input delay 22.0 max, 0.0 min
     - valid by 23.79, held to 1.79
     - valid by 23.02, held to 1.02
     - valid by 22.68, held to 0.68
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - output delay 22.0 max, 0.0 min
     - valid by 29.79, held to 1.79
     - valid by 29.02, held to 1.02
     - valid by 28.68, held to 0.68
   * - ``scan_in[8]``
     - ``reg_clk``
     - input delay 20.0 max (40%), 0.0 min
     - valid by 21.79, held to 1.79
     - valid by 21.02, held to 1.02
     - valid by 20.68, held to 0.68
   * - ``scan_out[8]``
     - ``reg_clk``
     - output delay 20.0 max (40%), 0.0 min
     - valid by 31.79, held to 1.79
     - valid by 31.02, held to 1.02
     - valid by 30.68, held to 0.68

"Valid by" for an input counts from the edge that launches it at the chip, and
for an output from the edge that launches it in the block. "Held to" counts
from the next edge. For the ECO's views every time moves by the difference of
the ECO's mean, up to 0.13 ns later. ``test_mode`` and ``scan_en`` are static
in both modes and are not timed. In scan shift both clocks run at 50 ns, and
every ``clk`` port gets 20 ns (40%) of it, so ``scan_in[0:7]`` must be valid
by 24.05 ns and ``scan_out[0:7]`` is valid by 34.05 ns at ss (run 104, frozen
layout).

The budgets are what the block was signed off against, with the clock
uncertainty of 0.37 ns (setup) and 0.05 ns (hold) on ``clk`` and 1.5 ns and
0.05 ns on ``reg_clk``, and a derate of 5% on cells and wires. The timing
models give the block's real windows, which are wider. At ss and with no
slew at the clock or the pin, the ECO's model asks ``hit_data[0]`` to be
valid 2.14 ns after the capturing edge at the pin and held to 3.21 ns after
it, and the whole ``hit_data`` bus to be valid 1.15 ns after the edge and
held to 3.25 ns. It drives ``stub_data[0]`` 4.75 to 4.86 ns after the edge
with no load beyond the pin, and the whole ``stub_data`` bus 4.55 to 5.58 ns
(the hand-off of run 104's layouts). The hand-off's logs warn that the models
leave out path exceptions given with ``-through`` or ``-to``, so that a model
may be tighter than the block.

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
   * - frozen, run 104
     - 151.7 mW
     - 1.30% (23.5 mV)
     - 1.23% (22.2 mV)
   * - ECO, run 104
     - 152.5 mW
     - 1.31% (23.5 mV)
     - 1.24% (22.2 mV)

The power is that of the testbench's workload, in which the macros' share
(105 mW in run 104) rests on the 10 mW figure of the limits, so the drop is
an estimate. The limit of 3% per rail holds for the whole path from the
chip's supply to the block's cells, and the drops add. The ECO takes 1.31% of
it, so the chip's grid may drop at most 1.69% (30.5 mV) from its supply to
the ends of the block's straps while it delivers about 85 mA (152.5 mW at
1.80 V).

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
     - 4 ``reg_clk`` cycles (200 ns), with ``clk`` and ``reg_clk`` running
     - through a two-flop synchronizer on ``reg_clk``

The logic leaves reset after the second rising edge of its clock that follows
the rise of the reset input. The register port takes each synchronized reset
through a further two-flop synchronizer (``u_live_sync`` on ``clk`` and
``u_reg_live_sync`` on ``reg_clk``, in ``u_reg_port``) before it gates the
access enable and the request, so that its accesses and requests start and
stop only at clock edges. It makes no access before the fifth rising ``clk``
edge after ``rst_n`` rises, and an access already requested can still be made
at the first three rising ``clk`` edges after ``rst_n`` falls. ``test_mode``
bypasses both reset synchronizers, so in test the pins drive the flip-flops'
resets directly. The Kasos-TPG interface specification, section Resets, gives
what each reset clears and keeps and how the register port behaves around a
reset.

Scan
----

The layout flow stitches nine chains by location and, after the clock tree,
orders them by clock leaf. It deals the leaves of ``clk`` to chains 0 to 7
from west to east, so that neighbours in a chain mostly share a leaf.
Chains 0 to 7 hold the ``clk`` flip-flops and chain 8 the ``reg_clk``
flip-flops, from ``scan_in[i]`` to ``scan_out[i]``. No chain mixes clocks, so
no lockup latch is needed. The stitching keeps the two stages of each of the
six two-flop synchronizers next to each other in one chain. The 36 spare
flip-flops are in no chain.

.. list-table:: Chain lengths, run 104, the same in the frozen layout and the ECO
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Behind a clock gate
   * - 0
     - ``clk``
     - 1,271
     - 818
   * - 1
     - ``clk``
     - 1,271
     - 715
   * - 2
     - ``clk``
     - 1,271
     - 1,011
   * - 3
     - ``clk``
     - 1,271
     - 1,260
   * - 4
     - ``clk``
     - 1,271
     - 845
   * - 5
     - ``clk``
     - 1,271
     - 660
   * - 6
     - ``clk``
     - 1,270
     - 806
   * - 7
     - ``clk``
     - 1,270
     - 633
   * - 8
     - ``reg_clk``
     - 75
     - 0

To shift, hold ``rst_n`` and ``reg_rst_n`` high, raise ``test_mode`` and
``scan_en``, and pulse both clocks at 20 MHz or slower. A full load takes
1,271 ``clk`` cycles (63.55 us at 20 MHz), and chain 8 is loaded after its
first 75 ``reg_clk`` cycles. ``scan_en`` is also the test enable of the clock
gates, which hold 6,748 of the ``clk`` flip-flops. To leave scan, hold both
resets low while ``test_mode`` falls, since shifting leaves the synchronizers
and the handshake flip-flops in arbitrary states, then release them as in
normal operation. The scan chain description below gives the order of each
chain, and the gated counts are taken from it.

Scan chain description
----------------------

``kasos_tpg.scan_chains`` describes the chains of its layout for your test
generation. The hand-off traces it from the layout's final netlist, from each
``scan_in`` port through buffers and hold delay cells to the scan data input
of the first flip-flop, and from each flip-flop's output to the next, until
the ``scan_out`` port. Each flip-flop's clock is traced back through the
clock buffers, inverters and clock gates to a clock port. The hand-off stops
with an error if a chain breaks, forks, loops or inverts, if a flip-flop is
reached twice or lies on no chain, if a chain mixes clocks, if a clock gate
is not held open in shift, or if the order differs in any place from the
chains that the layout flow stitched and ordered. The ECO keeps the frozen
layout's chains, and in run 104 the two files differ only in their first
comment line.

The file is plain text with one keyword and its values on each line, and
``#`` starts a comment. A header with the shift settings comes first, then
one block for each chain from ``chain`` to ``end chain``.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``design NAME``
     - module of the hand-off netlist
   * - ``shift_enable PORT LEVEL``
     - port and level that select the scan data input of every flip-flop
       (``scan_en 1``), traced to their ``SCE`` pins
   * - ``hold PORT LEVEL``
     - port held at a constant in shift (``test_mode``, ``rst_n`` and
       ``reg_rst_n`` at 1), as the design's shift mode sets it, not traced
   * - ``clock_gate INSTANCE CELL PIN PORT LEVEL``
     - clock gate in front of chain flip-flops, and the test enable pin and
       port level that hold it open in shift
   * - ``chains COUNT``
     - number of chain blocks
   * - ``chain INDEX``
     - start of a chain block
   * - ``scan_in PORT``, ``scan_out PORT``
     - ends of the chain
   * - ``clock PORT EDGE``
     - clock port and its active edge (``rise`` or ``fall``) for every
       flip-flop of the chain
   * - ``length COUNT``, ``gated COUNT``
     - flip-flops in the chain, and those of them behind a clock gate
   * - ``flop INSTANCE DATA OUTPUT GATES``
     - one flip-flop with its scan data pin, the output pin that feeds the
       next one, and the clock gates in front of it (``-`` for none)
   * - ``end chain``
     - end of the chain block

The ``flop`` lines are in shift order. The first flip-flop loads from
``scan_in`` and the last one drives ``scan_out``. Every path between two
elements is non-inverting. An instance name is that of the hand-off netlist
without the Verilog escape. The netlist is flat, so the dots and brackets
belong to the name and mark no hierarchy. For example,
``g_bank[1].u_bank.write_word[7]$_DFF_P_`` stands for the escaped identifier
``\g_bank[1].u_bank.write_word[7]$_DFF_P_`` of ``kasos_tpg.v``. The header
and the start of chain 0 read as follows in run 104.

.. code-block:: text

   design kasos_tpg
   shift_enable scan_en 1
   hold reg_rst_n 1
   hold rst_n 1
   hold test_mode 1
   clock_gate g_bank[0].u_bank.u_clock_gate.u_cell sky130_fd_sc_hd__sdlclkp_4 SCE scan_en 1
   clock_gate g_bank[0].u_bank.u_clock_gate.u_cell_copy_1 sky130_fd_sc_hd__sdlclkp_4 SCE scan_en 1
   ...
   chains 9

   chain 0
   scan_in scan_in[0]
   scan_out scan_out[0]
   clock clk rise
   length 1271
   gated 818
   flop u_bus_mid.q[10]$_DFF_PP0_ SCD Q -
   flop u_bus_mid.q[11]$_DFF_PP0_ SCD Q -
   ...
   flop g_bank[1].u_bank.write_word[7]$_DFF_P_ SCD Q g_bank[1].u_bank.u_clock_gate.u_cell_copy_6
   ...
   end chain

Give your test generation the hand-off netlist, the scan ports, the clocks
with their edges and the constant ports from this file, and let it check
the chains itself before it writes patterns. Take the file of the layout
that you integrate, since a new layout may stitch its chains in another
order, as those of releases 2.1, 2.2 and 2.3 did.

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
and ff the block's worst setup path leaves a macro in both layouts. At tt the
worst hold path of both layouts runs into a macro (``addr0[7]`` of
``g_bank[3].u_bank.u_ram.u_macro``), so the hold slacks at tt rest on the
view. At ss and ff no worst hold path touches a macro, although on the ECO at
ss the worst hold path after the removal path of ``reg_rst_n`` runs into the
same pin (the hand-off's logs and sign-off's reports of run 104).

.. list-table:: Worst slack in ns of the paths at the macros, ECO, the hand-off of run 104's layouts
   :header-rows: 1

   * - Paths
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - into the macros, setup
     - 7.509
     - 9.596
     - 10.471
   * - into the macros, hold
     - 0.380
     - 0.110
     - 0.057
   * - out of the macros, setup
     - 3.430
     - 4.397
     - 4.774
   * - out of the macros, hold
     - 6.098
     - 6.312
     - 6.416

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
