Repairs after the first sign-off
================================

Runs 13 to 17 applied the fixes of ``03_first_signoff.rst`` and were judged
with ``--only slack,electrical,clocks,constrained,structure``, and run 16 with
the whole sign-off.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, hold (ns)
     - Data slew misses at ss
     - Clock slew at tt
     - Router violations
   * - 12
     - (first sign-off)
     - +1.295, +0.062
     - 2,424 pins, 5.71 ns
     - 265 ps, 1,324 pins
     - 0
   * - 13
     - port buffers, spare clock pins, chain ends off gated clocks
     - +0.681, +0.066
     - 3,310 pins, 4.57 ns
     - 245 ps, 1,895 pins
     - 0
   * - 14
     - test controls free in repairs, ``clkbuf_8`` and ``clkbuf_16``
       only, ``and2_0`` swapped
     - +1.235, +0.065
     - 95 pins, 1.03 ns
     - 177 ps, 1,026 pins
     - 0
   * - 15
     - slew aim scaled to half (``-load_ratio 0.3``)
     - stopped at global route
     -
     -
     -
   * - 16
     - extraction with the largest rules in the ECO, slew margin 20% there
     - +0.570 (ECO's own), see ``05_final.rst``
     - 37 pins, 1.10 ns
     - 176 ps, 1,017 pins
     - 80, then 45 after three calls
   * - 17
     - the slew margin moved to the repair before global routing
     - +0.896, +0.070 (ECO's own)
     - not run
     - not run
     - 24 after three calls
   * - 17b
     - the same, with the ECO back on the nominal rules
     - sign-off: slack passed
     - 197 pins, 3.05 ns
     - 199 ps, 1,012 pins
     - 0

Notes
-----

Run 13 made the test controls' trees worse: ``repair_design -case_ports``
buffers only the port's own net, and the buffered nets behind it stay
constant. Run 14 lifts the case analysis of ``scan_en`` and ``test_mode``
for the slew repair alone and puts it back (``repair_design_all``).

The tree builder did not keep its slew aim under the gated clocks of the
tables. Each table register's 8 to 16 flip-flops lie up to 700 um apart,
since each bit settles beside its readers, and one ``clkbuf_16`` drives them::

  16    0.146    0.159    0.250    2.428 ^ clkbuf_0_u_regfile__0023_/X (sky130_fd_sc_hd__clkbuf_16)
                 0.177    0.043    2.471 ^ u_regfile.g_offset[14].value[2]$_DFF_P_/CLK

Aiming at half the slew (run 15) met 150 ps on the estimates, but it took
1,933 clock buffers against 761, and the repair on the global routes then
overflowed the south mouth of the side channel between macros 2 and 3
(867%), where the south field meets the macro row.

In run 16 the ECO's slew margin added 140 buffers in the same corner, and
detailed routing left 45 shorts and spacing faults there, which sign-off's
routing, lvs and drc checks all found (m3.2 six times, 17 shorts in lvs).

In run 17 the ECO at the largest rules added 71 buffers and 54 hold buffers
in the same corner and left 24 faults. In run 17b the routing closed, but the
margin before global routing had crowded the corner so that the net into
``g_bank[3].u_bank.u_ram.u_macro/din0[12]`` went round it, 3.05 ns of slew at
ss. Both margins were dropped; ``05_final.rst`` takes it from there.
