Release 2.2: the status at a frame restart and the register port's resets
=========================================================================

Release 2.1 had two RTL faults. Release 2.2 mends both, adds a test for
each to the testbench, and lays the block out once more on release 2.1's
outline, pins and flow.

ALIGNED at a restart with no gap
--------------------------------

``kasos_hit_input`` drove ``ALIGNED`` from ``running`` and
``RESYNC_PENDING`` from ``pending``. Both registers change at the edge
after the cycle in which a ``hit_sof`` starts the frames from waiting
(``sof_start``), so both bits lagged every such start by one cycle, after
reset and after each ``RESYNC`` gap. Where ``hit_sof`` came in the cycle
right after cycle 127 of a resynchronized frame, ``running`` fell for that
one cycle while ``pending`` was still set, and a ``STATUS`` access then
read 0x000C (``ALIGNED`` 0, ``RESYNC_PENDING`` 1) although frames ran in
every cycle. ``ALIGNED`` is now ``running | sof_start`` and
``RESYNC_PENDING`` is ``pending & ~sof_start`` (commit 65341b0). Stubs,
frame numbers and counters do not change.

The register port's reset paths
-------------------------------

``live`` in ``kasos_reg_port`` was cleared by the synchronized ``rst_n``,
whose assertion passes the reset synchronizer at once, so the access enable
``access = request_seen & ~ack_level & live`` fell at a time unrelated to
the ``clk`` edge. That net decides at one edge the acknowledge level, the
read-data load and the enables of the table clock gates, which ``rst_n``
keeps, and the flow gives each table gate several copies placed apart. An
``rst_n`` that fell within the clock spread of those elements (1.00 ns of
skew in release 2.1) could leave a write acknowledged but not made, or made
on part of a word, and never made again. It could also return a read word
that no register held, or make an access twice. ``live`` now comes from the
synchronized ``rst_n`` through ``kasos_sync u_live_sync``, two flip-flops
without an asynchronous clear.

The same pattern stood on the ``reg_clk`` side. ``port_req``, ``request``
and the acknowledge synchronizer were cleared by ``reg_rst_n`` and decided
when the held write flag, address and data load, so a reset near a
``reg_clk`` edge could load part of the held fields while a runt of
``request`` crossed to ``clk`` and made an access with a mixed address or
data. Those flip-flops lost their asynchronous clear, and the take of a
request and the request itself now follow ``reg_live``, the synchronized
``reg_rst_n`` through ``kasos_sync u_reg_live_sync``. ``reg_ack`` and
``reg_rdata`` keep their asynchronous clear (commit 9585896).

An access can now still be made at the first three ``clk`` edges after
``rst_n`` falls, and a request taken at the first three ``reg_clk`` edges
after ``reg_rst_n`` falls; both resume two edges later than before after a
reset. The interface specification's sections Resets and Where requests
meet say so. A write made then to a register that ``rst_n`` clears is lost.
A read of such a register made at the edge where the reset falls captures
bits that are clearing asynchronously, so its value is undefined, and the
specification says so. Most bits read as before the reset or at their
reset value, but ``RESYNC_PENDING`` (``pending & ~sof_start``) can pulse
high while ``port_sof`` and ``pending`` clear at different times, and a bit
captured in its transition can go metastable. It then has about two
``reg_clk`` periods, through the acknowledge synchronizer, to settle before
``reg_rdata`` takes it, a margin that no timing check covers.

Every other register without a reset was read in the RTL for an enable,
clock-gate enable, write enable or data that comes from a register the same
reset clears. The tables' enables, selects and data now come only from
``access`` and the held fields, and on the ``reg_clk`` side nothing that
``reg_rst_n`` clears reaches such a register but through
``u_reg_live_sync``. The remaining cases (the fit engines' rows of offsets
and stored hits, the selector's candidate, the vote sequencer's queue and
pipeline, the drift unit, the vote banks' gated registers and the SRAM
write port, the frame buffer and the frame schedule's numbers) hold state
that is reloaded before its next use, or read only under a valid or mask
bit that the reset clears, such as the written-word masks that make the
SRAM words unread. This is a reading of the RTL, not a simulation or a
proof.

Tests
-----

The new checks sit in ``tb/kasos_tpg_checks.sv`` and are bound into
``kasos_hit_input`` and ``kasos_reg_port``. One compares ``ALIGNED`` and
``RESYNC_PENDING`` in every cycle with a frame phase modelled from the
specification. The other fails when the access enable changes anywhere but
at a rising ``clk`` edge. The new case ``restarts`` gives ``hit_sof`` 0, 1, 3
and 0 cycles after the normal end of a frame with ``RESYNC`` written in its
cycles 14 to 16, starts the first frame after reset, and asserts ``rst_n``
1 ns after each of 40 ``clk`` edges of a table write. Sign-off counts a
bind as reaching inside the design, so the main bench runs ``restarts``
without the checks (also on the netlists), an extra bench with the checks
runs four cases in sign-off's coverage and mutants checks, and the own
check ``make bench-checks`` runs all twelve cases with them.

On the RTL of release 2.1 (with the new case files), ``bench-checks`` fails
all twelve runs::

    bench-checks: FAIL test=workload: exit 1, first error: ERROR: tb/kasos_tpg_checks.sv:80: frame phase: clk cycle 4401, frame cycle 0: ALIGNED 0 RESYNC_PENDING 0, expected 1 0
    bench-checks: FAIL test=reset_sweep: exit 1, first error: ERROR: tb/kasos_tpg_checks.sv:108: register port: access went to 0 at 220557.966 ns, 1.000 ns after the clk edge
    bench-checks: FAIL test=restarts: exit 1, first error: ERROR: tb/kasos_tpg_checks.sv:80: frame phase: clk cycle 4407, frame cycle 0: ALIGNED 0 RESYNC_PENDING 0, expected 1 0

In ``restarts`` the simulator also lists each restart after ``RESYNC`` as
``ALIGNED 0 RESYNC_PENDING 1, expected 1 0`` (the 0x000C read) and the two
``rst_n`` falls that land in the access cycle. With the mends all twelve
pass.

Only 2 of the 40 ``rst_n`` offsets fall in the one cycle in which the access
enable is high, and the ``RESYNC`` lands in frame cycles 14 to 16. Both
depend on the bench's ``reg_clk`` phase. After the release (commit
42e3a6e) the checks fail ``restarts`` if it gives no ``rst_n`` fall in
an access cycle or no restart right at a resynchronized end; run on the
regport case under the name ``restarts`` they fail with::

    ERROR: tb/kasos_tpg_checks.sv:139: register port: the restarts case put no rst_n fall inside an access cycle
    ERROR: tb/kasos_tpg_checks.sv:93: frame phase: the restarts case gave no restart right at a resynchronized end

The frame-phase model was not run with a ``RESYNC`` in frame cycle 127 or 0.

Layout
------

The mends replace the flip-flop ``live`` by two synchronizers, which the
scan stitching keeps whole (six in all), so the chains hold three
flip-flops more (10,241), and they change the register port's logic. An ECO
on release 2.1's routed database would have needed their fan-in cones
copied in, new clock sinks and new scan links. The flow rebuilds the
whole layout from synthesis in about six minutes at its fixed thread count,
so the RTL was laid out again (runs 101 to 103), and the kit-update ECO ran
on the new frozen layout. No ECO or metal change was written for these
faults.

Run 100 rebuilt release 2.1 (commit e92c910) through its final layout on
this machine, in 2 minutes 37 seconds; its flow read +0.615 ns of setup at
ss and +0.062 ns of hold at ff on its own extraction after the routed
repair. Run 101 laid out the mended RTL through the kit-update ECO in 5
minutes 50 seconds. Sign-off's slack, clocks, electrical, crossings,
structure, constrained and exceptions checks passed on its frozen layout,
at +0.783 ns setup and +0.053 ns hold. Run 102 is ``make signoff`` from a
clean checkout of commit 7773d2c (59 minutes on 8 threads), which built the
same layout as run 101::

    SIGNOFF PASS kasos_tpg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS kasos_tpg-kit_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks: 11 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 99, release 2.1, frozen; ECO
     - Run 102, release 2.2, frozen; ECO
   * - setup at ss
     - +0.691; +0.602 ns
     - +0.783; +0.689 ns
   * - hold at ff
     - +0.041; +0.039 ns
     - +0.053; +0.047 ns
   * - mean clk insertion at ss
     - 4.074; 4.211 ns
     - 4.153; 4.290 ns
   * - clock skew
     - 0.996; 1.033 ns
     - 0.801; 0.842 ns
   * - functional port registers
     - 0.237; 0.237 ns
     - 0.264; 0.275 ns
   * - clock-pin slew at tt
     - 64.7; 67.4 ps
     - 70.5; 73.0 ps
   * - synthesized cells
     - 39,974
     - 39,691
   * - placed cells
     - 49,068; 49,080
     - 48,842; 48,862
   * - clock delay buffers (per 1,000)
     - 98 (2.00)
     - 115 (2.35)
   * - hold buffers (per 1,000)
     - 30 (0.61)
     - 8 (0.16)
   * - power on the workload, clock's share
     - 151.7 (22.7); 152.4 (23.2) mW
     - 151.7 (22.7); 152.4 (23.1) mW
   * - worst static IR drop
     - 1.32%; 1.33%
     - 1.31%; 1.31%
   * - placed utilization
     - 48.3%; 48.5%
     - 48.3%; 48.4%
   * - wire length
     - 3,545,680; 3,549,525 um
     - 3,537,046; 3,540,890 um
   * - ECO changes as sign-off counts them
     - 3.93%
     - 3.30% (15 added, 876 resized, 720 moved; 872 banned cells replaced)
   * - global-route overflow
     - 8 tracks on 8 edges
     - 7 tracks on 7 edges

The worst setup path is again in fit engine 0, from
``g_fit[0].u_fit.side_right[5]`` to ``sum_y[13]`` (+0.783 ns), and hold at
ff is set by a scan input, ``g_fit[1].u_fit.entry_wire[7][2]`` from
``sum_dist[9]`` (+0.053 ns). Five of the seven overflowing edges lie in the
south field at x = 2118 to 2236 um, below the side channel between the third
and fourth macro columns, and two over fit engine 1 in the east field.

``signoff run --release`` on run 102's build, with the checkout at commit
57ffe65 (7773d2c with the recorded figures), passed on both configurations,
23 minutes each::

    SIGNOFF PASS kasos_tpg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kasos_tpg-kit_eco: 31 passed; not applicable: rebuilt, levels, faults

``make handoff`` (2 minutes) and ``make timing-agreement`` ran in the same
build folder beside the frozen release run. The flow's sessions on
sign-off's parasitics agree with sign-off within 1.7 ps on the frozen
layout and 2.6 ps on the ECO, and the hand-off's logs read every worst
slack within 2 ps of sign-off's.

Run 103 is the same commit with placement seed 2 through the kit-update
ECO, judged by sign-off's slack, clocks and electrical checks on both
configurations:

.. list-table::
   :header-rows: 1

   * - Aim
     - Run 102, seed 1
     - Run 103, seed 2
   * - setup at ss, frozen; ECO
     - +0.783; +0.689 ns
     - +0.650; +0.584 ns
   * - hold at ff, both modes, +0.03 ns or more
     - +0.053; +0.047 ns
     - +0.045; +0.040 ns
   * - clock-pin slew at tt, 140 ps or less
     - 70.5; 73.0 ps
     - 72.4; 75.7 ps
   * - functional port registers, within 0.40 ns
     - 0.264; 0.275 ns
     - 0.255; 0.257 ns
   * - mean clk insertion at ss, 4.5 ns or less
     - 4.153; 4.290 ns
     - 4.064; 4.201 ns
   * - clock skew, sign-off's figure
     - 0.801; 0.842 ns
     - 0.747; 0.807 ns
   * - placed cells
     - 48,842
     - 48,857
   * - clock delay buffers (per 1,000), within 2.69
     - 115 (2.35)
     - 108 (2.21)
   * - hold buffers (per 1,000), within 0.66
     - 8 (0.16)
     - 21 (0.43)
   * - global-route overflow
     - 7 tracks on 7 edges
     - 4 tracks on 4 edges

Every aim holds on both seeds but the global route's, and the second
layout's port registers are back inside 0.40 ns. Two of run 103's four
overflowing edges lie in the south field and two in the central channel at
x = 1256 um.

Not run or not met: the global route's aim of no overflow, sign-off's full
run of the second layout, a proof or simulation of the reading above, and
any timing check of a read-data bit that goes metastable at the edge where
``rst_n`` falls.
