Stream sweeps: lag, holds after a fall of the width, drain time (c146834)
=========================================================================

Three statements of the interface specification (section Pixel stream) and
the specification (sections Alignment delay and Frame end and deadline
order) were not true of the RTL of 41768c6. The RTL meets the requirements
in each case, so the documents were changed to say what it does, and the
RTL, the constraints and the layout stay as they are. The figures come from
``make stream-sweeps``, which runs ``tests/unit/run_stream_sweeps.py`` on
the bench ``tests/unit/stream_tb.sv`` (tb/README.rst describes both).

Run
---

``make stream-sweeps NUM_CORES=14`` on a clean clone of c146834 (RTL of
41768c6), with build/ linked to an empty folder, alone on the machine
(15 cores, 47 GiB). It took 2,558 s and ended with::

    STREAM SWEEPS PASS: lag,fall,drain, 0 failures

``make stream-sweeps-bad NUM_CORES=14`` in the same clone took 24 s. The
script failed as it must, with five failures, the first::

    FAIL fall: held 58 cycles after the earlier frames left, over 50, in frame 1 (512 to 200) of 512 x 128, 200 x 128

A first run of the same sweeps at an uncommitted state of the script, which
checked every stream as if it had one fall, failed on two streams of
several falls (512, 504, then 488, and 512, 312, then 296). The documents'
third case of the holds and the script's check of it were changed to the
ones committed.

Before and after
----------------

================================ ================================= ======================================
Statement                        Documents before                  Measured, now in the documents
================================ ================================= ======================================
Lag on a stream of one geometry  does not grow from frame to frame grows by 98 to 381 cycles at widths 272
                                                                   to 480, within the first 1,024 rows,
                                                                   then stays constant; within a cycle
                                                                   at every other width
Input holds after the earlier    never later than eight cycles     first frame of a smaller width held up
frames have left the output                                        to 105 cycles later; after several
                                                                   falls, later frames too
Back end at the end of a frame   about 24 rows after the last beat 15.2 rows (W = 512) to 18.8 rows
                                                                   (W = 64) after the last beat
================================ ================================= ======================================

Lag
---

Frames of one geometry from an idle input, 2,560 rows at each of the heights
32, 40, 48, 56, 64, 96, 128, 256 and 512, at every width (513 geometries).
None was held. The lag grows at every width from 272 to 480 and at no other
(W = 80 gains one cycle inside its first frame)::

    FIGURE lag_growth widths 272 to 480, 98 to 381 cycles (largest at 416 x 32, 10471 to 10852), last growth in the frame ending at row 1024 (416 x 256)

The growth does not depend on the height. At 32 rows (first lag to settled
lag, in cycles): 272 7,015 to 7,158; 328 8,359 to 8,457; 384 9,703 to
10,054; 416 10,471 to 10,852; 480 12,009 to 12,361. The lag floor of a frame
start, 12 row pairs and 20 words of the luma delay, lies below the lag that
the schedule settles at for these widths, so the output waits for R0 a few
cycles at a time until the lag has risen to it.

Holds after a fall
------------------

13,512 streams: 11,172 with one fall (every pair of widths, at the heights
32 to 32, 32 to 128, 32 to 512, 128 to 128, 512 to 40 and 64 to 256, and
after 30 frames of 32 rows of the wider width), 1,940 with several falls
(512 x 32, then two frames of a width below 512, then four of a smaller one,
for every pair, and 400 random descents of three widths) and 400 random
streams of 16 to 22 frames with rises, falls and idle gaps. 1,730 first
frames after a fall were held more than eight cycles after the earlier
frames had left, 31 of them for 90 cycles or more::

    FIGURE fall_late_holds at most 105 cycles in the first frame after a fall, the last 898 cycles after the wider frame left (frame 1 of 480 x 512, 392 x 40)
    FIGURE fall_causes frames held late with each hold flag raised after the earlier frames left: luma 4, chroma 1726, table 0, waiting 4

The chroma buffer holds them. The narrower frame starts with the lag of the
wider one in cycles, which can be more than the chroma buffer holds in rows
of the narrower width, and each held cycle shortens the lag by one. The last
such cycle came 103,642 cycles after the wider frame had left, in a 296 x
512 frame after a 496 x 32 one. In streams with one fall no later frame was
held. In streams with several falls four later frames were::

    fall: frame 5 held 1 cycles after the earlier frames left (1 in all), in 512 x 32, 512 x 32, 312 x 128, 312 x 128, 296 x 128, 296 x 128, 296 x 128, 296 x 128
    fall: frame 5 held 48 cycles after the earlier frames left (64 in all), last frame held 64 cycles with 52 output waits, in 512 x 32, 512 x 32, 504 x 128, 504 x 128, 488 x 128, 488 x 128, 488 x 128, 488 x 128

The second is a steady state. The 504 x 128 frames carry the lag of 12,425
cycles from 512 x 32 unchanged, and at W = 488 that lag settles at 12,305,
where every frame is held for 64 cycles by the waiting words and its output
waits for 64 cycles. Scratch runs of the same bench, not kept, showed it
unchanged over 40 such frames, and ended by an idle gap of 16, 64, 200 or
1,000 cycles before a frame.

Drain
-----

A frame, an idle gap, then the next frame's first beat and a pause of
30,000 cycles. The output of the frame before by the end of the pause
rises with the gap in three steps, to ``H-16`` rows, ``H-4`` rows and the
whole frame, at every width and at heights 32, 64 and 128::

    drain 512 x 32: 14336 of 16384 beats out by the pause end from 3543 idle cycles (6.92 rows)
    drain 512 x 32: 16384 of 16384 beats out by the pause end from 7792 idle cycles (15.22 rows)
    drain 64 x 64: 4096 of 4096 beats out by the pause end from 1200 idle cycles (18.75 rows)
    FIGURE drain_rows 15.21 (464 x 32, 7056 cycles) to 18.75 (64 x 128, 1200 cycles) after the last beat

Not run
-------

The sweeps take the heights listed, not every legal height, and the limit
of 105 held cycles is the largest that they measured, not a derived bound.
Streams of several falls were run for every pair below 512 only after
512 x 32, and otherwise at random. The bench compares no output data. The
top-level testbench's runs commits and table_copies compare the data of
streams whose width changes. The sweeps run outside CI.
