Final layout
============

Runs 18 and 19 are ``make signoff`` from a clean checkout: synthesis to GDS
in under 5 minutes on 8 threads, then the whole sign-off in about 20 minutes
(``signoff run signoff/kasos_tpg.toml --record -j 8``). They differ only in
the routed ECO.

Cause and fix
-------------

With the ECO timing on wires extracted by the nominal rules (run 18),
routing, drc, lvs and antennas were clean, but sign-off's slow corner, which
extracts with the largest rules, found 95 pins over the 0.75 ns slew limit::

  fail slew/func/ss_100C_1v60: 95 pins over; worst clkbuf_leaf_0_u_regfile__0051_/A 1.027 ns
  (at most 0.75), g_bank[3].u_bank.u_ram.u_macro/csb0 1.007 ns (at most 0.75)

The ECO of run 19 extracts with the largest rules and repairs slew and setup
on them, and hold without a margin, since a hold margin of 0.05 ns there
added 54 buffers to the crowded corner of run 17. It added 31 buffers and 16
hold buffers, and the route closed in one call::

  eco: 0 router violations left
  eco: 0 antenna violations left
  fail slew/func/ss_100C_1v60: 27 pins over; worst g_bank[3].u_bank.u_ram.u_macro/csb0 1.226 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 19
   * - setup WNS at ss, TNS
     - +1.235 ns, 0
     - +1.238 ns, 0
   * - hold WNS at ff
     - +0.065 ns
     - +0.034 ns
   * - data slew over 0.75 ns
     - 95 pins at ss
     - 27 at ss, 1 at tt
   * - clock pin slew at tt
     - 177 ps, 1,026 pins over 150
     - 177 ps, 1,015 pins over 150
   * - routing, drc, lvs, antenna
     - clean
     - clean
   * - setup WNS at ss with every wire capacitance x 1.10
     - +0.970 ns
     - +0.972 ns
   * - utilization of the core
     - 47.6%
     - 47.6%

The kit update's check (``make kit-margin SIGNOFF_OUT=build/signoff/kasos_tpg``)
scales every capacitance of sign-off's slow-corner SPEF by 1.10, which covers
the update's 10% on met1 to met3 and more than its 6% on met4 and met5.

Other figures of run 19: 45,500 cells without taps and fillers, of them 886
(1.95%) of the kit update's banned cells; 1,578 clock buffers, clock latency
3.5 to 4.2 ns at ss on the estimates; 324 spare cells; 64 delay cells for hold;
wire 3.67 m; 139 mW; static drop 1.24%. The scan chains hold 1,124 or 1,125
flip-flops each on ``clk`` and 73 on ``reg_clk``, in
``build/kasos_tpg/layout/scan_chains.txt``.

Open
----

The two rows of ``signoff/pending``: the data slew misses, and the clock pin
slew under the table registers' gated clocks. Both come from the crowding at
the south mouth of the side channel between macros 2 and 3 and from the
spread of each table register's flip-flops, which the row select of the fit
engines (``01_fields.rst``) causes. Not checked: metal density (``[decks]
density`` is off), and the scan chains, which sign-off does not trace; the
shift simulation reads the chain file.
