Release 2.3: BUSY over the spans of enabled frames
==================================================

Release 2.2 had one more RTL fault of the kind it mended in ``ALIGNED`` and
``RESYNC_PENDING``: ``STATUS.BUSY`` rose later after a frame's start than it
fell before that frame's last stub slot had passed. Release 2.3 mends it,
adds a test to the testbench, and lays the block out once more on the
outline, pins and flow of release 2.2.

The fault
---------

``kasos_frame_schedule`` formed ``busy = (frame_start & frame_enabled) |
|(active & enabled)``. ``frame_start`` registers the start decision of
``kasos_hit_input``, so each enabled frame's ``BUSY`` rose one cycle after
the frame's cycle 0, where ``ALIGNED`` rises since release 2.2. ``active``
cleared after age ``LAST_AGE``, when the last slot is loaded into the stub
register, so ``BUSY`` fell in the cycle in which that slot is on the port,
two cycles before the end of the span that the interface specification
gives: from cycle 0 through cycle 350 + ``FIT_ENGINES`` - 1, the cycle that
begins at the edge where the last slot is sampled (sections Registers and
Stub output; the reference model's ``busy_until`` is the same). Where one
enabled frame's span ended just as the next began, ``BUSY`` dropped for one
to three cycles, and a ``STATUS`` poll there could let the host write a
table while the second frame was in flight.

Now ``kasos_hit_input`` gives ``start_enabled = start & enable``, the start
of an enabled frame in its cycle 0, which ``BUSY`` includes, and each frame
stays active for ``BUSY`` through age ``END_AGE = LAST_AGE + 2`` (frame
cycle 350 + ``ENGINES`` - 1) (commit 9ca15d7). The ages at which the
selector and the stub slots are scheduled do not change, and a frame-buffer
slot is reused 384 cycles or more after its frame began, against 351 for
``END_AGE`` with three engines.

The other ``STATUS`` bits and the outputs that the interface ties to a
frame's cycle 0 or its stub slots were read for the same mismatch of delays.
``ALIGNED`` and ``RESYNC_PENDING`` were mended in release 2.2 and are
checked in every cycle; ``SOF_ERROR`` is sticky and has no span; the stub
port is compared cycle by cycle in every run of the bench. No other mismatch
was found. This is a reading of the RTL, not a proof.

Test
----

``tb/kasos_tpg_checks.sv`` gains ``kasos_busy_check``, bound into
``kasos_regfile`` with its ``ENGINES``. In every ``clk`` cycle it compares
``BUSY`` with the union of the spans of enabled frames. It takes a frame's
start where ``ALIGNED`` rises and every 128 cycles while it stays high,
which the frame-phase check holds to its own model, and a frame as enabled
when ``ENABLE`` is high in its cycle 0. The new case ``handover`` writes
``RESYNC`` in each of four frames, each with a stub in both slots, and
starts the next enabled frame 2 and 1 cycles before, at, and 1 cycle after
that frame's last stub slot (commit b77e463). The check prints each such
start and fails the case at its end if an offset was not reached.

Sign-off's bench takes twelve runs at most and already has twelve, so
``handover`` runs in the extra bench with the checks, in sign-off's
coverage check, and in ``make bench-checks``, which now adds the extra
bench's runs to the main bench's (13 runs). In sign-off's mutants check the
design is read flat, so the checks bound into its modules attach to nothing
there; the extra bench runs without them.

On release 2.2's RTL (commit 7773d2c) ``bench-checks`` fails all 13 runs,
since every enabled frame's ``BUSY`` starts a cycle late; in ``handover``::

    ERROR: tb/kasos_tpg_checks.sv:200: busy: clk cycle 4405, frame cycle 0: BUSY 0, expected 1
    busy: clk cycle 4882 starts an enabled frame -2 cycles from the last stub slot of the one before
    busy: clk cycle 5232 starts an enabled frame -1 cycles from the last stub slot of the one before
    ERROR: tb/kasos_tpg_checks.sv:200: busy: clk cycle 5232, frame cycle 0: BUSY 0, expected 1
    ERROR: tb/kasos_tpg_checks.sv:200: busy: clk cycle 5582, frame cycle -1: BUSY 0, expected 1
    busy: clk cycle 5583 starts an enabled frame 0 cycles from the last stub slot of the one before
    ERROR: tb/kasos_tpg_checks.sv:200: busy: clk cycle 5583, frame cycle 0: BUSY 0, expected 1
    ERROR: tb/kasos_tpg_checks.sv:200: busy: clk cycle 5933, frame cycle -1: BUSY 0, expected 1
    ERROR: tb/kasos_tpg_checks.sv:200: busy: clk cycle 5934, frame cycle -1: BUSY 0, expected 1
    busy: clk cycle 5935 starts an enabled frame 1 cycles from the last stub slot of the one before
    ERROR: tb/kasos_tpg_checks.sv:200: busy: clk cycle 5935, frame cycle 0: BUSY 0, expected 1

that is drops of 1, 2 and 3 cycles at offsets -1, 0 and +1 and none at -2,
as the fault report gives, and the last frame's ``BUSY`` ends two cycles
early. With the mend all 13 runs pass. The testbench builds two fit
engines only. A probe outside the tree set ``FIT_ENGINES`` to 1 and to 3 as
the default and ran ``handover``, ``workload`` and ``resync`` with the
checks: no ``BUSY`` mismatch with the mend, and 1 to 10 with release 2.2's
RTL. The one-engine runs stop at the first stub that the two-engine case
files expect, and the case's offsets are those of two engines, so this
probe is not a test of those engine counts.

Layout
------

The mend adds one gate term to ``BUSY`` and changes the end age compared in
each of the schedule's three frame slots, and it adds no flip-flop. An ECO
on release 2.2's routed database would have needed those gates from the
spare cells and their routes. The flow rebuilds the whole layout in about
six minutes at its fixed thread count, so the RTL was laid out again on the
flow of release 2.2, and the kit-update ECO ran on the new frozen layout. No
ECO script or metal patch was written for this fault, and none from an
earlier release is left to run.

Run 104 is ``make signoff`` from a clean checkout of commit 9ca15d7 (65
minutes on 8 threads)::

    SIGNOFF PASS kasos_tpg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS kasos_tpg-kit_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks: 11 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 102, release 2.2, frozen; ECO
     - Run 104, release 2.3, frozen; ECO
   * - setup at ss
     - +0.783; +0.689 ns
     - +0.536; +0.487 ns
   * - hold at ff
     - +0.053; +0.047 ns
     - +0.049; +0.045 ns
   * - mean clk insertion at ss
     - 4.153; 4.290 ns
     - 4.052; 4.179 ns
   * - clock skew
     - 0.801; 0.842 ns
     - 0.658; 0.665 ns
   * - functional port registers
     - 0.264; 0.275 ns
     - 0.229; 0.227 ns
   * - clock-pin slew at tt
     - 70.5; 73.0 ps
     - 66.5; 68.0 ps
   * - synthesized cells
     - 39,691
     - 39,623
   * - placed cells
     - 48,842; 48,862
     - 49,010; 49,024
   * - clock delay buffers (per 1,000)
     - 115 (2.35)
     - 121 (2.47)
   * - hold buffers (per 1,000)
     - 8 (0.16)
     - 27 (0.55)
   * - power on the workload, clock's share
     - 151.7 (22.7); 152.4 (23.1) mW
     - 151.7 (22.6); 152.5 (23.1) mW
   * - worst static IR drop
     - 1.31%; 1.31%
     - 1.30%; 1.31%
   * - placed utilization
     - 48.3%; 48.4%
     - 48.4%; 48.5%
   * - wire length
     - 3,537,046; 3,540,890 um
     - 3,596,800; 3,599,396 um
   * - ECO changes as sign-off counts them
     - 3.30% (872 banned cells replaced)
     - 3.54% (14 added, 961 resized, 759 moved; 950 banned cells replaced)
   * - global-route overflow
     - 7 tracks on 7 edges
     - 62 tracks on 50 edges

The worst setup path of the frozen layout lies in fit engine 1, from
``g_fit[1].u_fit.sum_qy[1]`` to ``sum_qy[12]`` (+0.536 ns), and that of the
ECO in the register port, from ``u_reg_port.held_addr[0]`` to
``read_data[5]`` (+0.487 ns). Hold at ff is set by ``hit_data[9]`` into its
port register (+0.049 ns). After the tree, the flow's repair started from
-9.02 ns of setup at ss (TNS -660 ns), against -8.77 ns (TNS -303 ns) in run
102, and the routed repair read +0.473 ns of setup and +0.067 ns of hold on
the flow's own extraction.

The global route's overflow grew from 7 to 62 tracks. Of the 47 edges that
the router marks, 23 lie in the south field and 23 at the mouth of the side
channel between the third and fourth macro columns just above it (x = 1800
to 1863 um and 2270 to 2346 um, y = 420 to 456 um), and one in the central
channel. Each is one to four tracks over its adjusted capacity with free
tracks left, and detailed routing closed in its first call with no
violation. The flow is that of release 2.2, so the placement differs only
through the changed netlist. The overflow was not mended, since no further
flow work belongs to this release, and it stays open.

Run 105 is the same commit with placement seed 2 through the kit-update
ECO, judged by sign-off's slack, clocks and electrical checks on both
configurations:

.. list-table::
   :header-rows: 1

   * - Aim
     - Run 104, seed 1
     - Run 105, seed 2
   * - setup at ss, frozen; ECO
     - +0.536; +0.487 ns
     - +0.861; +0.778 ns
   * - hold at ff, both modes, +0.03 ns or more
     - +0.049; +0.045 ns
     - +0.046; +0.031 ns
   * - clock-pin slew at tt, 140 ps or less
     - 66.5; 68.0 ps
     - 79.2; 83.6 ps
   * - functional port registers, within 0.40 ns
     - 0.229; 0.227 ns
     - 0.207; 0.197 ns
   * - mean clk insertion at ss, 4.5 ns or less
     - 4.052; 4.179 ns
     - 4.125; 4.261 ns
   * - clock skew, sign-off's figure
     - 0.658; 0.665 ns
     - 0.675; 0.686 ns
   * - placed cells
     - 49,010
     - 50,714
   * - clock delay buffers (per 1,000), within 2.69
     - 121 (2.47)
     - 115 (2.27)
   * - hold buffers (per 1,000), within 0.66
     - 27 (0.55)
     - 18 (0.35)
   * - global-route overflow
     - 62 tracks on 50 edges
     - 40 tracks on 39 edges

Every aim holds on both seeds but the global route's, and the second
layout's ECO hold (+0.031 ns, from ``g_bank[3].u_bank.write_word[7]`` to its
macro's ``addr0[7]``) is just inside its aim. Of run 105's 39 marked edges,
26 lie in or just above the south field and 13 in the east field. Its
placement repair rebuilt 3,538 cells of logic, against 519 in run 104, and
it places 1,704 cells more.

Run 104's build folder was lost with its machine. Run 106 is ``make
signoff`` again from a clean checkout of commit 4cabda7 (9ca15d7 with run
104's records) on the replaced machine, 62 minutes on 8 threads: SIGNOFF
PASS for both layouts with the same 29 and 30 checks, its eleven own checks
passed, and the same recorded figures, global-route overflow and hand-off
slacks as run 104. ``signoff run --release`` on run 106's build, with the
checkout at 4cabda7, gave::

    SIGNOFF PASS kasos_tpg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kasos_tpg-kit_eco: 31 passed; not applicable: rebuilt, levels, faults

``make timing-agreement`` passed on both of its layouts, within 2.4 ps of
sign-off on the frozen layout and 2.3 ps on the ECO.

Not run or not met: the global route's aim of no overflow, sign-off's full
run of the second layout, a test of ``BUSY`` with one or three fit engines,
and a proof of the reading above.
