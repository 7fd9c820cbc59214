Sign-off of the committed flow
==============================

Run 19 is ``make signoff`` from a clean checkout of the committed flow. It
moved the slew margin from the ECO to the repair before global routing, so
that the ECO adds few buffers to the crowded south mouth of the side channel
between macros 2 and 3.

Result
------

Routing, antenna and lvs, which run 16 failed in that corner, now pass, and
so do slack (setup and hold in both modes at every corner), structure,
equiv, rtl, gatesim, crossings, constrained, grid, ir and power. Two checks
still fail::

  FAIL  electrical  slew/func/ss_100C_1v60: 197 pins over; worst
                    g_bank[3].u_bank.u_ram.u_macro/din0[12] 3.048 ns (at most 0.75)
  FAIL  clocks      slew/func/tt_025C_1v80: 199 ps (at most 150),
                    u_regfile.g_drift[30].value[13]$_DFF_P_/CLK; 1012 of 9102 pins over

The drc check had not finished when this record was committed, so its result
for run 19 is unknown; run 16 had six m3.2 markers in the corner that run 19
routes without a router fault.

Left open
---------

The write data of macro 3 is driven across the side channel by a weak cell
after the ECO, and the table registers' gated clocks still reach flip-flops
spread up to 700 um apart. Both stand in ``signoff/pending``.
