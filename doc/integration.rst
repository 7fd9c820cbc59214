Kasos-TPG integration notes
===========================

The sector-collector ASIC carries four Kasos-TPG blocks, one per chamber
station. Each is a hard block with its own clock tree, power grid and eight
SRAM macros, and you place it as one macro at the chip level. This page lists
what you need to place, connect and time it.

Placement
---------

Hits enter on the west edge, stubs leave on the east edge, and the register
port, clocks, resets and test pins are on the south edge. Place the block so
that its west edge faces the deserializer of its chamber, because the hit
inputs have only a 5.0 ns input budget. The stub outputs have a 6.2 ns output
budget, which leaves the rest of the cycle for the route to the segment
correlator. The block routes signals on met1 to met4 only. met5 carries its
power straps, and the rest of met5 over the block belongs to the chip.

Power
-----

The block has one supply pair, ``vccd1`` and ``vssd1``, shared by the standard
cells and the SRAM macros. Its met5 straps run west to east across the whole
block and end on the west and east edges. Connect every strap at both ends.
The block's static IR drop was judged at the typical corner with 10 mW for each
SRAM macro. That figure is an estimate, because the macros have a typical
Liberty view only. In a hierarchy the drop limit of 3% per rail is shared with
the chip grid above the block, since the drops add.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``clk``
     - 80.16 MHz, twice the bunch-crossing clock
   * - ``reg_clk``
     - 20 MHz or slower, asynchronous to ``clk``
   * - ``rst_n``
     - asynchronous assertion, at least 4 ``clk`` cycles
   * - ``reg_rst_n``
     - asynchronous assertion, at least 4 ``reg_clk`` cycles
   * - ``test_mode``, ``scan_en``
     - low in functional mode; both high for scan shift at 20 MHz

The block synchronizes the release of both resets itself. When you leave scan
shift, hold both resets low while ``test_mode`` falls.

Timing model
------------

The hand-off Liberty views time the ports against the clock pins with the
block's own clock tree included. Port budgets inside the block count from the
mean clock arrival at its registers, as the interface specification (doc/interface.rst)
states. SRAM-based figures in the timing model come from the macro's typical
view with a 10% derate at the other corners, so they are estimates.

Scan
----

Nine chains: chains 0 to 7 hold the ``clk`` flip-flops and chain 8 the
``reg_clk`` flip-flops, with ``scan_in[i]`` and ``scan_out[i]`` on the south edge.
No chain mixes clocks, so no lockup latch is needed between the clocks.
