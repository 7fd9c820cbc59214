RTL freeze and closure
======================

Runs 20 to 45 follow the last RTL change and close the two misses of run 19.
All start from the frozen RTL, and all but run 20 from the fixed outline.

RTL freeze
----------

Synthesis merged the row select of the fit engines, which the RTL put beside
the tables, into the engines (``01_fields.rst``), and the clock pin slew of
run 19 came from the table registers' gated clocks, one gate for each 16-bit
word, whose bits the bit-cut multiplexers spread up to 700 um apart. The last
RTL change (commit 99bf702) registers each engine's row of offsets in the
register file when its candidate starts, and gives each table one clock gate
with word enables in the flip-flops. The testbench's 14 runs, coverage and
the mutants gave the same results as before. Synthesis then measured
415,929 um2 of cells, and scan adds 56,743 um2, which fixes the core at
2695.60 x 1683.68 um for 44.0%.

Global routing
--------------

The outline of run 19 with the new netlist overflowed global routing by 478
tracks, in the south field and in the central channel east of the second
column. Three causes were found and fixed, each read off the congestion
report and the cells under it.

- The central channel was too low for the bus and the vote loops. Channels of
  230 and 250 um, with the field raised to give the south strip 440 um, cut
  the first route's overflow to 168 and 69 tracks (runs 22 and 26).
- The midway bus registers' field was centred on the side channel between
  the second and third columns, on top of the second column's vote loops at
  its read corner. It now starts at that side channel (run 22).
- Timing-driven placement kept 8,582 buffers of its own (24% of the cell
  area), 1,356 of them on ``scan_en``, which neither mode times, crowding the
  south-east corner. The placer now keeps none (run 31).

Repairs on the global routes then left about three times the first route's
overflow, since the incremental update reroutes only nets near the new
buffers. The stage now routes every net again after its repairs (run 36).
Detailed routing had closed in its first call with up to 2,695 tracks of
global overflow, so the adjustment on met1 and met2 went from 0.40 and 0.25
to 0.30 and 0.20 (run 35). The densest multiplexers, those of the register
file and the vote banks, get a free site on either side (runs 37 and 40).

Studies that did not help are kept in the table: a channel of 200 um with
the moved midway field (2,199 tracks), routability-driven placement (2,039),
a lower placement density (318 and 302), padding the banks and selector alone
(1,346), the fit engines in a field of their own in the south-east (global
route stopped at 1,688%), a narrower west field (614) and padding the
sequencer too (50 and 72).

Clock slew
----------

With one gate for each table, the tree builder built real trees under the
gates, and the slew at the typical corner was then general, not only under
the tables::

  fail slew/func/tt_025C_1v80: 194.8 ps (at most 150), u_regfile.g_offset[56].value[4]$_DFFE_PP_/CLK;
  1697 of 9102 pins over

An aim of 0.13 ns in clusters of 12 registers within 60 um brought it to
165.7 ps on 32 pins (run 29). The leaves that still failed had a 0.26 ns edge
at their input, fed over an 880 um net inside the tree, so the distance
between the tree's cells is now bounded to 200 um, and the check passed (runs
33 and 35). The cost is a longer insertion delay, about 7.5 ns at ss against
4 ns in run 19, which the port budgets, counted from the mean arrival, do not
see. A bound of 400 um gave 5 ns but failed the slew again (173 ps on 61 pins)
and the port skew at the hit input (0.516 ns against 0.5, run 34).

Run 44 found a leaf of ``reg_clk`` 375 um from its three registers, pushed to
the edge of the south field by legalization, since new cells belong to no
field (157 ps on 9 pins). Clock buffers that drive only cells of one field now
join it before each legalization. Joining repair buffers too cost 0.7 ns of
setup (run 45) and was dropped.

Data slew
---------

The slew misses of run 19 were on nets that detoured round the crowded mouth
of the side channel between the third and fourth columns (1,604 um of wire
for a 430 um net into ``csb0``). With the congestion gone, they went too. A
hold buffer on a scan input, added after the last slew repair, then drove
1.48 ns (run 22), so slew is repaired once more after hold, and the routed
repair keeps a 5% slew margin, without which 13 ``scan_en`` pins came out
2 ps over (run 29).

Kit-update ECO
--------------

Run 47, ``make signoff`` from a clean checkout, signed off the frozen layout
(SIGNOFF PASS) and ran the first ECO's sign-off, which failed in five checks::

  fail mapped: 17 cell types with no Liberty and no [[macro]] entry: sky130_fd_sc_hd__a2111oi_0, ...
  error frozen: incompatible database schema revision 0.139 > 0.129
  fail slew/func/ss_100C_1v60: 7 pins over; worst u_regfile.g_drift[6].value[3]$_DFFE_PP_/DE 0.7518 ns
  fail slew/func/tt_025C_1v80: 156.88 ps (at most 150), u_reg_port.port_wdata[6]$_DFF_P_/CLK; 23 of 9102 pins over

The update's Liberty had the banned cells removed, so sign-off could read
neither the synthesized reference nor the frozen netlist's logic; they are
now marked ``dont_use``, and the ECO's own check fails on any that is left.
The frozen start is given as the DEF, which sign-off's database reader takes.
The updated wires slowed the clock edges at the registers, so the ECO gives a
clock buffer a stronger twin where a register's edge at the slow corner is
slower than 0.21 ns, which stands for 150 ps at the typical corner (0.23 ns
left 7 pins at 150.07 ps, run 48). The ECO held every unchanged cell before
repair, so repair could not resize a weak driver (run 48); cells are now held
only for legalization. Slew is repaired once more on the rerouted wires,
where three pins at the channel's east mouth were over after one round (run
49).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 47
     - Run 51
   * - instances changed
     - 1,342 (3.07%)
     - 1,209 (2.75%)
   * - banned cells left
     - 0
     - 0
   * - setup WNS at ss, hold WNS at ff
     - not reached
     - +0.622 ns, +0.079 ns
   * - sign-off
     - failed in size, equiv, frozen, electrical, clocks
     - SIGNOFF PASS, 30 checks

Run 51 is ``make signoff`` from a clean checkout of commit 3122047, 47 minutes
on 8 threads: both configurations end in SIGNOFF PASS and the own checks pass::

  SIGNOFF PASS kasos_tpg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS kasos_tpg-kit_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  own checks: 4 passed, 0 failed

The ECO's record of cell changes (``build/kasos_tpg/kit_eco/cell_changes.txt``)
begins::

  frozen instances 43722, ECO instances 43896
  added 174, removed 0, resized 1038: 1212 changed, 2.77% (limit 10%)
  banned cells left 0
  resized, by cells:
    a31oi_1 -> a31oi_2: 245
    a32oi_1 -> a32oi_2: 232
    o2bb2ai_1 -> o2bb2ai_2: 178
    o221ai_1 -> o221ai_2: 78
    clkbuf_8 -> clkbuf_16: 70

It counts the netlist's instances without taps, and sign-off's ``frozen``
check counts 171 added, 1,038 resized and 805 moved, 2.75%.

Still open: global routing ends 99 tracks over its adjusted capacity on 93
gcell edges, all with free tracks, where the target is none. The clock slew
passes by 0.6 ps in the frozen layout (149.4 ps), and the insertion delay is
6.8 ns at ss. Metal density was not checked.

After run 51
------------

Three runs after the record tried to clear the last overflow and were not
kept, so the committed flow is that of run 51.

- Run 52 gave the selector's cells a free site on either side as well, since
  its comparators stood under the overflow at the channel's east mouth. The
  last global route ended 27 tracks over, from 99.
- Run 53, its sign-off from a clean checkout, failed sign-off's port buffer
  check, which run 51 had passed::

    fail port_buffers: 29 ports meet logic with no buffer or pad between: stub_data[19], ...

  The flow buffers only the input ports itself, and the output ports get a
  buffer only where repair puts one. The committed flow's layout has one on
  every output, but by that chance alone; this is a weakness of the flow.
- Run 54 added output port buffers when the chains are stitched. The new
  placement overflowed by 191 tracks, missed hold at ff by 8 ps on two hit
  inputs and the clock slew at tt by 0.4 ps on 6 pins::

    fail hold/func/ff_n40C_1v95: -0.008485 ns (at least 0), hit_data[3] to u_hit_input.port_hit[3]$_DFF_P_/D
    fail slew/func/tt_025C_1v80: 150.44 ps (at most 150), u_regfile.g_offset[0].value[15]$_DFFE_PP_/CLK

Runs 44 to 54 show how narrow the margins are: small changes of placement
move the global overflow between 27 and 226 tracks, and the clock slew at tt
and the hold at ff by a few picoseconds either way. The next work is a hold
margin at the inputs and a clock slew aim with room, then the output port
buffers of run 54, before the global overflow.
