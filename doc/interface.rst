Kasos-TPG interface
===================

This is what you see at the ports and registers of ``kasos_tpg``. It is
written so that the block can be verified from it. The number formats, the
vote and the fit are defined in the specification (doc/specification.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - main clock, 80.16 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - reset of the ``clk`` domain, active low
   * - ``hit_valid``
     - in
     - 1
     - ``clk``
     - west
     - a hit is on ``hit_data``
   * - ``hit_sof``
     - in
     - 1
     - ``clk``
     - west
     - first cycle of a frame
   * - ``hit_data``
     - in
     - 32
     - ``clk``
     - west
     - hit word
   * - ``stub_valid``
     - out
     - 1
     - ``clk``
     - east
     - a stub is on ``stub_data``
   * - ``stub_data``
     - out
     - 64
     - ``clk``
     - east
     - stub word; zero while ``stub_valid`` is low
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     - register port clock, 20 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - south
     - reset of the ``reg_clk`` domain, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - south
     - request level
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - south
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - south
     - register address
   * - ``reg_wdata``
     - in
     - 16
     - ``reg_clk``
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - south
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 16
     - ``reg_clk``
     - south
     - read data while ``reg_ack`` is high after a read, zero otherwise
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static in func
     - south
     - scan shift enable, test enable of the clock gates
   * - ``scan_in``
     - in
     - 9
     - per chain
     - south
     - chain inputs; chains 0 to 7 on ``clk``, chain 8 on ``reg_clk``
   * - ``scan_out``
     - out
     - 9
     - per chain
     - south
     - chain outputs; tied low in the RTL until the chains are stitched

All outputs leave from flip-flops. Inputs are sampled at the rising edge of
their clock.

Hit input
---------

In each cycle in which ``hit_valid`` is high, ``hit_data`` holds one hit. A
cycle in which ``hit_sof`` is high starts a frame when the block is waiting
for one (after reset or after a ``RESYNC``), and is expected at each frame's
first cycle afterwards. A hit sampled in the same cycle as the ``hit_sof`` that
starts a frame belongs to that frame.

Each sampled hit is treated by the first rule that applies:

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
     - Counter
   * - no frame is running (before the first ``hit_sof``, or after a
       resynchronized frame has ended), or the frame's ``ENABLE`` was low
     - dropped
     - ``DROP_IDLE``
   * - a reserved bit (31:21) is set
     - dropped, and it does not count towards the frame's eight
     - ``DROP_FORMAT``
   * - the frame has already accepted eight hits
     - dropped
     - ``DROP_OVERFLOW``
   * - otherwise
     - accepted and voted
     - ``HITS_ACCEPTED``

A ``hit_sof`` while a frame runs, in any cycle but the frame's first, is
misplaced. It sets ``STATUS.SOF_ERROR`` and counts in ``SOF_ERRORS``. The frame
phase, and any hit in that cycle, are treated as if ``hit_sof`` were low.

Stub output
-----------

If ``hit_sof`` for a frame is sampled at rising edge ``n`` (or the free-running
phase starts the frame there), stub slot ``e`` of that frame (``e`` from 0 to
``FIT_ENGINES - 1``) is on the port at rising edge ``n + 350 + e``. In that cycle
``stub_valid`` is high when fit engine ``e`` made a stub for the frame, and
``stub_data`` holds it. In every other cycle ``stub_valid`` is low and
``stub_data`` is zero. The latency is identical for every frame, and the
largest is 350 + ``FIT_ENGINES`` - 1 cycles, at most 352.

Register port
-------------

A transfer is a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` valid, and holds them
until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high after a
read. The host then drops ``reg_req``, and ``reg_ack`` falls. A new request is
taken only after ``reg_ack`` has fallen. The block captures ``reg_we``,
``reg_addr`` and ``reg_wdata`` when it accepts the request, so later changes
have no effect on that transfer. The access itself takes place in one ``clk``
cycle, after the block accepts the request and before ``reg_ack`` rises, and a
transfer takes about 10 ``reg_clk`` cycles.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - R
     - 0x4B54
     - block identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000
     - bit 0 ``ENABLE``; bit 1 ``RESYNC`` (write 1 to resynchronize, reads 0)
   * - 0x02
     - ``STATUS``
     - R, W1C
     - 0x0000
     - bit 0 ``ALIGNED``; bit 1 ``SOF_ERROR`` (sticky, write 1 to clear); bit 2
       ``BUSY``; bit 3 ``RESYNC_PENDING``
   * - 0x03
     - ``VOTE_THRESHOLD``
     - RW
     - 0x0003
     - bits 3:0, least count of a candidate
   * - 0x04
     - ``MAX_DRIFT_TIME``
     - RW
     - 0x01FF
     - bits 8:0, corrected times at or above it give no vote
   * - 0x05
     - ``TZERO_SCALE``
     - RW
     - 0x0200
     - unsigned, time units per position unit, 8 fractional bits
   * - 0x06
     - ``CONFIG``
     - R
     - ``FIT_ENGINES``
     - bits 1:0, number of fit engines
   * - 0x10
     - ``HITS_ACCEPTED``
     - R, W clears
     - 0
     - hits accepted
   * - 0x11
     - ``DROP_IDLE``
     - R, W clears
     - 0
     - hits dropped with no frame running or the frame disabled
   * - 0x12
     - ``DROP_FORMAT``
     - R, W clears
     - 0
     - hits dropped for a reserved bit
   * - 0x13
     - ``DROP_OVERFLOW``
     - R, W clears
     - 0
     - hits dropped beyond the eighth of a frame
   * - 0x14
     - ``SOF_ERRORS``
     - R, W clears
     - 0
     - misplaced ``hit_sof``
   * - 0x15
     - ``STUBS_SENT``
     - R, W clears
     - 0
     - stubs with ``stub_valid`` high
   * - 0x16
     - ``FIT_REJECTED``
     - R, W clears
     - 0
     - candidates with fewer than three hits or one layer
   * - 0x17
     - ``FIT_SINGULAR``
     - R, W clears
     - 0
     - candidates with a zero determinant
   * - 0x18
     - ``FRAMES``
     - R, W clears
     - 0
     - frames started
   * - 0x20 to 0x3F
     - ``DRIFT_TABLE[j]``
     - RW
     - kept
     - segment ``j``: unsigned slope in bits 15:8, unsigned offset in bits 7:0
   * - 0x40 to 0x47
     - ``LAYER_STAGGER[l]``
     - RW
     - kept
     - bits 7:0 unsigned, position of layer ``l``'s wire 0
   * - 0x80 to 0xBF
     - ``ROW_OFFSET[8 s + l]``
     - RW
     - kept
     - bits 15:0 signed, offset of layer ``l`` in slope row ``s``

Counters are 16 bits and stop at 0xFFFF. Writing any value to a counter clears
it. Unused addresses read zero and ignore writes, and so do writes to read-only
registers. Bits outside a register's fields read zero. ``BUSY`` is high from
cycle 0 of every frame started with ``ENABLE`` high until that frame's last stub
slot has passed. ``ALIGNED`` is high while frames are running.
``RESYNC_PENDING`` is high from a ``RESYNC`` command written while frames run
until the ``hit_sof`` that starts the next frame. The tables keep their values
through both resets and are unknown after power-up, so you must load them before
you set ``ENABLE``.

Operation
---------

After reset, load ``DRIFT_TABLE``, ``LAYER_STAGGER`` and ``ROW_OFFSET``, set the
thresholds, and set ``ENABLE``. The first ``hit_sof`` then starts frame 0. To
change a table, clear ``ENABLE``, read ``STATUS`` until ``BUSY`` is low, write the
table and set ``ENABLE`` again. ``BUSY`` falls at most 128 + 347 cycles (about
6 us) after the write that clears ``ENABLE``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a counter increments in the cycle that a write clears it
     - the counter reads 0 afterwards; that increment is lost
   * - ``SOF_ERROR`` is set in the cycle that a write clears it
     - it stays set
   * - ``ENABLE`` is written during a frame
     - the change acts from the next frame's cycle 0
   * - a table, ``VOTE_THRESHOLD``, ``MAX_DRIFT_TIME`` or ``TZERO_SCALE`` is
       written while ``BUSY`` is high
     - the frames in flight may use old or new values, entry by entry; their
       stubs are not defined. Frames that start after the write use the new
       values. The block keeps its schedule
   * - ``RESYNC`` while a resynchronization is pending, or before the first
       ``hit_sof``
     - no further effect
   * - a ninth hit in a frame
     - dropped and counted in ``DROP_OVERFLOW``; the frame is otherwise
       unchanged
   * - misplaced ``hit_sof``
     - counted, sets ``SOF_ERROR``; no other effect
   * - ``reg_rst_n`` falls during a transfer
     - the transfer either takes effect whole, with the address and data the
       host gave, or not at all. ``reg_ack`` is low during the reset. A request
       still held when the reset ends is taken as a new request, once the
       ``clk`` side has dropped its acknowledge
   * - ``rst_n`` falls during a transfer
     - if the access has not yet been made, it is made at one of the first
       three rising ``clk`` edges after the fall, with the outcome that section
       Resets gives, or else after ``rst_n`` is released, and the transfer
       completes. If it has, the transfer completes with the data already
       captured. An access made in the first cycle after the reset ends acts on
       the reset values
   * - both resets together
     - every transfer in flight is abandoned; the host must start again

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n``
     - 4 ``clk`` cycles
     - the frame phase (the block waits for ``hit_sof``), the hit queue, every
       frame in flight and its stub slots, the written-word masks, trackers and
       peak holds, ``CONTROL``, ``STATUS``, the thresholds, ``TZERO_SCALE`` and
       the counters. An access already requested can still be made at the
       first three rising ``clk`` edges after ``rst_n`` falls. A table is then
       read or written whole, a write to a register that ``rst_n`` clears is
       lost, and a read of such a register returns an undefined value
     - the tables, the macro contents (which the cleared masks make unread),
       and the handshake levels of the register port, so that a transfer in
       flight completes once and only once
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - the ``reg_clk`` side of the register port. ``reg_ack`` and
       ``reg_rdata`` are low at once. Requests are still taken at the first
       three rising ``reg_clk`` edges after ``reg_rst_n`` falls, and from the
       fourth no request is passed on
     - every ``clk`` register

Each reset is released through a two-flop synchronizer, so the logic leaves
reset after the second rising edge of its clock that follows the rise of the
reset input. ``hit_valid`` and ``hit_sof`` sampled at those two edges are
ignored and not counted, and the first ones that count are sampled at the
third edge. The register port takes each reset through a second two-flop
synchronizer, so that its requests and accesses start and stop only at clock
edges. It makes no access before the fifth rising edge of ``clk`` after
``rst_n`` rises. A register request that is held high while ``reg_rst_n``
rises is taken at the fifth rising edge of ``reg_clk`` after it, or later
while the ``clk`` side still holds its acknowledge.

``rst_n`` must last 4 ``clk`` cycles so that the two-flop reset synchronizer
and the pipeline behind it are cleared. The ``clk`` side of the handshake
follows the request level, which the ``reg_clk`` side drops in its reset, so
both clocks must run while ``reg_rst_n`` is held low. ``reg_rst_n`` must last 4
``reg_clk`` cycles (200 ns, 16 ``clk`` cycles), which is longer than any
``clk``-side access already started and lets its acknowledge settle. When
you leave scan shift, hold both resets low while ``test_mode`` falls, since
shifting leaves the synchronizers and handshake flip-flops in arbitrary states.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (from the mean clock arrival at the registers)
   * - ``hit_*``
     - input delay 5.0 ns max, 0.0 ns min, against ``clk``
   * - ``stub_*``
     - output delay 6.2 ns max, 0.0 ns min, against ``clk``
   * - ``reg_*``
     - input and output delay 22 ns max, 0.0 ns min, against ``reg_clk``
   * - ``scan_*``, ``test_mode``, ``rst_n``
     - 40% of the clock period
