Timing exceptions
=================

The constraints of both modes hold four path exceptions, all in the common
file under the crossings between ``clk`` and ``reg_clk``: a maximum delay of
12 ns without clock latency in each direction, and a false hold path in each
direction. Two ``set_case_analysis`` lines hold ``scan_en`` and
``test_mode``. Sign-off of run 51 counts all six as exceptions, and reports
13,652 excepted endpoints of 52,038 timed ones. Both figures add up each
exception's endpoints in each mode, so an endpoint is counted once for its
delay bound and once for its false hold path, in each of the two modes. Per
mode, 3,413 distinct endpoints are covered, 13.1% of the 26,019 timed.

The figures are rebuilt by ``tests/constraints/count_exceptions.py`` with
OpenSTA on the final netlist of run 51, the slow Liberty and the flow's copy
of the SRAM view, reading each mode's constraints on the built tree with
propagated clocks::

  B=build/kasos_tpg
  python3 tests/constraints/count_exceptions.py --netlist $B/layout/final.v \
    --lib $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    --lib $B/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
    --sdc func=constraints/kasos_tpg.func.sdc --sdc shift=constraints/kasos_tpg.shift.sdc \
    --out $B/exceptions

The script holds the path exceptions back while the constraints are read,
counts the endpoints whose worst path each one names on the side it acts on,
then applies them and checks that each endpoint carries its exception. It
stops on any warning or error of the timer other than the taps without a
Liberty view and the clocks without a common period, so a name that matches
nothing fails it::

  exceptions: func: error: kasos_tpg.bad.sdc:2: set_false_path -from matches nothing
  exceptions: func: Warning 366: kasos_tpg.bad.sdc line 2, port 'reg_adr*' not found.
  exceptions: FAIL: func: 1 warnings or errors in .../bad/func.log

Exceptions by mode
------------------

.. list-table::
   :header-rows: 1

   * - Line of the common constraints
     - Exception
     - Paths
     - func
     - shift
   * - 79
     - ``set_max_delay 12.0 -ignore_clock_latency``
     - ``clk`` to ``reg_clk``, setup
     - 17
     - 17
   * - 80
     - ``set_max_delay 12.0 -ignore_clock_latency``
     - ``reg_clk`` to ``clk``, setup
     - 3,396
     - 3,396
   * - 82
     - ``set_false_path -hold``
     - ``clk`` to ``reg_clk``, hold
     - 17
     - 17
   * - 83
     - ``set_false_path -hold``
     - ``reg_clk`` to ``clk``, hold
     - 3,396
     - 3,396
   * - 
     - total
     -
     - 6,826
     - 6,826

Every covered endpoint lies in the register file or the register port. No
endpoint of the vote banks, the fit engines, the hit input or any other unit
is covered, and no port is.

Endpoints by unit
-----------------

The same endpoints are covered in both modes, and each exception of a
direction covers the same ones as its partner.

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Direction
     - Per mode
   * - ``u_regfile``
     - ``D`` and ``DE`` of the offset table (``g_offset``)
     - ``reg_clk`` to ``clk``
     - 2,048
   * - ``u_regfile``
     - ``D`` and ``DE`` of the drift table (``g_drift``)
     - ``reg_clk`` to ``clk``
     - 1,024
   * - ``u_regfile``
     - ``D`` of the counters
     - ``reg_clk`` to ``clk``
     - 144
   * - ``u_regfile``
     - ``D`` and ``DE`` of the stagger table (``g_stagger``)
     - ``reg_clk`` to ``clk``
     - 128
   * - ``u_regfile``
     - ``tzero_scale``, ``max_drift_time``, ``vote_threshold``,
       ``enable``, ``resync``, ``sof_error``
     - ``reg_clk`` to ``clk``
     - 32
   * - ``u_regfile``
     - enables of the three table clock gates
     - ``reg_clk`` to ``clk``
     - 3
   * - ``u_reg_port``
     - ``read_data``, first stage of ``u_request_sync``
     - ``reg_clk`` to ``clk``
     - 17
   * - ``u_reg_port``
     - ``reg_rdata``, first stage of ``u_ack_sync``
     - ``clk`` to ``reg_clk``
     - 17
   * - total
     -
     -
     - 3,413

The paths into ``clk`` start at the held write flag, address and write data
and at the request level. The held values stay stable from the request until
the acknowledge falls, and the access follows the synchronized request, so
bounding them to 12 ns, one ``clk`` period less its uncertainty, is enough.
The paths into ``reg_clk`` start at ``read_data``, which is held from the
access and taken after the synchronized acknowledge, and at the acknowledge
level.

Paths inside one clock
----------------------

No exception lies inside one clock. In each mode the script records the
worst path of every endpoint inside ``clk`` and inside ``reg_clk``, for setup
and for hold, before the exceptions are applied, and compares them after.

.. list-table::
   :header-rows: 1

   * - Clock
     - Endpoints, setup and hold
     - Worst paths changed
     - Under a delay bound
   * - ``clk``
     - 22,607
     - 0
     - 0
   * - ``reg_clk``
     - 210
     - 0
     - 0

The figures are the same in both modes. The reset pins of the registers,
whose recovery and removal checks are timed against their own clock, are
among these endpoints, and no exception touches them. Since no false,
multicycle or bounded path lies inside a clock, none needs a proof or a
testbench assertion.

What was not checked
--------------------

The count runs on the netlist without parasitics, with propagated clocks, so
the port budgets take a reference register chosen on unextracted wires.
Which endpoints a path reaches does not depend on delays, and the totals
agree with sign-off's. Only the slow Liberty is read. The script fails on
``set_clock_groups``, and it counts a multicycle path but reports it as not
checked for being in force. The constraints hold neither.
