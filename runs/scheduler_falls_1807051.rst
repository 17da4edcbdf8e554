Level scheduler after two falls of the width: RTL of 1807051
=============================================================

After two falls of the width without a pause of the source, the RTL of
41768c6 held every later frame of the smaller width. With 512 x 32, then
504 x 128, then 488 x 128 frames back to back, the sink always ready and the
source valid in every cycle, each 488 x 128 frame after the first was held
for 64 cycles by the waiting words, and its output waited for 64 cycles, for
as long as the source streamed. The requirements ask for one luma pixel a
cycle, so the RTL had to change. 1807051 changes one comparison in the
level scheduler. A first layout run of it was stopped
when the chroma buffer's check below changed the RTL again (0f9a33b).

Cause
-----

We traced it with a scratch copy of the stream bench (tests/unit/stream_tb.sv)
that counted, for every frame, why a level-0 job that was due to go did not
go, the level-0 slack of every level-0 job that went and the coarse slack of
every coarse job. The copy is not kept. On the issue's stream and on a stream
of 488 x 128 frames alone, per frame in steady state:

================================ ============= ==============
Figure                           After falls   488 x 128 alone
================================ ============= ==============
input held                       64 cycles     0
level-0 slack, mean              13 words      30 words
level-0 slack, least             -3 words      17 words
coarse slack, least              -86 pixels    320 pixels
coarse jobs past their deadline  768           0
level-0 and coarse jobs          15,616, 4,880 15,616, 4,880
cycles with a free slot unused   1,040         976
================================ ============= ==============

The work is the same, but both streams run later against the input. Level 0
waits for the R1 rows that coarse jobs feed (its support), and the scheduler
ordered jobs by deadline alone, so a late level-0 stream took the slots
ahead of the coarse jobs. Their late F2 rows then held level 0 at its
support later still, and the filter's spare slots (1.6% at every width) fell
where level 0 waited for support and the coarse stream had nothing to do.
Both streams had settled late together after the 512 x 32 and 504 x 128
frames (mean level-0 slack 18 and then 13 words), and the first 488 x 128
frame brought the coarse stream past the waiting-word deadline.

The longer lag of these frames (12,301 to 12,305 cycles against 12,149 on
the stream alone) was not the cause. A sink that stopped for 100, 160 or 300
cycles in the first frame of a stream of 488 x 128 alone lengthened the lag
by as much (to 12,249, 12,309 and 12,395 cycles), and no frame after it was
held.

Mend
----

A coarse job whose slack is below ``cnr_pipeline_pkg::COARSE_URGENT_PIXELS``
now goes before a level-0 job whatever the level-0 deadline. That pins the
coarse stream to the input, and with it the support of level 0, so a late
schedule returns to where a stream of one geometry keeps it. We tried
limits of 0 to 768 pixels on builds of the scratch bench, on the issue's
stream with twelve frames (frames 2 to 11 of 488 x 128) and on streams of
four frames of one geometry at every width from 64 to 512 at heights 32 and
128 (114 streams), comparing every FRAME line of the bench (held cycles,
lags, output waits, first and last beats) with the RTL of 41768c6:

===== ============================================= ======================
Limit Frames 3 to 11 after the falls                Streams of one geometry
                                                    unchanged at the ports
===== ============================================= ======================
none  held 64 cycles each                           (41768c6)
0     not held, level-0 slack stays at 14 words,    114 of 114
      coarse slack down to -48 pixels
128   not held, settles at 20 words and 79 pixels   114 of 114
256   not held, settles at 25 words and 215 pixels  114 of 114
384   not held, settles at 30 words and 320 pixels  113 of 114
      by frame 8, as on the stream alone
512   the same by frame 8                           113 of 114
768   not held, 30 words, but the 512 x 32 frame    109 of 114
      waits 139 cycles at the output
===== ============================================= ======================

384 was taken. It is a little above the least coarse slack of streams of one
geometry from an idle input at widths 488 to 512 (320 to 345 pixels) and of
the first three frames at 480 (314), so there the rule acts only on a
schedule that has fallen behind. The stream that changes is 480 x 128. In
its fourth frame, while its lag still grows, the coarse slack fell to 245
pixels before and stays at 314 now, and the output waits 91 cycles in place
of 85.

On the issue's stream with the mend the first 488 x 128 frame is held for
75 cycles (106 before), 7 of them after the 504 x 128 frame has left (48
before), and the 504 x 128 frame's output waits 45 cycles for R0, which
lengthens the lag from 12,425 to 12,470 cycles. The frames after it keep a
lag of 12,395 cycles and are not held.

Testbench
---------

The top-level testbench has a run for the fault, ``+test=falls`` (case falls:
512 x 32, 504 x 128 and four 488 x 128 frames, no drain between sizes), run
by ``sh tests/unit/run_port_faults.sh`` in ``make unit``. On the RTL of
41768c6 with the new bench it fails::

    FAIL falls, 4 s, exit 0: BENCH FAIL at 323804000 ps: frame 3, 488 x 128 after a frame of its geometry: the input was held for 64 cycles

and on 1807051 it passes with ``FIGURE held_cycles_first_488x128 75``.
The other runs of the script pass on both (output_rate with 1,957 and 12,425
cycles).

On 1807051 the runs whose figures the documents give are unchanged:
``sh tests/unit/run_alternating_holds.sh`` holds the input for 44,444 cycles,
``sh tests/unit/run_mixed_holds.sh`` for 11,111, and
``sh tests/unit/run_pipeline_occupancy.sh`` gives every row of the filter
latency table of the specification as before (28 cycles in steady state,
shortest 26, longest 9,930, 1,321 and 20,982).

Stream sweeps
-------------

``make stream-sweeps`` on a clean clone of 1807051 (runs/stream_sweeps_1807051.rst)
ran 13,512 fall streams, and no frame after the first of the smaller width
was held by the waiting words, in any of them. The lag, the held cycles of
the first frame after a fall (at most 105) and the drain times are as on
41768c6. The run fails on one stream, as the run of 41768c6 would have
under the stricter check: the second 296 x 128 frame after 512 x 32 and
312 x 128 frames is held for one cycle by the chroma buffer, which this
mend does not touch. A first sweep of 22 widths (2,027 streams) on scratch
copies with limits of 384 and 512 had given the same figures for both.

Layout of 1807051, stopped
--------------------------

``make finish NUM_CORES=8 ROUTE_CORES=10`` ran on a clean clone of 1807051
from an empty build folder, beside the stream sweeps, and was stopped in
the first round of the ECO stage, when the chroma buffer's check (below)
changed the RTL again. Its figures are kept here because they show where
the mended RTL stands. From the flow's logs:

============================= ================================================
Stage                         Figure
============================= ================================================
synthesis                     278 s (1_2_yosys)
global route (5_1_grt)        no overflow, 1,200,364 um, setup +24.5 ps,
                              hold -39.1 ps by the flow's estimate
detailed route                0 violations after 8 iterations (35,412 after
                              the first), 1 h 48 min on 10 threads, peak
                              34.8 GB
ECO stage, routed database    setup +20.9 ps, hold -43.9 ps, 42 slew misses,
                              246 new, resized or moved cells
ECO router, first step        961 violations in 646 s, then stopped
============================= ================================================

Against the layout of 41768c6 (runs/signoff_41768c6.rst), the routed
database had 15.6 ps less setup slack and 22.0 ps more hold to repair.

Chroma buffer, 0f9a33b
----------------------

The stream sweeps of 1807051 (runs/stream_sweeps_1807051.rst) still held one
later frame for one cycle, by the chroma buffer, which the scheduler's rule
does not touch. Outside an even row the chroma buffer holds the input while
the next row slot would not fit below 254 words. After a fall this hold is
what shortens the lag of the wider frame, and it stops as soon as the
buffer is just under that limit. The buffer's peak then varies by a word
from row to row, so a later row could reach the limit once more. 0f9a33b
makes that check hold from 253, so the first frame after the fall leaves
the lag a word shorter. A scratch sweep of 24 widths with 100 random
streams of each kind (2,385 fall streams, 296 and 312 among the widths)
passed with no later frame held, and at most 73 held cycles in a first
frame after a fall. The full sweeps of 0f9a33b are in
runs/stream_sweeps_0f9a33b.rst.

``make unit`` at 0f9a33b passed in 396 s, with ``+test=falls`` again at 75
held cycles, 44,444 held cycles in the alternating holds and the filter
latency of every run as before. Only the commits case of the occupancy
runs moved: chroma 247 words (248 before), level-1 146 (150), level-2 49
(50), and 7,122 level-0 jobs in steady state (7,121).
``sh tests/unit/run_mixed_holds.sh`` still gives 11,111 held cycles. The RTL
checks of CI, ``signoff run signoff/cnr.toml --only
lock,design,bench,coverage,mutants``, passed in 611 s with 99.8% of lines
and 99.6% of branches covered and the same mutant survivor as before (30
of 30 caught, 19 of 20 in control).

Not run
-------

The trace and the trial of limits ran on a scratch copy of the stream bench
that is not kept, and the 114 streams of one geometry compared ports only
over four frames. The limit was chosen from those runs, not derived, and
so was the chroma buffer's word in hand, from a scratch sweep of 24
widths. The cycle model still orders jobs by deadline alone and keeps no
word in hand. The layout of neither change has been run to the end, so
main is not signed off.
