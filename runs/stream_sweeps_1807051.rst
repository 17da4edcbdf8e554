Stream sweeps of the RTL of 1807051
===================================

The RTL of 1807051 changes the level scheduler (runs/scheduler_falls_1807051.rst),
so the stream sweeps were run again to measure the figures that the
interface specification (section Pixel stream) gives. From 1807051 on the
script fails on any frame held after the earlier frames have left the output
that is not the first frame of the smaller width, in streams of several
falls too, where it only listed them before.

Run
---

``make stream-sweeps NUM_CORES=5`` on a clean clone of 1807051, with build/
linked to an empty folder, beside the layout run of the same commit (10
router threads). It took 6,814 s and ended with::

    FAIL fall: held 1 cycles after the earlier frames left in frame 5 (296 to 296) of 512 x 32, 512 x 32, 312 x 128, 312 x 128, 296 x 128, 296 x 128, not the first frame after the fall
    STREAM SWEEPS FAIL: lag,fall,drain, 1 failures

``make stream-sweeps-bad NUM_CORES=4`` in the same clone took 26 s, and the
script failed as it must, with five failures, the first::

    FAIL fall: held 58 cycles after the earlier frames left, over 50, in frame 1 (512 to 200) of 512 x 64, 200 x 256

Figures
-------

Every figure but the later frames is as on the RTL of 41768c6
(runs/stream_sweeps_c146834.rst)::

    FIGURE lag_growth widths 272 to 480, 98 to 381 cycles (largest at 416 x 32, 10471 to 10852), last growth in the frame ending at row 1024 (416 x 256)
    FIGURE lag_cases 513 geometries, 243 with growth over one cycle
    FIGURE fall_cases 13512 streams, 1661 held later than 8 cycles after the earlier frames left
    FIGURE fall_late_holds at most 105 cycles in the first frame after a fall, the last 898 cycles after the wider frame left (frame 1 of 480 x 512, 392 x 40)
    FIGURE fall_later_frames 1 later frames held after the earlier frames left
    FIGURE fall_causes frames held late with each hold flag raised after the earlier frames left: luma 6, chroma 1726, table 0, waiting 0
    FIGURE drain_rows 15.21 (464 x 32, 7056 cycles) to 18.75 (64 x 128, 1200 cycles) after the last beat

The lag at W = 384 still goes from 9,703 to 10,054 cycles, and the drain at
512 x 32 still takes 7,792 idle cycles (3,543 to reach ``H-4`` rows). Of the
first frames after a fall, 1,731 were held after the wider frame had left
(1,730 before), 31 of them for 90 cycles or more. From the script's
results file, the last of these cycles came at most 103,642 cycles after
the wider frame had left, in a 296 x 512 frame after a 496 x 32 one, as
before. The waiting words no longer hold any frame late (4 before), and the
luma delay holds 6 (4 before).

Later frames
------------

Of the two later frames that the sweeps of 41768c6 listed, the steady hold
after 512 x 32, 504 x 128 and 488 x 128 frames is gone. The other, one
held cycle in the second 296 x 128 frame after 512 x 32, 512 x 32,
312 x 128 and 312 x 128 frames, is unchanged, and it fails the script now.
A scratch copy of the stream bench, not kept, traced the chroma buffer on
that stream. The first 296 x 128 frame carries the lag of the 312-wide
frames, which is more than the buffer holds in rows of width 296, and is
held for 56 cycles at its rows 39 and 41, outside an even row, where the
whole next slot of 13 words must fit below 254 words. Each held cycle
shortens the lag by one, and the holds stop once the buffer's peak is just
under that limit (240 words, against 241 that would hold). Later in the
frame and in the frames after it the peak in use is 240 or 241 words,
varying from row to row, so at row 77 of the second frame it reaches 241
once and the input is held for one cycle. The lag then settles at 11,980
cycles and no later frame is held. 0f9a33b mends it, and its sweeps hold
no later frame (runs/stream_sweeps_0f9a33b.rst).

Not run
-------

The sweeps take the heights listed, not every legal height. The limit of
105 held cycles is the largest that they measured, not a derived bound.
Streams of several falls were run for every pair below 512 only after
512 x 32, and otherwise at random. The bench compares no output data. The
sweeps run outside CI, and this run shared the machine with a layout run,
so its time is not that of a quiet machine.
