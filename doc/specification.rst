Kasos-TPG specification
=======================

Kasos-TPG finds straight track stubs in the hits of one drift-tube chamber
station. Hits enter on the west edge, are voted into eight Hough histograms
held in eight SRAM macros, and the best peaks are fitted and leave on the east
edge as 64-bit stubs, exactly 350 cycles (plus the stub slot) after their frame
began. The block runs on one 80.16 MHz clock (``clk``, 12.475 ns), two cycles
per bunch crossing, so a frame of 64 crossings is 128 cycles. A slow register
port on its own asynchronous 20 MHz clock (``reg_clk``) loads the tables and
reads the counters. It is built flat as one level, ``kasos_tpg``, in sky130hd
with eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros.

This document is the plan the RTL, the reference model (``model/``) and the
testbench are built from. Ports, registers and the rules you can observe at
them are in the Kasos-TPG interface specification. Where the two
seem to differ, the interface specification binds.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Planned cells
   * - Hit input
     - ``kasos_hit_input``
     - checks the hit format, keeps the frame phase, accepts at most eight
       hits a frame, announces frame starts and closes
     - 1,500
   * - Vote sequencer and drift unit
     - ``kasos_vote_sequencer``, ``kasos_drift_unit``
     - queues hits and closes (16 entries), evaluates each hit once for each
       of the eight time-zero hypotheses, drives the broadcast bus
     - 2,500
   * - Geometry
     - ``kasos_geometry``
     - wire position and slope-row offset of each vote
     - 2,500
   * - Vote bank (8)
     - ``kasos_vote_bank``, ``kasos_vote_ram``
     - read-modify-write of one 4-bit bin a cycle, forwarding, written-word
       masks, peak tracker, two-entry peak hold
     - 8 x 1,300
   * - Frame buffer
     - ``kasos_frame_buffer``
     - three frame slots of eight hits with their eight distances
     - 5,000
   * - Selector
     - ``kasos_selector``
     - picks candidates over the eight banks at cycle S
     - 800
   * - Fit engine (``FIT_ENGINES``, 1 to 3, default 2)
     - ``kasos_fit_engine``, ``kasos_reciprocal``
     - gathers a candidate's hits, resolves their sides and solves the
       least-squares fit
     - 2 x 7,500
   * - Frame schedule and stub output
     - ``kasos_frame_schedule``, ``kasos_stub_output``
     - fixed events of each frame, stub slots
     - 400
   * - Register port
     - ``kasos_reg_port``, ``kasos_regfile``
     - handshake on ``reg_clk``, crossing into ``clk``, register map,
       counters, tables
     - 1,800
   * - Clocking and test
     - ``kasos_clock_gate``, ``kasos_sync``, ``kasos_reset_sync``
     - clock gates, synchronizers, reset synchronizers
     - 500

A hit is accepted in the cycle it arrives and written into the frame buffer.
It then waits in the hit queue of the vote sequencer. While the hit ahead of
it votes, the drift unit evaluates it for the eight hypotheses, one a cycle,
and stores the eight distances in the frame buffer and in the sequencer. The
hit then takes 16 vote cycles: the left and the right position in each of the
eight slope rows, in the order row 0 left, row 0 right, row 1 left, and so on
to row 7 right. In every vote cycle the geometry unit adds the wire position
and the row's offset, and the broadcast bus carries the result with the eight
distances to all eight banks, which work in lockstep on the same hit. Each bank
adds or subtracts its own distance, forms the bin and counts it in its SRAM.

Eight hits take 128 vote cycles, which is the whole frame, so the vote path
runs at full load with no spare cycle. A frame close therefore takes no vote
cycle. It is queued in order behind the frame's last accepted hit, rides on
that hit's last vote, or is issued alone in a cycle without a vote when the
frame had no hit or its hits have already voted.

Number formats
--------------

Every quantity is an integer. Shifts to the right round towards minus
infinity, as an arithmetic shift does.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width and unit
   * - Drift time ``t``
     - 10 bits unsigned, 1/16 crossing (a time unit, 1.5625 ns)
   * - Corrected time ``tc = t - 128 k`` for hypothesis ``k`` (0 to 7)
     - signed, time units
   * - Drift distance ``d``
     - 8 bits unsigned, position units
   * - Position ``x``
     - signed, position units; a wire pitch is 256 units
   * - Intercept ``u = x + ROW_OFFSET[s][l]``
     - signed; in range when 0 to 65535
   * - Bin ``b = u >> 10``
     - 6 bits, 64 bins of 1024 units (four wire pitches)
   * - Fine intercept ``u' = u & 1023``
     - 10 bits unsigned
   * - Layer height ``z``
     - the layer number, 0 to 7

Hit and stub words
------------------

A hit word carries the drift time in bits 9:0, counted in time units from the
frame's first crossing, the layer in bits 12:10 and the wire in bits 20:13.
Bits 31:21 are reserved and must be zero.

.. list-table:: Stub word
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 63:56
     - frame number
     - 8 bits, frames counted from the first frame after reset
   * - 55:53
     - hypothesis ``k``
     - time-zero at crossing ``8 k``
   * - 52:50
     - slope row ``s``
     -
   * - 49:44
     - bin ``b``
     -
   * - 43:40
     - hits used in the fit
     - 3 to 8
   * - 39:24
     - position ``a``: fine intercept at layer 0
     - signed, 4 fractional bits (units of 1/16 position unit), saturated
   * - 23:12
     - slope ``m``: change of fine intercept per layer
     - signed, 4 fractional bits, saturated
   * - 11:0
     - time-zero ``t0``
     - signed, time units from the frame's first crossing, saturated

The position and slope are measured in the coordinates of the candidate's slope
row: ``u'`` at layer ``z`` is ``a + m z``. The segment correlator turns them
into chamber coordinates with the same ``ROW_OFFSET`` and ``LAYER_STAGGER``
tables that the block uses.

Drift relation
--------------

The drift unit is the piecewise-linear function unit described in "Design and
Implementation of a High Speed and Low Cost Hybrid FPS/LNS Processor Using
FPGA", section 6.5 (The FLC Unit): the leading input bits select a segment whose
offset and slope come from tables, and one narrow multiply of the remaining
bits by the slope gives the fine part. Here the table has 32 segments of 16
time units and is loaded through the register port (``DRIFT_TABLE``, one
register a segment holding its slope in bits 15:8 and its offset in bits 7:0,
so that a segment never mixes old and new values).

For hypothesis ``k`` the corrected time is ``tc = t - 128 k``. The hypothesis
is valid for the hit when ``0 <= tc < MAX_DRIFT_TIME``; otherwise that bank
gets no vote from the hit, although the vote cycles are still spent. For a
valid ``tc``, with ``seg = tc[8:4]`` and ``frac = tc[3:0]``::

    d = min(255, offset[seg] + ((slope[seg] * frac) >> 4))

Voting
------

For hit ``(t, l, w)``, hypothesis ``k`` with distance ``d``, slope row ``s`` and
side ``sigma`` (-1 left, +1 right)::

    x = 256 w + LAYER_STAGGER[l] + sigma d
    u = x + ROW_OFFSET[8 s + l]

The vote counts bin ``b = u >> 10`` in row ``s`` when ``0 <= u <= 65535``. A vote
out of range still takes its cycle. When the right vote of a row falls in the
same bin as the left vote of the same hit and row, it is suppressed and counts
nothing, so that a hit near its wire counts once per row. A bin therefore
counts at most once per hit, at most eight in a frame, and its 4-bit count
never overflows.

A bank's SRAM word address is ``{page, s, b[5:3]}``, with the page equal to
the frame number modulo 4, and the nibble within the word is ``b[2:0]``
(nibble ``i`` in bits ``4i+3:4i``). Port 1 reads and port 0 writes. Both ports
are clocked by ``clk``; the macro registers its inputs at the rising edge,
reads and writes in the second half of the cycle, and gives read data after the
falling edge.

The vote loop of each bank runs as follows.

1. The vote's word address is registered into port 1 at a rising edge (the
   read cycle).
2. In the read cycle the address is compared with that of the vote ahead of
   it, and the frame's written-word mask bit is looked up and set.
3. The word forwarded from write stage 1 when the addresses match, else zero
   when the mask bit was clear, else the read data, goes to eight 4-bit
   incrementers. The nibble of the bin selects which result
   replaces its nibble, and the word is registered as write stage 1.
4. Write stage 1 drives port 0 with the whole word (all four bytes of
   ``wmask0``), which the macro registers at the next rising edge.
5. The peak tracker takes the bin and its new count from write stage 1.

Only adjacent votes (left and right of one row) can share a word. Votes two
apart lie in different rows, so a read never meets a write of the same
address in one cycle, which the macro does not define, and one forwarding
source is enough. An assertion in the bank checks this.

Each bank keeps two written-word masks of 64 bits, one for even and one for
odd frames. A vote's bit is set in its read cycle. At each frame's close, the
mask that the next frame uses is cleared. Because closes pass the banks in
order with the hits, no vote of the next frame has been read by then. A page
is therefore logically empty whenever it is reused, and counts left in the
macro from four frames earlier are never read. The macro is never cleared by
writes, since at full load the write port is busy every cycle.

Peak tracker and hold
---------------------

The tracker of a bank keeps the two highest (count, row, bin) pairs of the
current frame, in order. For each counted vote:

- a bin already held gets its new count in place, and moves ahead only if its
  count now exceeds that of the pair ahead of it;
- any other bin replaces the second pair only if its count exceeds the second
  pair's count (an empty pair counts 0), and then moves ahead of the first
  pair only if it also exceeds the first pair's count.

On equal counts the pair that reached the count first therefore stays ahead.
At the frame's close the two pairs move into the hold entry of the frame's
parity, and the tracker is cleared. Two hold entries are needed because a
light frame can close before the frame ahead of it has been selected.

Candidate selection
-------------------

At cycle S = 280 of each frame the selector reads and clears the eight banks'
hold entries of that frame's parity. A pair is a candidate when its count is
at least ``max(VOTE_THRESHOLD, 1)``. Candidates are ranked by count, highest
first, then by bank number, lowest first, then by their order in the tracker.
The selector walks the ranking and takes a candidate unless its bin lies
within one bin (``|b - b_taken| <= 1``) of a candidate already taken, in any
bank and row, until ``FIT_ENGINES`` are taken. The e-th candidate taken goes to
fit engine e. The exclusion keeps two engines from fitting one track, whose
left and right positions and neighbouring hypotheses give several peaks close
together.

Fit
---

The engine reads the frame's hits from the frame buffer in acceptance order.
For candidate ``(k, s, b)`` a hit is gathered when hypothesis ``k`` is valid
for it and its left or its right intercept in row ``s`` falls in bin ``b``.
Positions in the fit are taken from the start of the bin, ``v = u - 1024 b``,
so a gathered hit ``i`` keeps its layer ``z_i``, its wire position ``w_i`` (the
intercept of the wire itself, ``256 w + STAGGER + ROW_OFFSET - 1024 b``), its
distance ``d_i`` and which of its sides fall in the bin. A hit with one side in
the bin takes that side. A hit with both sides in the bin is ambiguous, and its
side is resolved from the candidate's own hits before the fit.

A fit needs at least three gathered hits in at least two layers; otherwise the
candidate gives no stub and ``FIT_REJECTED`` counts it.

Side resolution
~~~~~~~~~~~~~~~

The ambiguous hits are resolved in two steps, each against the least-squares
line over the layers through a set of positions ``x_i``, which is formed
without a division::

    N = number of hits, Z = sum z_i, ZZ = sum z_i^2, D = N ZZ - Z^2
    X = sum x_i, ZX = sum z_i x_i
    P0 = ZZ X - Z ZX, P1 = N ZX - Z X
    line at layer z = (P0 + P1 z) / D

``D`` is positive for three hits in two layers. For each ambiguous hit the
engine forms the test ``t_i = P0 + P1 z_i - D w_i``, which has the sign of the
line's distance from the wire at the hit's layer.

1. The first line is fitted to the wires of all gathered hits (``x_i = w_i``).
   An ambiguous hit takes the right side when ``t_i > 0`` and the left side
   when ``t_i <= 0``.
2. The second line is fitted to the positions chosen in step 1 (``x_i = w_i -
   d_i`` on the left, ``w_i + d_i`` on the right, the hits with one side in the
   bin included). An ambiguous hit takes the right side when ``t_i > 0``, the
   left side when ``t_i < 0``, and keeps its step-1 side when ``t_i = 0``.

The wire positions do not depend on the drift distances, so a wrong time-zero
hypothesis does not move the first line. A tie arises whenever the wires lie on
a line, for example for a hit alone in its layer when the hits lie in two
layers. Note that the second line passes close to a hit's own chosen position
when the hit weighs heavily in the fit (exactly through it for a hit alone in
its layer among two layers), so step 2 seldom overturns such a hit's step-1
side.

Least-squares fit
~~~~~~~~~~~~~~~~~

A gathered hit then gives ``z`` (its layer), ``sigma`` (its side after step 2)
and ``y = w + sigma d``. The engine forms the sums ``N``, ``Z``, ``Q = sum
sigma``, ``ZZ``, ``ZQ = sum z sigma``, ``Y = sum y``, ``ZY = sum z y`` and ``QY
= sum sigma y``, and the normal equations ``A p = r`` with::

    A = | N   Z   Q  |     r = | Y  |
        | Z   ZZ  ZQ |         | ZY |
        | Q   ZQ  N  |         | QY |

The unknowns are the fine intercept at layer 0, the slope and ``c``, the
position shift that a time-zero correction causes. When every gathered hit
lies on the same side of its wire, ``c`` cannot be told from the intercept, so
the third row and column become ``0, 0, 1`` and ``r[2] = 0``: only position and
slope are fitted, and time-zero stays at the hypothesis.

With the cofactors of the symmetric matrix::

    C00 = A11 A22 - A12^2    C01 = A02 A12 - A01 A22   C02 = A01 A12 - A02 A11
    C11 = A00 A22 - A02^2    C12 = A01 A02 - A00 A12   C22 = A00 A11 - A01^2
    det = A00 C00 + A01 C01 + A02 C02
    n0  = C00 r0 + C01 r1 + C02 r2
    n1  = C01 r0 + C11 r1 + C12 r2
    n2  = C02 r0 + C12 r1 + C22 r2

``C22`` equals ``D`` in both forms of the matrix. ``det`` is never negative. A
zero determinant gives no stub and is counted in ``FIT_SINGULAR``. Otherwise
the reciprocal of ``det`` comes from a second piecewise-linear unit, with 32
segments over a mantissa in [1, 2) (the same method as the drift relation, with
a fixed table)::

    p    = floor(log2(det))                 # 0 to 14
    mt   = det << (14 - p)                  # 16384 to 32767
    i    = mt[13:9]
    f    = mt[8:0]
    R[j] = (2^21 + (32 + j) / 2) / (32 + j)  # integer division, j = 0 to 32
    rcp  = R[i] - (((R[i] - R[i+1]) * f) >> 9)
    qj   = (nj * rcp) >> (12 + p)          # j = 0, 1, 2

``q0`` is the position and ``q1`` the slope, both with four fractional bits.
The time-zero correction in time units is ``delta = (q2 * TZERO_SCALE) >> 12``,
where ``TZERO_SCALE`` is the inverse drift velocity in time units per position
unit with eight fractional bits, and ``t0 = 128 k + delta``. The position,
slope and time-zero are saturated to the widths of their stub fields.

Bounds
~~~~~~

Every quantity below is an integer whose range follows from the bin width
(1024), the largest distance (255) and at most eight hits in layers 0 to 7. The
reference model checks each bound on every fit it makes.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
     - Width
   * - ``w_i``
     - -255 to 1,278
     - 12 bits signed
   * - ``D``
     - 1 to 784 (four hits in layer 0 and four in layer 7)
     - 10 bits unsigned
   * - ``D w_i``
     - -199,920 to 1,001,952
     - 21 bits signed
   * - step 1 ``X``, ``ZX``
     - -2,040 to 10,224, and -14,280 to 71,568
     - 15 and 18 bits signed
   * - step 1 ``P0``, ``P1``
     - magnitude at most 4,807,488 and 686,784
     - 24 and 21 bits signed
   * - step 2 ``X``, ``ZX``
     - 0 to 8,184, and 0 to 57,288
     - 14 and 17 bits signed
   * - step 2 ``P0``, ``P1``
     - magnitude at most 3,208,128 and 458,304
     - 23 and 20 bits signed
   * - test ``t_i``, both steps
     - magnitude at most 3,835,961
     - 23 bits signed
   * - ``N``, ``ZZ``, ``Y``, ``ZY``
     - at most 8, 392, 8,184 and 57,288
     - 4, 9, 13 and 16 bits unsigned
   * - cofactors, ``det``, ``nj``
     - ``det`` at most 25,088
     - 14 bits signed, 15 bits unsigned, 32 bits signed

The bound on ``t_i`` needs one step of argument. The line's value at a hit's
own layer is a weighted sum of the positions whose weights are a row of the
fit's hat matrix, and the squares of such a row sum to at most 1, so the
weights' magnitudes sum to at most the square root of 8. Hence ``|P0 + P1 z_i|``
is at most ``2.83 D max|x|``, which is 2,834,009 in step 1, and ``t_i`` fits 23
bits. The engine forms ``P0 + P1 z_i`` and ``t_i`` in 24-bit two's complement,
which is exact because the result fits. ``P1 z_i`` is formed by shifts and
adds, since ``z_i`` has three bits.

Engine schedule
~~~~~~~~~~~~~~~

The selector hands a candidate to its engine at cycle 287 of the frame. Engine
step ``j`` is cycle ``287 + j``, and the schedule is the same for every
candidate. The engine has one 17-bit by 18-bit multiplier with an accumulator
(a product issued in step ``j`` is in the accumulator at the end of step ``j +
1``, so a sum of products issued from step ``j`` is taken at step ``j + 2``
after the last) and a second 11-bit by 12-bit signed multiplier whose product is
registered in the step it is issued. The engine keeps its gathered hits in a
store of eight entries, and tests four entries a step, the lower four in the
first step of each test and the upper four in the next.

.. list-table:: Engine schedule
   :header-rows: 1

   * - Steps
     - Main multiplier
     - Second multiplier and other work
   * - 1 to 8
     -
     - read hits 0 to 7 from the frame buffer
   * - 3 to 10
     -
     - gather a hit, write the store, add to ``N``, ``Z``, ``ZZ``, ``D`` and
       the step-1 ``X``, ``ZX``
   * - 11
     - ``ZZ X``
     - reject the fit (``FIT_REJECTED``) or go on; ``D w_0``
   * - 12 to 14
     - ``- Z ZX``, ``N ZX``, ``- Z X``; take step-1 ``P0`` at 14
     - ``D w_1`` to ``D w_3``
   * - 15 to 18
     - take step-1 ``P1`` at 16
     - ``D w_4`` to ``D w_7``
   * - 19 and 20
     -
     - step 1 for entries 0 to 3, then 4 to 7
   * - 21
     -
     - sum the positions chosen in step 1 into the step-2 ``X`` and ``ZX``
   * - 22 to 27
     - ``ZZ X``, ``- Z ZX``, ``N ZX``, ``- Z X``; take step-2 ``P0`` at 25 and
       ``P1`` at 27
     -
   * - 28 and 29
     -
     - step 2 for entries 0 to 3, then 4 to 7
   * - 30
     -
     - form ``Q``, ``ZQ``, ``Y``, ``ZY`` and the one-sided flag
   * - 31 to 36
     - ``C02``, ``C11``, ``C12``, taken at 34, 36 and 38
     - ``C00`` (31 and 32, taken at 33) and ``C01`` (33 and 34, taken at 35);
       ``QY`` one entry a step, from 31 to 38
   * - 37 to 39
     - ``det``, taken at 41
     -
   * - 40 to 48
     - ``n2``, ``n0``, ``n1``, taken at 44, 47 and 50
     - the reciprocal of ``det`` (the singular check at 42)
   * - 49 to 54
     - ``q2``, ``q0``, ``q1`` with the reciprocal, taken at 52, 54 and 56
     -
   * - 55 and 56
     - ``delta`` from ``q2`` and ``TZERO_SCALE``, taken at 58
     - the result is held from cycle 346

The engine's result must be ready by cycle 346, ``RESULT_CYCLE``, which the
last step meets exactly. An assertion in every engine checks that no fit is
still running then. The stub latency ``L`` is 350 cycles, and the last stub
slot leaves at ``L + FIT_ENGINES - 1``, which must not pass cycle 352. The RTL
checks this at elaboration and the model when it is built, so three engines
are the most that the schedule allows.

Frame phase and schedule
------------------------

Cycles of a frame count from its first cycle, cycle 0, in which ``hit_sof`` is
sampled high or in which the free-running phase starts the frame. After reset
the block waits for the first ``hit_sof``, and from then a new frame starts
every 128 cycles. A ``hit_sof`` in any other cycle is misplaced: it sets the
sticky ``SOF_ERROR`` status bit, counts in ``SOF_ERRORS``, and changes nothing
else. The phase is realigned only by a reset or by the ``RESYNC`` command,
which lets the current frame end at its normal end and then waits for the
next ``hit_sof``. A resynchronization therefore only lengthens the gap between
frames, and frame starts are never less than 128 cycles apart.

Each frame has a frame number (8 bits, counting frames since reset), a page
(frame number modulo 4), a parity (its bit 0) and a frame-buffer slot from a
separate modulo-3 counter, so that frames 255 and 0 never share a slot.
``ENABLE`` is sampled in cycle 0 of each frame and holds for the whole frame.

.. list-table:: Fixed events of a frame
   :header-rows: 1

   * - Event
     - Cycle
   * - last hit of the frame is sampled
     - 127
   * - last vote of the frame is written, at worst
     - about 266
   * - selector reads the hold entries (S)
     - 280
   * - fit engines finish, and hold their results
     - 346
   * - stub slot e is sampled at the port (L + e)
     - 350 + e

The worst vote case is a frame whose eight hits come in cycles 0 to 7 behind a
frame whose eight hits came in cycles 120 to 127: the queue then holds up to 15
hits, and the last vote is written about 266 cycles after the later frame
began. An assertion in each bank checks that every close arrives before cycle
S of its frame. Every later step runs on the fixed schedule, so these events
are exactly 128 cycles apart for consecutive frames, each engine holds at most
one result, and the frame buffer needs three slots: frame f's hits are read
until cycle 346 and frame f+3 writes its first hit at cycle 384 or later.

Resets and modes
----------------

Each clock domain has its own active-low reset, ``rst_n`` for ``clk`` and
``reg_rst_n`` for ``reg_clk``. Each is asserted asynchronously and released
through a two-flop synchronizer. The register port takes each synchronized
reset through a further two-flop synchronizer, so that its access enable and
the request that it takes, which decide state that the resets keep, change
only at clock edges. In ``test_mode`` the synchronizers are
bypassed, so that the tester controls the resets and shifting never resets a
flop. What each reset clears, and its minimum length, is in the interface
specification.

The two modes are ``func`` (``scan_en`` and ``test_mode`` low) and ``shift``
(both high). Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind the
``kasos_clock_gate`` wrapper with the test enable on ``scan_en``. They gate
each vote bank, each fit engine, each table and the fit engines' rows of
offsets. A table's gate opens only while that table is written, and each word
loads through its flip-flops' enable. The tables' readers are cut by bit, so
the bits of one word are placed far apart, and a gate per word would give each
word a gated branch across the whole field. Chains 0 to 7
hold the ``clk`` flip-flops, balanced within one flop, and chain 8 holds the
``reg_clk`` flip-flops.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 12.475 ns
     - 50 ns
     - 0.37 ns
     - 0.05 ns
   * - ``reg_clk``
     - 50 ns
     - 50 ns
     - 1.5 ns
     - 0.05 ns

The clocks are asynchronous in every mode. Paths between them are the
register port's request and acknowledge levels, which pass through
synchronizers, and the address, data and read data, which cross as qualified
data while they are held. Both kinds are bounded by a maximum delay of 12 ns
(one ``clk`` period less the uncertainty) without clock latency.

The vote loop sets the clock. The macro's read data follows the falling edge
by 0.34 to 0.48 ns in its typical-only view; at the slow corner it is budgeted
at twice that, about 1 ns, so the data is ready about 7.2 ns into the cycle.
That leaves about 5 ns for the forwarding select, the incrementer, the nibble
select and write stage 1, against 2.5 to 3 ns of logic. The loop must
therefore sit beside the macro's read edge.

Floorplan
---------

The starting utilization is the synthesized standard-cell area with scan plus
the macro area, over the core area, and is 44%. The outline is rectangular,
about 1.6:1 with its long side west to east, and is fixed at RTL freeze from
the measured area. With the planned 36,000 cells at about 13 um2 each and
1.526 mm2 of macros, the core is about (0.47 + 1.53) / 0.44 = 4.5 mm2, or about
2,690 x 1,680 um. At RTL freeze synthesis measured 415,929 um2 of standard
cells, and scan adds 56,743 um2, so the core is fixed at 2,695.60 x 1,683.68 um
(1.60:1), which the flow's settings hold.

The eight macros form two rows of four. The lower row is placed as drawn
(R0) and the upper row mirrored top to bottom (MX), so that every read edge
faces the central channel between the rows. That channel, about 245 um high,
holds the eight vote loops beside their macros and the broadcast bus from west
to east. The write edges face the north and south strips, and the side
channels between the columns (60 um or more) carry each macro's side pins and
write path. The hit input sits in a field west of the macros, and the fit
engines, frame buffer, selector and stub output in a field east of them,
beside the stub pins. The tables, the register port and the vote sequencer
with the drift unit sit in a field in the south strip, beside the register
pins, so the macro field stands north of the core's middle: the south strip
is about 440 um high and the north strip, which holds only the upper row's
write edges, about 200 um. Each fit engine takes only the eight offsets of
its candidate's row from the tables, selected and registered beside them when
the candidate starts, so that 128 wires from flip-flops rather than the whole
table cross the die to each engine. The broadcast bus has a pipeline register
at the entry to the macro field and one midway, and both are counted in the
vote latency. The midway register's field starts at the side channel between
the second and third columns and reaches east, because each macro's read port
pins end at its east corner, where its vote loop sits.

The macros' address and mask pins carry a 0.04 ns slew limit in their
typical-only view that no sky130hd cell meets at the slow corner. Each such pin
is driven by a strong cell placed beside it, the SDC bounds their slew, and the
floorplan keeps sites for these drivers on the side channels (``addr0`` and
``addr1[3:1]``) and the write-edge strips (``addr1[7:4]``).

Signals use met1 to met4. The power grid uses met1 rails, met4 straps over the
standard cells, and met5 straps across the whole block that reach the macros'
met4 supply pins; the supply enters at both ends of every met5 strap, on the
west and east edges. Static IR drop is judged at the typical corner with 10 mW
for each macro and must stay within 3% per rail (54 mV). Fed from both ends,
1.6 um met5 straps every 180 um drop 51 to 65 mV, so the met5 straps get about
2% coverage per net (3.2 um at that pitch).

Kit update
----------

After sign-off a late kit release bans the x1 AOI and OAI cells of four or more
inputs, the ``dlygate4sd`` family and ``clkbuf_1``, and raises wire capacitance
by 10% on met1 to met3 and 6% on met4 and met5. It lands as an ECO on the frozen
routed database that changes at most 10% of instances and moves no macro, pin
or outline. Three things are designed in from the first layout: setup slack at
the slow corner that covers the added capacitance, room beside cells for
wider replacements, and a count of the banned cells at every synthesis and
layout, held below 6% of instances.

The ECO replaces each banned cell by its x2 twin, which has the same pins, in
the free sites kept beside it, and repairs slew, setup and hold on wires
extracted with the updated rules. Synthesis never uses ``a222oi_1``, the one
banned cell without a twin, nor the delay cells and ``clkbuf_1``, which no
layout step adds. The ECO is signed off with the updated Liberty, from which
the banned cells are removed, and the updated extraction rules, against the
same limits and with the frozen database as its start.
