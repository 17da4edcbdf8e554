Port faults, filter latency and SRAM hold derate: RTL of 41768c6
=================================================================

This run record covers one change of the RTL and the constraints, made so
that the block is laid out once. Three faults were seen at the ports in
simulation against the interface specification, the steady-state filter
latency was one cycle over its bound, and the SRAMs' hold checks took no
derate. Each is mended in the RTL or the constraints of 41768c6, and the
testbench has a run for each fault that fails on the RTL before the mend.
This record covers simulation, placement and global routing (below). The
layout and sign-off of this RTL are in runs/signoff_41768c6.rst.

Changes
-------

============================================ ========= ==============================================
Change                                       Commit    Cause
============================================ ========= ==============================================
SRAM hold checks derated by 10%              c619f36   ``set_timing_derate -late -cell_check`` covers
                                                       setup only; OpenSTA takes ``-early`` for hold
Window column reads one cycle later          102a790   a read in the cycle of the shift kept a level-0
                                                       column a whole slot in its buffer
Luma output reader: two halves read ahead    0a0fd42   a row pair ends in a short half of 1 to 3
                                                       pixels, which left before the next half landed
``output_written`` reset                     5d1178d   without a reset the output reader read word 0
                                                       after a pulse taken at a single edge
Chroma slots of lone bottom rows reserved    c070f7f   reservations came at each lone pass's take, and
at the flush decision                                  could land inside the next frame's raw slot
R0 output reader: lag floor at a frame start b9b549d   the first frame after a drain set a lag too
                                                       short for the second, whose R0 comes later
Reserved slot width of the frame recorded    988300d   a decision right after the last row's take
                                                       used the other table copy's width
Coarse records not yet taken ride again      41768c6   lone coarse passes waited for level-1 space
                                                       and held the next frame's level-1 row 0
============================================ ========= ==============================================

Each commit message gives the trace and the runs behind it.

Testbench runs
--------------

``tests/unit/run_port_faults.sh`` (in ``make unit``, so in CI) builds the
top-level testbench and runs output_rate, idle_flush and short_reset
(tb/README.rst). On the RTL of bfb92b1, before the change:

============ =====================================================================
Run          First failure
============ =====================================================================
output_rate  40 of 57 geometries: at 64 x 32 the input held 126 cycles from beat
             32,766, 358 cycles without an output beat after frame 0, the lag
             growing from 1,830 to 2,082 cycles
idle_flush   input beat 27,142 held for good after an idle gap of 8,000 cycles
             (part hang_512), then the watchdog
short_reset  frame 1 row 0 column 0: Y 901, expected 0
============ =====================================================================

The idle_flush parts pause_300 and short_gaps were added after the first
five mends: on the RTL of 988300d the input was held at beat 4,893 of
pause_300 and at beat 18,429 of short_gaps, each part run alone. On the RTL
of 41768c6 all three runs pass, with FIGURE output_lag_cycles_64x32 1957
and output_lag_cycles_512x32 12425 (1,846 and 12,378 on bfb92b1).

Filter latency
--------------

``make filter-latency`` now judges the steady-state time from the window
read to the normalized sample (the specification, section Latency of the
level filter), where it judged the shortest. Workload run, level-0 jobs by
cycles:

============= ====== ====== ====== ====== ====== ====== ====== ==========
RTL           26     27     28     29     31     32     34     35 or more
============= ====== ====== ====== ====== ====== ====== ====== ==========
bfb92b1       12     12     28     12,050 0      50     0      136
41768c6       12     28     12,062 0      50     0      48     88
============= ====== ====== ====== ====== ====== ====== ====== ==========

The check fails on bfb92b1 (29 against 28) and passes on 41768c6 (28).

Regression
----------

On 41768c6 the twelve runs of the sign-off bench list, min_geometry,
zero_weight and source_pause pass, built as tb/README.rst gives
(``verilator -O3``, ``+period_ns=0.941``). Held cycles that moved:

=========================== ========= =========
Run                         bfb92b1   41768c6
=========================== ========= =========
random +seed=1              0         389
commits                     10,592    10,599
backpressure                729,977   725,899
table_copies                31,211    31,111
alternating holds           44,416    44,444
mixed holds                 11,121    11,111
=========================== ========= =========

The random run has a source valid 70% and a sink ready 60% of the cycles, so
holds are allowed there. Its 389 held cycles are one run of the table copy
hold, on input beat 4,094 of its two 64 x 32 frames, from cycle 7,325 to
7,713. The first frame's output left its last beat at cycle 7,712, and the
input moved again two cycles later. The luma delay then held 106 of 512
words and the chroma buffer 47 of 256, while the output pair and beat FIFOs
were full. The lag floor of b9b549d starts the first frame's output about
500 cycles later (first output beat at cycle 4,294 against 3,792 on
bfb92b1), so with the sink slower than the source that frame is still
leaving when the second frame reaches its end. A scratch copy of the RTL
without the floor term held the input for 0 cycles, as bfb92b1 does. Over
seeds 1 to 30 every seed now holds for 210 to 459 cycles, each a single
table copy run at beats 4,090 to 4,094, and on bfb92b1 seeds 21, 23 and 27
already held for 30, 11 and 8 cycles in the same way. The monitor and the
scratch copies are not kept. workload stays at 1000 pixels per kcycle with no held
cycle, and the filter latency, pipeline occupancy, datapath and ring and
input unit benches pass (``make unit``).

CI
--

``.ci/run`` on a clean clone of 41768c6, with build/ linked to an empty
folder and an empty home, ended with ``9 passed, 0 failed`` in 2,138 s
(signoff-design 564 s, synth 645, unit 712, floorplan 206, place 1,130,
check-place-func 123, check-place-shift 41, check-floorplan 12, early 157).
For its first seven minutes the global routing of the run below shared the
machine with it. Sign-off's design, bench, coverage (99.8% of lines, 99.6%
of branches) and mutants (30 of 30, 19 of 20 in control) passed, and its
one surviving mutant is the known one (tb/README.rst, section Surviving
mutant). A clean clone of b9b549d before it failed only in unit, on
idle_flush, which the last two commits mend.

Placement and global routing
----------------------------

After its CI run, the clean clone of 41768c6 went on with ``make grt
WORK_HOME=build/flow-ci`` on the CI run's placement (clock tree 649 s,
global routing 1,498 s, NUM_CORES 8). Two earlier builds went the same way,
so that the three can be compared: main at c619f36 (the release RTL with the
SRAM hold derate and the new grid) and the CI placement of b9b549d. The
slacks are those that the global routing hook (flow/grt_finish.tcl) prints
after its repair, on the global routes' parasitics. They are a guide to the
routed result, not a sign-off figure, and the hold misses are left to the
ECO stage, as on every earlier pass.

=================== ========= ========= ============ =========== ==========
Build               Setup, ps Hold, ps  Wire, um     Overflow    Clock tree
=================== ========= ========= ============ =========== ==========
c619f36             +23.2     -29.0     1,201,190    0           -
b9b549d             +17.4     -16.5     1,172,233    0           762 s
41768c6             +28.9     -19.3     1,164,887    0           649 s
=================== ========= ========= ============ =========== ==========

Without the derate, the same hook printed -25.6 ps of hold on the fourth
pass (runs/fourth_pass_84ea1db.rst), and on the release run the ECO stage
repaired misses of that size. The derate and the RTL change therefore leave
the global route where it was: setup met, and hold misses for the ECO stage
of the size it has repaired before. The clock tree time of c619f36 was not
kept apart from its other stages. The placement of 41768c6
(``check-place-func`` in its CI run) read +97.4 ps of setup and -16.2 ps of
hold before the clock tree.

.. image:: place_41768c6.png

Placement of 41768c6 from the CI run's 3_place.odb
(``flow/placement_picture.py``): macros grey, cells coloured by unit. It
looks as the earlier passes' placements do.

Not run
-------

- The cycle model does not model the lag floor of the R0 output reader.
- The lag floor's margin (12 row pairs and 20 words, at most 498) was found
  on the output_rate run's two-frame groups and on twenty 64 x 32 frames.
  Longer streams were run only at 64 wide and in the workload and max_height
  runs.
- The audit of registers without a reset read cnr_delay, cnr_luma_reader,
  cnr_output, cnr_fifo and most of cnr_input in full. The other units were
  sampled, and rest on the port comparisons of the testbench.
- The idle_flush sweeps of pause length and position behind the last two
  mends were run with scratch copies of the testbench, at 64, 136, 288 and
  512 wide and 32 rows, and are not kept.
