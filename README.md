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
(55e73fe), the SRAMs' hold checks take their 10% derate (c619f36), and the
RTL of 41768c6 mends three faults seen at the ports (the output rate at
most widths, a frame that starts while the frame before is flushed, and a
pixel reset taken at a single edge) and brings the filter latency within
its bound (runs/port_faults_41768c6.rst). No `make signoff` has run on
main since the release, so the layout figures below are the release run's
and belong to ba22121. Rows that name 41768c6 come from runs of that RTL.

![Routed layout of cnr, routing layers M2 to M7](runs/layout_release_ba22121.png)

The picture is the routed layout of the release run, `make signoff` from a
clean checkout of ba22121 (runs/release_ba22121.rst), drawn from its
6_final.gds by flow/layout_picture.py. The six SRAMs stand on the south
edge (their names are printed below it), the stream enters on the west edge
and leaves on the east, and the ring and scan pins are on the north edge.
It shows the routing layers of the GDS (M2 blue, M3 green, M4 orange, M5
pink, M6 violet, M7 black).

## Status

Sign-off read SIGNOFF PASS for cnr (30 checks passed, none failed) on the
release run. Main is not signed off. Its RTL, constraints and grid have
changed since the release, and it has been placed and globally routed but
not yet routed in detail (section Open). The release itself is not signed
off against the whole specification either: its clk skew is 119.6 ps
against the specification's 80 ps, which the project's own check measures
and sign-off does not judge, and which three attempts have missed
(signoff/pending, row clock_tree). The release's RTL also has the three
faults above, and its steady-state filter latency is 29 cycles against 28.

The figures below come from the release run (runs/release_ba22121.rst):
`make signoff` from a clean checkout of ba22121 (RTL 84ea1db, the flow of
a76ef7b) with the ECO stage on, whose views, own checks and sign-off run
had the machine to themselves. Its final database is the seventh pass's
and the first release run's byte for byte (sha256 2a9c5b6c2dc18731), and
the committed views (ae57672) were written from it. Where a row also names
41768c6, that figure comes from the CI run of that commit
(runs/port_faults_41768c6.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, workload run | 1000 pixels per kcycle | 1000 | release run, signoff bench; 1000 at 41768c6 (CI run, signoff bench) |
| Testbench, twelve runs bit-exact against the model | all pass | all pass on RTL and on both netlists; all pass on the RTL of 41768c6, netlists not run | release run, signoff bench and gatesim; CI run of 41768c6, signoff bench |
| Line and branch coverage | 90% each | 99.8% lines, 99.6% branches, the same at 41768c6 | release run and CI run of 41768c6, signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control, the same at 41768c6; one survivor (tb/README.rst) | release run and CI run of 41768c6, signoff mutants |
| Filter latency, window SRAM read to sample, steady state | 28 cycles | 28 (26 shortest; waits at row and frame ends up to 9,930 are not counted); 29 on the release RTL | make filter-latency in the CI run of 41768c6; the release run's check judged the shortest time (26) |
| Output rate, frames of one geometry, widths 64 to 512 | one beat a cycle, no held input | met (lag 1,957 cycles at 64 x 32, 12,425 at 512 x 32); failed on 40 of 57 widths on the release RTL | output_rate in make unit, CI run of 41768c6 |
| Frame start during a flush, one-edge pixel reset | whole frames, bit-exact, no held input | met; the release RTL hung or gave wrong chroma, and stale luma | idle_flush and short_reset in make unit, CI run of 41768c6 |
| Worst setup slack, SS, func | 0 or better | +14.5 ps (u_upsampler.exp_value[26]) | release run, signoff slack (setup_slack_ns 0.014546); endpoint from views/cnr_timing.txt |
| Worst hold slack, every corner | 0 or better | +5.1 ps at FF (u_delay.u_anchor1_reader.slots[9]), +14.5 ps at TT, +26.1 ps at SS, with the SRAMs' hold checks without their derate (50 ps where the specification counts 55); with the derate not measured on a routed database | release run, signoff slack (hold_slack_ns 0.005126); endpoint from views/cnr_timing.txt |
| Slew, capacitance | Liberty's and the SDC's | none over | release run, signoff electrical |
| Clock pin slew at TT | 60 ps | none over | release run, signoff clocks |
| clk insertion delay at SS | 350 ps at most | 340.7 ps | release run, make check-clock-tree |
| clk skew at SS | 80 ps at most | 119.6 ps, missed (pending) | release run, make check-clock-tree |
| ring_clk insertion, skew at SS | none given | 212.8 ps, 32.5 ps | release run, make check-clock-tree |
| Port budgets, SS and FF | each group's budget | all met; least: s_axis inputs hold +6.3 ps at FF | views/cnr_timing.txt, written from the same final database; release run, signoff rebuilt |
| Power at TT, workload | no limit | 102.1 mW (clock 28.0, SRAMs 32.6, leakage 1.1) | release run, signoff power |
| Static IR drop | 3% per rail | 0.65% VDD, 0.47% VSS | release run, signoff ir |
| DRC, LVS, routing | clean | pass | release run, signoff drc, lvs, routing |
| Netlist against RTL (signoff rtl) | every item passes | passes | release run, signoff rtl |
| Scan shift, 9 chains | every chain | 20,045 of 20,045 flops shifted | release run, make check-scan-shift |
| Four-state reset simulation | no unknown control output | none unknown (5 of 5 ports) | release run, make check-reset-sim |
| SLVT share of cells | 32% at most | 8.2% (12,310 of 150,726) | release run, make check-floorplan-final |
| Starting utilization | 52% | 52.1% | release run, make check-floorplan-final (flow/floorplan.py record) |
| Pin sides | stream west and east, ring and scan north | 0 misplaced | release run, make check-floorplan-final |
| Cells | 135,000 (locked plan; requirements: about 50,000) | 132,930 synthesized, 150,726 placed; doc/unit_cells.rst by unit | release run, signoff (synth_cells, placed_cells) |
| Die area | 62,171 um2 at most | 62,170 um2 (352.62 x 176.31 um) | release run, signoff (die_area_um2) |
| Hand-off views read back as a top | SS and FF | VIEWS READ BACK PASS at both | release run, make check-views |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed | release run, signoff run signoff/cnr.toml in make signoff |
| Release bars | nothing open | not run: stopped after six checks, then not run again | release run's build, signoff run --release (section Release) |
| CI, clean checkout | 20 minutes | 2,198 s (ab32b23); 1,048 s (b040754); 2,458 s (55e73fe, by hand beside a router run); 2,138 s (41768c6, by hand) | CI's own runs of the first two; runs/ci_steps.rst, runs/port_faults_41768c6.rst |

runs/runs.csv lists every run with its commit, and runs/ holds each run's
record. The earlier passes are runs/full_pass_26f8f5a.rst (first full pass),
the second to sixth passes (runs/second_pass_84ea1db.rst to
runs/sixth_pass_84ea1db.rst), the seventh pass (runs/seventh_pass_a76ef7b.rst)
and the first release run (runs/release_b040754.rst), which was stopped
before its sign-off run ended. The RTL was frozen at 26f8f5a, and three
changes have come since, each with its reason: the pixel reset reaches the
logic through registered copies (d510d82, for the first pass's setup miss),
the ring reset asserts on a ring_clk edge (84ea1db, from the design review
of the changes), and the mends of three faults seen at the ports and of the
filter latency (41768c6, runs/port_faults_41768c6.rst).

## Open

- Layout of main: no `make signoff` has run on the RTL of 41768c6 with the
  SRAMs' hold derate and the new grid, so detailed routing, the ECO stage,
  sign-off's timing at every corner, drc, lvs, ir and the project's own
  checks of the routed design are not measured on it. Its CI run placed it,
  and the same build was routed globally with no overflow
  (runs/port_faults_41768c6.rst: +28.9 ps of setup and -19.3 ps of hold
  after the global routing hook, 1,164,887 um of wire). `make signoff`
  from a clean checkout is the run that closes it, about 4 to 6.5 hours on
  the machines this project has had.
- Clock skew: 119.6 ps at SS against 80 (insertion 340.7 ps, within its
  350 ps cap), release run, make check-clock-tree. The latest sinks are the
  anchor and guide readers' slots behind their gate copies, the earliest
  the filter lanes' and the delay unit's output registers
  (runs/fourth_pass_84ea1db.rst). Three attempts are recorded
  (runs/clock_tree_trials.rst, the second and third passes), and the ECO's
  clock buffers put slow clock pins later still (sixth pass). Sign-off's
  own skew figure, which it does not judge, is 109.5 ps on the release run
  (clock_skew_ns). It stays in signoff/pending with its figure and cause
  (specification, section Clock tree).
- Detailed routing memory: on the release run the router peaked at
  47,046 MB (DRT-0267; 48,175 MB for the whole step) and the ECO stage's
  routers at 46,634 and 44,605 MB, on a machine of 47 GiB with a swap file
  added by hand (not part of the project). A probe with M6 as the top
  routing layer changed nothing (runs/route_memory_probe_ba22121.rst). A
  second probe (runs/route_memory_probe_v1_5c13b11.rst, make
  route-memory-probe-v1) rebuilt the release run's grid with one V1 cut
  every 0.54 um between the M1 and M2 rails, in place of 4.9 million cuts
  at their least spacing, and routed the same global route: the router's
  peak fell to 34,447 MB in iteration 0 and 34,674 MB in iteration 1, with
  the same violation counts (34,689 and 3,728), and the flow's vectorless
  drop estimate rose from 1.41% to 1.51% (VDD) and 1.50% to 1.67% (VSS).
  It routed to the end with no violation, after the same count at every
  iteration (whole step 35,506 MB by /usr/bin/time against 48,175 MB).
  The probes' Makefile targets stay in the tree, outside `make signoff`
  and CI: `make route-memory-probe-grt` and `route-memory-probe` ran at
  0730aff, and the three `route-memory-probe-v1` targets at 5c13b11. The
  flow now has this grid (55e73fe), but no `make signoff` of it has run:
  the ECO stage's routers, drc, lvs and ir with the new grid are not
  measured, and the class stays open until they are.
- Hand-off views are nominal: write_timing_model leaves the OCV derates out,
  so port timing at the top is to be signed off flat on the netlist and the
  SPEF (doc/integration.rst, section Hand-off views). Flat timing of a top
  over both copies has not been run.
- Design review: a sticky mismatch flag and a stretched ring reset, from the
  second review of the architecture changes (doc/design_review.rst), would
  need RTL changes and are not made.
- One mutant survives (tb/README.rst). It changes only how many beats are
  taken under back-pressure, which the specification leaves open, and no
  test from the specification can kill it.
- CI: the CI service's run of b040754 passed in 1,048 s, inside the aim,
  and its run of ab32b23 in 2,198 s, over it; a run of .ci/run by hand
  beside the first release run's first stages took 2,125 s, and one of
  55e73fe at nice 10 beside the second router probe 2,458 s
  (runs/ci_steps.rst). The aim holds only on a fast, quiet machine.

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
is not the release.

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
| unit | RTL | model self-checks, the unit testbenches and the top-level runs output_rate, idle_flush and short_reset | 712 |

The times come from `.ci/run` on a clean clone of 41768c6, with NUM_CORES
at its default of 8 and an empty home, on a machine on which synthesis
takes about 1.6 times as long as on the release run's. It took 2,138 s and ended
with `9 passed, 0 failed`. The CI service's own run of b040754, alone, on
a faster machine, took 1,048 s. The lock check reads N/A in a clone, which
has no locked copy beside it. runs/ci_steps.rst has the earlier
runs and why CI still places to the end of detailed placement.

    make signoff

rebuilds the design from a clean checkout to GDS (synthesis, floorplan,
placement, clock tree, global and detailed routing, two rounds of the ECO
stage unless CNR_ECO=0, final report) and then runs, side by side, `signoff run
signoff/cnr.toml` in both modes at every corner, the project's own checks
of the routed design (scan shift through every chain, the four-state reset
simulation, clock insertion delay and skew at SS, the final floorplan with
SLVT share, utilization and pin sides) and the filter latency. On the
seventh pass (runs/seventh_pass_a76ef7b.rst) the flow took 2 h 31 min to the
final database: detailed routing 68 min on 14 threads and the two ECO rounds
26 and 17 min, each router at 47.0 to 47.8 GB at its peak, which a machine
of 47 GiB carried only with a swap file added by hand. On the fourth pass's
machine detailed routing alone took 2 h 45 min. `make views` writes the hand-off views
(GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC and the timing summary)
into build/flow/views, and `make signoff` writes them before its steps.
Each corner has a max Liberty model for setup and a min model for hold.
The LEF, the models and the timing summary are also kept in views/,
written from the seventh pass's final database, which is not signed off
(runs/seventh_pass_a76ef7b.rst). `make check-views` reads the LEF and each pair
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
