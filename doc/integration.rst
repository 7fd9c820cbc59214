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
   * - timing model of each corner
     - ``kasos_tpg_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``, ``_ff_n40C_1v95.lib``
   * - parasitics of each corner
     - ``kasos_tpg_CORNER.spef``
   * - netlist
     - ``kasos_tpg.v``, without fillers
   * - functional constraints
     - ``kasos_tpg.func.sdc``, with the port budgets of the slow corner
   * - cell changes of the ECO
     - ``cell_changes.txt``, in ``kit_eco/`` only

The timing models time the ports against the clock pins with the block's own
clock tree included, about 7.5 ns of insertion delay at the slow corner. Port
budgets inside the block count from the mean clock arrival at its registers,
as the Kasos-TPG interface specification states. The models and the SPEF
files rest on sign-off's own extraction of each corner, and the models are
written without input drivers, since the top level adds its own. SRAM-based
figures come from the macro's typical view with a 10% derate at the other
corners, so they are estimates.

Scan
----

Nine chains: chains 0 to 7 hold the ``clk`` flip-flops and chain 8 the
``reg_clk`` flip-flops, with ``scan_in[i]`` and ``scan_out[i]`` on the south edge.
No chain mixes clocks, so no lockup latch is needed between the clocks.
