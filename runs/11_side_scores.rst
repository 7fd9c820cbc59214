Release 2.0: side resolution scores
===================================

Before the release 2.0 engine was written, the reference model scored both
side rules on the workload, the testbench's sustained run of 300 frames, against
the straight tracks that the case generator draws for it. The script is
``tests/score_sides.py`` (``python3 tests/score_sides.py``), run on the model
of commit 86eb138. It replays the generator with its seed, records each track
(position at layer 0, slope, time zero and its hits), fits every candidate
that the selector takes with the left rule of release 1.x and with the two-step
rule, and matches each stub to the track that owns most of its hits. A side is
scored for each gathered hit of that track whose two sides both fall in the
bin; a hit whose track crosses exactly at its wire is left out. Position and
time-zero errors are those of the stub against its track, in position units
and time units.

Results
-------

::

    fits                           rule      fits  ambig  step 1  correct  ties 1  ties 2  rms pos  rms t0
    every matched fit              left       348   1486       -    46.3%       -       -    152.3   149.9
    every matched fit              resolve    348   1486   83.2%    83.8%    8.3%    0.0%    118.1   138.3
    own hits only                  left       306   1318       -    46.1%       -       -    133.5   123.9
    own hits only                  resolve    306   1318   85.7%    86.3%    8.8%    0.0%     74.7    54.9
    own hits, time zero 128 k      left        33    145       -    48.3%       -       -     90.7    70.6
    own hits, time zero 128 k      resolve     33    145   88.3%    92.4%    9.7%    0.0%     74.9    54.9

"Own hits only" drops the 42 fits that gathered a noise hit or a hit of a
second track. "Time zero 128 k" keeps the fits whose hypothesis ``k`` is the
track's own time zero exactly. The ties are shares of the scored hits. The
new rule takes the share of correct sides from 46% to 84% over every fit, and
the time-zero error of the stubs on their own hits from 124 to 55 time units
RMS.

Against the plan's study
------------------------

The plan's study found 92 to 94% of sides correct with both steps, and 83%
with step 1 alone and 8% ties. The workload comes out lower, at 84 to 86%,
and step 2 adds less than half a point. Two causes were found in the model's
details.

First, most fits run at a hypothesis one below the track's time zero. Of 348
matched fits, 180 have a time zero exactly 128 units above ``128 k`` and only
47 equal it. The bins are 1024 units wide and every drift distance is at most
128 here, so neighbouring hypotheses collect the same hits into the same bin,
the counts tie, and the ranking takes the lower hypothesis. There every
distance is about 64 units (a quarter pitch) too large, which the fit's
time-zero term then corrects. The chosen positions of step 2 then lie about
64 units outside the track on each side, and its line follows the track less
closely than the study's. With the track's own hypothesis the two steps give
92.4% of sides correct, as the study did.

Second, step 2 seldom overturns a step-1 tie. Of the 116 hits that tied in
step 1 on fits of their own track, 57 took the wrong side (left) and step 2
mended 5 of them. A tied hit is typically alone in its layer or far from the
others, so it weighs heavily in the second line, and that line passes close
to its own step-1 position: exactly through it for a hit alone in its layer
among hits in two layers. The rule then keeps the step-1 side. A probe that
left each hit out of its own second line did worse (77.5% correct), since it
loses a point of an already short line, so it was not pursued.

Neither cause is a fault of the engine or the model, and the rule is kept as
the plan states it. The specification notes the second point.
