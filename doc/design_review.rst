Kasos-TPG design review
=======================

The plan was reviewed before design work by reviewers who had no part in it
and worked only from the requirements and the plan. They worked concrete cases
through it, recomputed its budgets, and reported faults that they could show.
A second review of the plan added DR-16 to DR-19, and the review of the
release 2.0 change, side resolution in the fit, added DR-21 to DR-25. The
review of the release 2.1 change, the outline of release 2.0's RTL, added
DR-26 to DR-31. Each row gives the failing
case, its severity, the fix now in the specification, and the test or run that
covers it. Runs named ``+test=...`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Byte-masked vote writes leave stale counts. Frame f-4 left bin 0 of a
       word at 5, frame f first votes bin 7 of that word (mask bit clear, so
       it starts from zero), a byte mask writes only byte 3, and the next vote
       to bin 0 reads 5 and writes 6. After reset the unwritten bytes are
       unknown and reach ``stub_valid``.
     - serious
     - Every vote writes the whole word.
     - ``+test=votes`` (page reuse with old counts), the four-state reset
       simulation
   * - DR-2
     - A one-hit frame with no threshold gives singular fits and a stub with
       ``stub_valid`` high. Four hits all right of their wires make the
       time-zero column a multiple of the position column.
     - serious
     - ``VOTE_THRESHOLD``; at least three hits in two layers; one-sided sets
       fit position and slope only; a zero determinant gives no stub and
       counts in ``FIT_SINGULAR``.
     - ``+test=fits``
   * - DR-3
     - A full frame closing late and an empty frame closing one cycle later
       overwrote a single per-bank peak copy before selection. A mask cleared
       at the write stage let the next frame read counts four frames old.
     - serious
     - Two written-word masks by frame parity, the next frame's mask cleared
       at each close, closes in order with the hits, a two-entry peak hold by
       parity, selection at a fixed cycle.
     - ``+test=frames``; the bank's assertion that each hold entry was
       written before it is selected
   * - DR-4
     - A light frame fitted early and the next frame fitted before the first
       one's stub slot overwrote a single result register.
     - serious
     - Selection and fits on a fixed schedule from each frame's first cycle,
       so each engine holds at most one result.
     - ``+test=frames`` (alternating light and heavy frames), latency jitter
       0 in ``+test=workload``
   * - DR-5
     - Aligning a frame to a ``hit_sof`` inside the current frame made short
       frames, which put two stub slots in one cycle, overlapped fits, and
       let frame f+3 overwrite frame f's buffer slot.
     - serious
     - A resynchronization only lengthens a frame: the frame ends normally,
       and hits are dropped and counted until the next ``hit_sof``.
     - ``+test=resync`` with ``hit_sof`` moved by 1, 40 and 127 cycles
   * - DR-6
     - Register port signals went straight into ``clk`` flip-flops, so the
       22 ns budgets had no ``reg_clk`` register. With ``reg_rst_n`` low a
       held write still reached ``clk``, and after release a stale
       acknowledge completed a transfer made during reset.
     - serious
     - Every port signal is registered on ``reg_clk``; the request level,
       held low in reset, crosses; read data is captured on ``reg_clk``; a new
       request waits for the acknowledge to fall.
     - sign-off timing of the register port budgets; ``+test=resets`` and
       ``+test=reset_sweep``
   * - DR-7
     - The SRAM's 0.04 ns slew limit on ``addr0``, ``addr1`` and ``wmask0``
       (160 pins) can't be met by any sky130hd cell at the slow corner, and
       most of these pins are far from the read edge.
     - serious
     - A strong driver beside each pin, placed by script; a slew bound in the
       SDC; the pins listed as macro pins with that reason; driver sites in
       the floorplan.
     - the sign-off electrical check; the floorplan check's driver distance
   * - DR-8
     - With a 10-bit corrected time every value indexed a segment, so all
       eight banks voted for a hit at time 1000.
     - minor
     - The table spans corrected times 0 to 511 and ``MAX_DRIFT_TIME`` stops
       votes.
     - ``+test=errors`` (times at, just below and just above the maximum)
   * - DR-9
     - A second forwarding stage never fires, adds a loop mux input and
       leaves a mutant that no test can catch.
     - minor
     - One forwarding source, and an assertion that a read never meets a
       write of the same address.
     - the bank's assertion in every run; ``+test=votes``
   * - DR-10
     - A buffer slot taken as the 8-bit frame number modulo 3 gives frames
       255 and 0 the same slot.
     - minor
     - A separate modulo-3 counter.
     - ``+test=workload``, which runs past the frame counter's wrap
   * - DR-11
     - A drift offset and its slope written about half a microsecond apart
       let hits between them mix old and new values.
     - minor
     - One register holds a segment's offset and slope; tables are written
       with voting disabled; the outcome of a write during traffic is stated.
     - ``+test=regport``
   * - DR-12
     - Leaving scan shift, synchronizers and handshake flip-flops hold
       arbitrary states, so the ``clk`` side can see a request.
     - minor
     - Both resets are asserted while ``test_mode`` falls; minimum lengths are
       specified.
     - the scan shift simulation, which ends with that reset and a register
       access
   * - DR-13
     - Cells at the slow corner are 1.6 to 2.2 times slower than typical, so a
       10% derate understates the typical-only SRAM.
     - minor
     - The vote loop is budgeted at twice the typical macro delay, about 5 ns
       for 2.5 to 3 ns of logic.
     - placed and routed timing at ss, with the loop's paths in the run record
   * - DR-14
     - Synthesis maps wide muxes to x1 four-input AOI and OAI cells and hold
       repair uses ``dlygate4sd3_1``; ``a222oi`` has no larger version, so the
       kit-update ECO could exceed 10% of instances.
     - minor
     - The banned share is counted at every synthesis and layout and held
       below 6% of instances.
     - the floorplan check in CI
   * - DR-15
     - Fed only at the west and east ends, 1.6 um met5 straps every 180 um
       drop 51 to 65 mV against the 54 mV limit.
     - minor
     - About 2% met5 coverage per net.
     - the sign-off drop check
   * - DR-16
     - A hit near its wire counted in the same bin for its left and right
       positions, so two noise hits made a peak of 4 and took both engines
       from a real three-hit track, and the side the fit used was undefined.
     - serious
     - The right vote is suppressed when it falls in the left vote's bin (the
       cycle is kept); the fit takes the left side for such a hit.
     - ``+test=votes`` and ``+test=fits``
   * - DR-17
     - A four-hit one-sided track gave four peaks over two banks, both engines
       fitted it, and a second track's peaks of 3 were lost. The order of
       equal peaks in different banks was unstated.
     - serious
     - The selector skips a candidate within one bin of one already taken, in
       any bank and row; ties go to the lower bank, then to tracker order.
     - ``+test=fits``
   * - DR-18
     - ``reg_rst_n`` falling after the ``clk`` synchronizer had captured a
       request let the access use cleared or reloaded address and data bits,
       and ``rst_n`` could clear read data while ``reg_clk`` captured it.
     - serious
     - The held address, data and read data registers have no reset and load
       only when a request is accepted or an access is made; ``reg_rst_n`` is
       at least 4 ``reg_clk`` cycles, longer than any access already started.
     - ``+test=resets`` and ``+test=reset_sweep``
   * - DR-19
     - Following the table-update procedure, up to 15 queued hits could still
       vote or be fitted with a half-written table, and the user had no way
       to know when writing was safe.
     - serious
     - ``ENABLE`` acts at frame boundaries, and ``STATUS.BUSY`` shows frames in
       flight; the procedure waits for ``BUSY`` low before writing a table.
     - ``+test=errors`` and ``+test=regport``; the ``BUSY`` check bound into
       the register file, every cycle of every run, and ``+test=handover``
   * - DR-20
     - With one clock gate per 16-bit table word, the bits of each word lay
       up to 700 um apart, since the tables' readers are cut by bit, and the
       clock pin slew under those gates was 177 ps at the typical corner
       against 150 ps. Synthesis also merged the fit engines' row select
       into the engines, so the whole offset table crossed the die.
     - moderate
     - Each table has one clock gate and loads its words through the
       flip-flops' enables, and each engine's row of offsets is registered
       beside the tables when its candidate starts. The change keeps every
       cycle of the schedule.
     - the 14 testbench runs; runs 19 and 46 of the layout record
   * - DR-21
     - With the stub latency moved to 351 and three fit engines, which the
       statement of work allows, slot 2 leaves at cycle 353, one past 352.
     - serious
     - ``L`` is 350 and ``L + FIT_ENGINES - 1`` must not pass 352. The RTL
       checks it at elaboration and the model when it is built.
     - elaboration with ``FIT_ENGINES`` 1, 2, 3 and 4 (4 fails); the model's
       unit tests; the latency check of ``+test=workload``
   * - DR-22
     - On one multiplier the sides are known about 24 cycles after the sums,
       since the comparison also needs ``P1 z_i`` and the fit's sums wait for
       the last side, against 16 spare cycles in the engine's window.
     - serious
     - ``P1 z_i`` is formed by shifts and adds, a second 11 by 12-bit
       multiplier forms ``D w_i`` and two of the cofactors, ``C22`` is taken
       from ``D``, and the specification gives the engine's schedule step by
       step, ending at step 56 with ``L`` at 350.
     - the engine's window assertion in every testbench run; placed timing of
       the engine at ss in run 80 of the layout record
   * - DR-23
     - With hits in only two layers the line through the wires passes through
       each layer's mean wire, so a hit alone in its layer ties (z = 0, 0, 1
       and w = 300, 556, 428 give D = 2, P0 = 856, P1 = 0 and a tie on the
       third hit), and collinear wires tie on every hit.
     - minor
     - A second step fits the line to the positions chosen in step 1 and
       resolves again, keeping the step-1 side on a tie. The model counts the
       ties of each step.
     - ``+test=sides`` (a tie in each step, collinear wires); the workload's
       scores
   * - DR-24
     - Two engines that grow by 1,500 to 2,500 cells each take synthesis to
       about 36,500 to 38,500 cells and the starting utilization above 44% on
       the outline of release 1.x.
     - minor
     - No change to the function. The outline, pins and die area stay those
       of release 1.x, and the README gives the measured cell count and
       starting utilization.
     - synthesis and placement of release 2.0
   * - DR-25
     - An eight-hit track casting 16 votes into one bin would saturate its
       4-bit count.
     - none
     - None needed: the right vote of a row is suppressed when it falls in
       the left vote's bin, so a bin counts each hit once and never passes 8.
     - ``+test=votes``
   * - DR-26
     - The die-area goal of release 2.1 held dies of 632 and 633 rows, so an
       outline one row off either passed, against the limits' own rule of
       one row's area.
     - serious
     - The core has 632 rows (2,752.64 x 1,719.04 um, 44.04%), and the goal
       is 4,824,000 to 4,831,000 um2, which dies of 631 and 633 rows fail.
     - sign-off's goal on ``die_area_um2`` in both configurations; the
       floorplan check of the starting utilization, 44.0% within 0.1 point,
       seen failing on release 2.0's core (45.91%)
   * - DR-27
     - The 57.04 um of new width lands east of where the central channel
       meets the east field and adds no track across the channel's east
       mouth, where release 2.0's global route overflowed.
     - serious
     - The 13 new rows are split between the central channel and the south
       strip by the place and direction of release 2.0's 20 overflowing
       edges, and the split is judged at global route. All 13 went to the
       channel: with 13, 8 and 5 of them there the first global route
       overflowed by 2, 28 and 47 tracks.
     - run 93 of the layout record, with the congestion maps of release 2.0
       and 2.1; the aim of no overflow on both layouts (runs 94 to 99, not
       met, listed as open)
   * - DR-28
     - The plan's first floorplan puts the drift unit and tables west of the
       macros, against the specification and every layout since release 1.0.
     - minor
     - The specification's placement stands: the tables, register port and
       vote sequencer are held to the south field, derived from the macros.
     - the placed picture and the floorplan check's fields item
   * - DR-29
     - With the rows below the channel, the paths from the south field and
       the clock trunk from ``clk`` grow as well, by up to 92.4 um, and the
       hit pins move north.
     - minor
     - The bound is 92.4 um. The placed report lists the paths that grow
       against release 2.0's, and the integration notes give every pin's
       move.
     - the placed report of run 99 against release 2.0's placement; the pin
       table of the integration notes
   * - DR-30
     - The plan gave the overflow before the macro field moved west as 31
       tracks, where the same RTL in place gave 91.
     - minor
     - The figures are corrected (91 in run 80 against 2,483 in run 82).
     - none needed
   * - DR-31
     - A table of pin positions made from the two abstracts cannot be rebuilt
       from a clean checkout, which builds only its own abstract.
     - minor
     - The pin script writes the table from both outlines, release 2.0's kept
       as settings.
     - the own check ``pin-table-doc``, which rebuilds the table in every
       ``make signoff`` and compares it with the committed one
