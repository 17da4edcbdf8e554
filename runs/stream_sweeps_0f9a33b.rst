Stream sweeps of the RTL of 0f9a33b
===================================

0f9a33b keeps a word in hand in the chroma buffer's check outside even rows
(runs/scheduler_falls_1807051.rst), after the sweeps of 1807051 held one
later frame for one cycle (runs/stream_sweeps_1807051.rst). The sweeps were
run again on it.

Run
---

``make stream-sweeps NUM_CORES=10`` on a clean clone of 0f9a33b, with
build/ linked to an empty folder, beside a flow run of CI's placement lane
on 4 threads. It took 3,564 s and ended with::

    STREAM SWEEPS PASS: lag,fall,drain, 0 failures

``make stream-sweeps-bad NUM_CORES=10`` in the same clone failed the script
as it must, with five failures, the first::

    FAIL fall: held 72 cycles after the earlier frames left, over 50, in frame 1 (512 to 200) of 512 x 32, 200 x 128

The script's limit of held cycles in the first frame after a fall was still
105 in this run. It is 97 from the commit after it, the largest that this
run measured, as the interface specification now gives.

Figures
-------

::

    FIGURE lag_growth widths 272 to 480, 98 to 381 cycles (largest at 416 x 32, 10471 to 10852), last growth in the frame ending at row 1024 (416 x 256)
    FIGURE lag_cases 513 geometries, 243 with growth over one cycle
    FIGURE fall_cases 13512 streams, 1933 held later than 8 cycles after the earlier frames left
    FIGURE fall_late_holds at most 97 cycles in the first frame after a fall, the last 28970 cycles after the wider frame left (frame 6 of 488 x 256, 488 x 256, 488 x 256, 432 x 64, 432 x 64, 432 x 64, 272 x 256)
    FIGURE fall_later_frames 0 later frames held after the earlier frames left
    FIGURE fall_causes frames held late with each hold flag raised after the earlier frames left: luma 3, chroma 2057, table 0, waiting 0
    FIGURE drain_rows 15.21 (464 x 32, 7056 cycles) to 18.75 (64 x 128, 1200 cycles) after the last beat

================================== ===================== =====================
Figure                             1807051               0f9a33b
================================== ===================== =====================
later frames held                  1 (one cycle)         0
first frames held late             1,731                 2,060
most held cycles in a first frame  105                   97
latest such cycle after the wider  103,642 (296 x 512    154,722 (336 x 512
frame left                         after 496 x 32)       after 504 x 32)
512 x 32 to 200 x 128, held late   58                    72
lag growth, drain                  as on 41768c6         unchanged
================================== ===================== =====================

The first frame after a fall now leaves the chroma buffer a word lower, so
more first frames are held, by a few more cycles each, and the largest
count fell. The latest cycle and the 2,060 first frames come from the
script's results file. With the bench of this run,
``build/stream_sweeps/bench/stream_tb`` on a 512 x 32 frame and then three
200 x 128 frames, the 200 x 128 frames keep a lag of 10,917 cycles (10,940
on 41768c6), and a pause of 2,000 cycles before the third shortens it to
8,917.

Not run
-------

The sweeps take the heights listed, not every legal height. The limit of
97 held cycles is the largest that they measured, not a derived bound.
Streams of several falls were run for every pair below 512 only after
512 x 32, and otherwise at random. The bench compares no output data, and
the sweeps run outside CI.
