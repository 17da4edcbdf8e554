# Sydney-CNR

Sydney-CNR is the multiscale chroma noise reducer of a smartphone ISP. It takes
a 4:2:0 pixel stream on AXI4-Stream, averages chroma and its co-sited luma down
two levels, filters all three levels with one time-shared 5x5 edge-stopping
filter, joins them back from coarse to fine with a joint bilateral upsampler
and a blend, and sends the result out with the original luma. It is one flat
ASAP7 macro, `cnr`, clocked at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C), with
six SRAM macros, and it is placed twice on the ISP.

Release 1.0 is commit ba22121 (section Release). Main has changed since:
the power grid has one V1 cut every 0.54 um between the M1 and M2 rails
(55e73fe), the SRAMs' hold checks take their 10% derate (c619f36), the
RTL of 41768c6 mends three faults seen at the ports (the output rate at
most widths, a frame that starts while the frame before is flushed, and a
pixel reset taken at a single edge) and brings the filter latency within
its bound (runs/port_faults_41768c6.rst), and two changes of the RTL
followed, so that no frame of one geometry is held after the first frame
of a smaller width: the level scheduler lets a coarse job close to its
deadline go first (1807051), and the chroma buffer's check outside even
rows keeps a word in hand (0f9a33b), both in
runs/scheduler_falls_1807051.rst. The RTL of main, 0f9a33b, was laid out
with the ECO stage of a89c508, and sign-off read SIGNOFF PASS in `make
signoff` on a clean clone at ffe9b99 (runs/layout_0f9a33b.rst). The
project's own clock tree check failed on that layout: clk insertion delay
and skew miss their caps (section Status). The layout figures below are
those of that run.

![Routed layout of cnr, routing layers M2 to M7](runs/layout_0f9a33b.png)

The picture is the routed layout of that run, drawn from its 6_final.gds
by flow/layout_picture.py. The six SRAMs stand on the south edge (their
names are printed below it), the stream enters on the west edge and leaves
on the east, and the ring and scan pins are on the north edge. It shows the
routing layers of the GDS (M2 blue, M3 green, M4 orange, M5 pink, M6
violet, M7 black).

## Status

Main (RTL of 0f9a33b) passes sign-off: SIGNOFF PASS for cnr (28 checks
passed, none failed) in `make signoff` on a clean clone at ffe9b99. With
the SRAMs' hold checks derated to 55 ps, the worst setup slack is +17.0 ps
at SS and the worst hold slack +6.1 ps at FF, and the filter latency is 28
cycles against 28 in steady state. The block is not signed off against
the whole specification: its clk insertion delay is 401.4 ps against the
specification's 350 ps and its skew 185.2 ps against 80 ps at SS, which
the project's own check measures and sign-off does not judge
(signoff/pending, row clock_tree), so `make signoff` exited with status 2.
Every other own check passed.

Detailed routing fits the machine. With one V1 cut every 0.54 um between
the M1 and M2 rails (55e73fe), the router peaked at 34.8 GB and the ECO
stage's routers at 39.5 GB on a machine of 47 GB without swap
(runs/layout_0f9a33b.rst). On the release run they peaked at 47.0, 46.6
and 44.6 GB and needed a swap file added by hand. The router memory
probes behind that grid (runs/route_memory_probe_ba22121.rst,
runs/route_memory_probe_v1_5c13b11.rst) keep their Makefile targets in the
tree, outside `make signoff` and CI: `make route-memory-probe-grt` and
`route-memory-probe` ran at 0730aff, and the three `route-memory-probe-v1`
targets at 5c13b11.

The figures come from `make signoff` on a clean clone
(runs/layout_0f9a33b.rst). Its stages up to detailed routing ran at
15e09b8, the three ECO rounds and the final report at a89c508, and the
views, the own checks and the sign-off run at ffe9b99, which adds only the
views. The clone kept each stage by its content stamp, so every stage's
inputs are those of ffe9b99. Rows that name a make unit or a sweep were
measured in simulation of main's RTL; `make unit` passed at b3423ea,
whose testbench checks the holds of later frames in the run falls.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, workload run | 1000 pixels per kcycle | 1000 | signoff bench |
| Testbench, twelve runs bit-exact against the model | all pass | all pass on RTL and on both netlists | signoff bench and gatesim |
| Line and branch coverage | 90% each | 99.8% lines, 99.6% branches | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control; one survivor (tb/README.rst) | signoff mutants |
| Filter latency, window SRAM read to sample, steady state | 28 cycles | 28 (26 shortest; waits at row and frame ends up to 9,930 are not counted) | make filter-latency in make signoff |
| Output rate, frames of one geometry, widths 64 to 512 | one beat a cycle, no held input | met (lag 1,957 cycles at 64 x 32, 12,425 at 512 x 32) | output_rate in make unit, CI run of 41768c6 and make unit at 0f9a33b |
| Input after changes of the width | later frames of one geometry held only in the first two cases of the interface specification (Pixel stream) | met on the stream 512 x 32, 504 x 128, four 488 x 128, 512 x 32, two 88 x 128 | falls in make unit at b3423ea (RTL of 0f9a33b) |
| Lag, holds after a fall of the width, drain time, every width | as the interface specification (Pixel stream) states them; no frame after the first of a smaller width held | lag growth 98 to 381 cycles at widths 272 to 480 only; at most 97 cycles held in the first frame after a fall once the wider frame has left; no later frame held in 13,512 streams; drain 15.2 to 18.8 rows after the last beat | make stream-sweeps on a clean clone of 0f9a33b (runs/stream_sweeps_0f9a33b.rst) |
| Frame start during a flush, one-edge pixel reset | whole frames, bit-exact, no held input | met | idle_flush and short_reset in make unit, CI run of 41768c6 and make unit at 0f9a33b |
| Worst setup slack, SS, func | 0 or better | +17.0 ps (u_delay.output_queue_remaining[2]) | signoff slack |
| Worst hold slack, every corner | 0 or better | +6.1 ps at FF (u_coarse_store.u_coarse_rows.u_macro/ce_in), +14.1 ps at TT, +26.3 ps at SS, with the SRAMs' hold checks derated to 55 ps | signoff slack |
| Slew, capacitance | Liberty's and the SDC's | none over | signoff electrical |
| Clock pin slew at TT | 60 ps | none over (46.9 ps at most) | signoff clocks |
| clk insertion delay at SS | 350 ps at most | 401.4 ps, missed (pending) | make check-clock-tree |
| clk skew at SS | 80 ps at most | 185.2 ps, missed (pending) | make check-clock-tree |
| ring_clk insertion, skew at SS | none given | 206.7 ps, 25.4 ps | make check-clock-tree |
| Port budgets, SS and FF | each group's budget | all met; least: ring_in hold +4.8 ps at FF in shift mode (+11.4 ps in func mode), s_axis inputs hold +7.7 ps at FF | views/cnr_timing.txt, written from the same final database; signoff rebuilt |
| Power at TT, workload | no limit | 102.6 mW (clock 28.3, SRAMs 32.6, leakage 1.1) | signoff power |
| Static IR drop | 3% per rail | 0.53% VDD (3.7 mV), 0.57% VSS (4.0 mV) | signoff ir |
| DRC, LVS, routing | clean | pass, 0 router violations | signoff drc, lvs, routing |
| Netlist against RTL (signoff rtl) | every item passes | passes | signoff rtl |
| Scan shift, 9 chains | every chain | 20,230 of 20,230 flops shifted | make check-scan-shift |
| Four-state reset simulation | no unknown control output | none unknown (5 of 5 ports) | make check-reset-sim |
| SLVT share of cells | 32% at most | 8.0% (12,158 of 151,875) | make check-floorplan-final |
| Starting utilization | 52% | 52.3% | make check-floorplan-final (flow/floorplan.py record) |
| Pin sides | stream west and east, ring and scan north | 0 misplaced | make check-floorplan-final |
| Cells | 135,000 (locked plan; requirements: about 50,000) | 133,768 synthesized, 151,875 placed; doc/unit_cells.rst by unit | signoff (synth_cells, placed_cells) |
| Die area | 62,171 um2 at most | 62,170 um2 (352.62 x 176.31 um) | signoff (die_area_um2) |
| Hand-off views read back as a top | SS and FF | VIEWS READ BACK PASS at both | make check-views |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed | signoff run signoff/cnr.toml in make signoff |
| Release bars | nothing open | not run on this layout or on the release (section Release) | - |
| CI, clean checkout | 20 minutes | 2,198 s (ab32b23); 1,048 s (b040754); 2,458 s (55e73fe, by hand beside a router run); 2,138 s (41768c6, by hand); 1,260 s (4080f84, by hand, alone on a faster machine) | CI's own runs of the first two; runs/ci_steps.rst, runs/port_faults_41768c6.rst |

runs/runs.csv lists every run with its commit, and runs/ holds each run's
record. The earlier passes are runs/full_pass_26f8f5a.rst (first full pass),
the second to sixth passes (runs/second_pass_84ea1db.rst to
runs/sixth_pass_84ea1db.rst), the seventh pass (runs/seventh_pass_a76ef7b.rst),
the first release run (runs/release_b040754.rst), which was stopped
before its sign-off run ended, and the release run
(runs/release_ba22121.rst). The RTL was frozen at 26f8f5a, and three
changes have come since, each with its reason: the pixel reset reaches the
logic through registered copies (d510d82, for the first pass's setup miss),
the ring reset asserts on a ring_clk edge (84ea1db, from the design review
of the changes), the mends of three faults seen at the ports and of the
filter latency (41768c6, runs/port_faults_41768c6.rst), and the two
changes against holds after falls of the width (1807051 and 0f9a33b,
runs/scheduler_falls_1807051.rst). The layout of 41768c6 is
runs/signoff_41768c6.rst.

## Open

- Clock tree: clk insertion 401.4 ps against 350 and skew 185.2 ps against
  80 at SS, make check-clock-tree in the run of ffe9b99
  (runs/layout_0f9a33b.rst). The latest sinks are
  u_delay.u_anchor1_reader.slots[60], [64] and [66] at 401.4 ps, and the
  earliest the filter lanes' registers at 216.2 ps. On the routed database
  before the ECO stage the figures were 347.4 ps and 131.3 ps: the tree
  stage leaves the delay unit's slot registers at the end of leaf wires of
  40 um and more behind their gate copies, and the ECO stage's clock
  buffers, which bring their clock pins within sign-off's slew limit, add
  up to three stages to their clock. A mend at the tree stage (a new tree,
  route and ECO) was not tried. On the layout of 41768c6 the figures were
  323.0 ps and 98.2 ps, and on the release run 340.7 ps and 119.6 ps.
  Three earlier attempts are recorded (runs/clock_tree_trials.rst, the
  second and third passes). Both misses stay in signoff/pending with their
  figures and cause (specification, section Clock tree).
- Hand-off views are nominal: write_timing_model leaves the OCV derates out,
  so port timing at the top is to be signed off flat on the netlist and the
  SPEF (doc/integration.rst, section Hand-off views). Flat timing of a top
  over both copies has not been run.
- Design review: a sticky mismatch flag and a stretched ring reset, from the
  second review of the architecture changes (doc/design_review.rst), would
  need RTL changes and are not made.
- ECO sessions: the ECO stage's OpenROAD sessions crash with signal 11
  at points that moved with each change of its script (after the hold
  repair, in a report, in the global router's destructor at exit), which
  points to a corrupted heap; the cause was not traced. The stage now
  times each round's routed result in a session of its own, and a round
  whose session fails after it has written its database and SDC stands, as
  its report's last line shows (runs/layout_0f9a33b.rst).
- `make signoff` from a clean checkout of 15e09b8, whose ECO stage timed
  only SS and FF, missed setup at SS by 70.1 ps at
  u_delay.u_guide_reader.slots[100] and hold at SS and TT. That path read
  +301.3 ps at SS on the routed database of the run of ffe9b99 before its
  ECO stage, and why it fell in that run was not traced.
- The timing summary of the views reads hold +4.8 ps at FF in shift mode
  (u_ring_node.beat[4] and the ring inputs), where sign-off's slack check
  read +6.1 ps in both modes; the difference was not traced.
- The limit of 97 held cycles in the first frame after a fall is the
  largest that the stream sweeps measured, at the heights they ran, not a
  derived bound. The scheduler's limit of 384 pixels and the chroma
  buffer's word in hand were chosen from scratch runs
  (runs/scheduler_falls_1807051.rst).
- One mutant survives (tb/README.rst). It changes only how many beats are
  taken under back-pressure, which the specification leaves open, and no
  test from the specification can kill it.
- Weaknesses of the mends of 41768c6 (runs/port_faults_41768c6.rst,
  section Not run): the margin of the R0 output reader's lag floor (12 row
  pairs and 20 words) was found on short streams, the cycle model models
  neither that floor nor the scheduler's rule for coarse jobs near their
  deadline (1807051), the audit of registers without a reset read five units
  in full and sampled the rest, and the idle-gap sweeps behind the last two
  mends were scratch runs that are not kept. The drain times after an idle
  gap are now measured by `make stream-sweeps`.
- CI: the CI service's run of b040754 passed in 1,048 s, inside the aim,
  and its run of ab32b23 in 2,198 s, over it; a run of .ci/run by hand
  beside the first release run's first stages took 2,125 s, and one of
  55e73fe at nice 10 beside the second router probe 2,458 s
  (runs/ci_steps.rst). A run of .ci/run by hand on a clean clone of
  4080f84, alone on a machine on which synthesis took 402 s, passed all 9
  steps in 1,260 s (placement 638 s). At 0f9a33b its steps ran by hand,
  not as one .ci/run: the flow lane on a clean clone on 4 threads beside
  the stream sweeps (synthesis 312 s, floorplan 109, placement 610, the
  four placed checks 104, 32, 6 and 162 s) and the RTL lane in the work
  tree (`make unit` 396 s, the RTL sign-off checks on 3 threads 611 s),
  each passing. The aim holds only on a fast, quiet machine.

## Release

Release 1.0 is commit ba22121. A clean clone of it, with build/ linked to an
empty folder, ran `make signoff` (3 h 56 min) and then `make views`, which
found every view up to date (runs/release_ba22121.rst). The run rebuilt the
final database of the seventh pass byte for byte, its sign-off run read
SIGNOFF PASS with 30 checks passed, and `make signoff` exited with status 2
because the project's own clock tree check failed on the clk skew. The
commits after ba22121 up to 5c13b11 add records and the router memory
probes, and change none of the RTL, the constraints, the flow's stages or
the views. 55e73fe changes the grid of the floorplan stage, so a run of it
is not the release. The release's views were committed at ae57672, and
views/ on main now holds those of the layout of 0f9a33b (ffe9b99).

The release is not signed off against the whole specification while the
clock skew row stands in signoff/pending. That row has a key of the
project's own, which sign-off does not read. A `signoff run signoff/cnr.toml --release`
on the release run's build was started after `make views` and was stopped
by a restart of the machine after its first six checks (frozen N/A, lock,
rebuilt, size, placement and structure had passed), so whether the release
bars pass is not known. A third clean build of ba22121, on a new machine
that had lost the release run's build folder, was stopped when its route
stage began (its global route had the release run's 1,193,541 um of wire),
because on that machine, slower than the release run's, `make signoff` and
the `--release` run after it would not have ended in the time at hand. Its
stages up to global routing fed the second router memory probe. The
release bars have therefore still not been run.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), KLayout, Icarus
Verilog, Verilator 5, Python 3 with NumPy, and jemalloc (Debian package
libjemalloc2), which detailed routing and the ECO stage load in place of the
C library's allocator.

## Test

    make ci

runs what CI runs, and .ci/run calls it from a clean checkout with an empty
home. It has two lanes that start together. The flow lane synthesizes and
places the full design and then checks the placed database, with the four
checks side by side. The RTL lane needs no layout and runs at lower priority
(nice 10), since the flow lane is the longer one. The CI log gives each
step's start, end and duration, and each step's log is kept under the work
folder's ci/ (build/flow-ci/ci under .ci/run).

| Step | Lane | What it runs | Time (s) |
|---|---|---|---|
| synth | flow | Yosys synthesis of the full design | 645 |
| floorplan | flow | outline, pins, macros, taps, power grid | 206 |
| place | flow | global placement with scan stitching, resizing, detailed placement | 1,130 |
| check-place-func | flow | constraints in func mode, macros, legal placement, supply pins, grid, slack | 123 |
| check-place-shift | flow | constraints in shift mode | 41 |
| check-floorplan | flow | floorplan and scan targets on the placed database | 12 |
| early | flow | `signoff run --early` on the placed database | 157 |
| signoff-design | RTL | `signoff run signoff/cnr.toml --only lock,design,bench,coverage,mutants` | 564 |
| unit | RTL | model self-checks, the unit testbenches and the top-level runs output_rate, falls, idle_flush and short_reset | 712 |

The times come from `.ci/run` on a clean clone of 41768c6, with NUM_CORES
at its default of 8 and an empty home, on a machine on which synthesis
takes about 1.6 times as long as on the release run's. It took 2,138 s and ended
with `9 passed, 0 failed`. The CI service's own run of b040754, alone, on
a faster machine, took 1,048 s. The lock check reads N/A in a clone, which
has no locked copy beside it. runs/ci_steps.rst has the earlier
runs and why CI still places to the end of detailed placement.

    make stream-sweeps

runs the stream sweeps outside CI: `tests/unit/stream_tb.sv` under
Verilator on streams of every width, for the lag after an idle input, the
holds after a fall of the width and the drain time after an idle gap
(tb/README.rst). It fails when a figure leaves what the interface
specification states, or when a frame after the first of a smaller width is
held. On a clean clone of 0f9a33b it took 3,564 s on 10 threads
(`NUM_CORES=10`) beside a flow run and passed, and `make stream-sweeps-bad`
shows it failing on a limit of 50 held cycles
(runs/stream_sweeps_0f9a33b.rst). On 1807051 it failed on one later frame
held for one cycle (runs/stream_sweeps_1807051.rst), which 0f9a33b mends.

    make signoff

rebuilds the design from a clean checkout to GDS (synthesis, floorplan,
placement, clock tree, global and detailed routing, three rounds of the ECO
stage timed at SS, TT and FF unless CNR_ECO=0, final report) and then runs, side by side, `signoff run
signoff/cnr.toml` in both modes at every corner, the project's own checks
of the routed design (scan shift through every chain, the four-state reset
simulation, clock insertion delay and skew at SS, the final floorplan with
SLVT share, utilization and pin sides) and the filter latency. On the
run of ffe9b99 (runs/layout_0f9a33b.rst), on a machine on which synthesis
took 212 s, detailed routing took 1 h 16 min on 14 threads at 34.8 GB,
the three ECO rounds 36, 29 and 22 min at 39.5 GB, the final report
5 min, the views about 6 min and the steps of `make signoff` 28 min
(sign-off run on 14 threads). On the run of a68d379
(runs/signoff_41768c6.rst), on a machine on which synthesis took 553 s,
detailed routing took 2 h 29 min and the two ECO rounds of then 52 and
33 min. `make views` writes the hand-off views
(GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC and the timing summary)
into build/flow/views, and `make signoff` writes them before its steps.
Each corner has a max Liberty model for setup and a min model for hold.
The LEF, the models and the timing summary are also kept in views/,
written from the final database of the run of ffe9b99 (sha256
1f94d133d96aaf1e). `make check-views` reads the LEF and each pair
of models back in a top and holds them to the summary. The block is flat, so the flat
timing script of a hierarchy does not apply to it.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of every unit, one module a file |
| tb/ | top-level testbench |
| tests/ | generated cases and bad inputs (tests/cases), unit testbenches (tests/unit) |
| model/ | bit-exact model, cycle model, case generator |
| constraints/ | SDC by mode |
| flow/ | ORFS settings and hooks: floorplan, grid, scan, clock tree, views, pictures |
| scripts/ | the project's own checks of the layout, and the table of cells by unit (`make unit-table`) |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, micro-architecture, interface, review table, integration notes |
| runs/ | table of runs, run records and pictures |
| views/ | hand-off LEF, Liberty models and timing summary, generated by make do-views |
