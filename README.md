# Sydney-CNR

Sydney-CNR is the multiscale chroma noise reducer of a smartphone ISP. It takes
a 4:2:0 pixel stream on AXI4-Stream, averages chroma and its co-sited luma down
two levels, filters all three levels with one time-shared 5x5 edge-stopping
filter, joins them back from coarse to fine with a joint bilateral upsampler
and a blend, and sends the result out with the original luma. It is one flat
ASAP7 macro, `cnr`, clocked at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C), with
six SRAM macros, and it is placed twice on the ISP.

![Routed layout of cnr, routing layers M2 to M7](runs/layout_release_b040754.png)

The picture is the routed layout of the release run from a clean checkout
of b040754 (runs/release_b040754.rst), drawn from its 6_final.gds by
flow/layout_picture.py; its final database is the seventh pass's byte for
byte. The six SRAMs stand on the south edge (their names are printed
below it), the stream enters on the west edge and leaves on the east, and
the ring and scan pins are on the north edge. It shows the routing layers
of the GDS (M2 blue, M3 green, M4 orange, M5 pink, M6 violet, M7 black).

## Status

The block is not signed off. Its clk skew is 119.6 ps against the
specification's 80 ps, which three attempts have missed (signoff/pending,
row clock_tree), and no run has yet read SIGNOFF PASS.

The figures below come from the seventh pass (runs/seventh_pass_a76ef7b.rst)
unless the row names another run: `make signoff` from a clean checkout of
a76ef7b (RTL 84ea1db) with the ECO stage on, on a machine with nothing else
running; its views are committed as ae57672. Its sign-off run read SIGNOFF
FAIL with 27 items passed, and slack and electrical failed only because the
pending rows for hold and slew were still listed ("nothing fails under the
pending row ...: remove the row"): no hold endpoint and no slew pin fails at
any corner. Those rows were taken out in b040754, and no sign-off run has
been made since. A release run from a clean checkout of b040754 rebuilt
the same final database byte for byte on another machine
(runs/release_b040754.rst), so every figure below that the seventh pass
measured on its final database holds for it too; that run was stopped
before its sign-off run ended, and release 1.0 is not made (section
Release).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, workload run | 1000 pixels per kcycle | 1000 | seventh pass, make signoff at a76ef7b, signoff bench |
| Testbench, twelve runs bit-exact against the model | all pass | all pass on RTL and on both netlists | seventh pass, make signoff at a76ef7b, signoff bench and gatesim |
| Line and branch coverage | 90% each | passes | seventh pass, make signoff at a76ef7b, signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20; one survivor (tb/README.rst) | signoff --only bench,mutants at 4a22dd8 (RTL 84ea1db); the seventh pass's mutants item passes |
| Filter latency, window SRAM read to sample | 28 cycles | 26 | seventh pass, make signoff at a76ef7b, make filter-latency |
| Worst setup slack, SS, func | 0 or better | +14.5 ps (u_upsampler.exp_value[26]) | seventh pass, make signoff at a76ef7b, signoff slack (setup_slack_ns 0.014546) |
| Worst hold slack, every corner | 0 or better | +5.1 ps at FF (u_delay.u_anchor1_reader.slots[9]), none failing | seventh pass, make signoff at a76ef7b, signoff slack (hold_slack_ns 0.005126) |
| Slew, capacitance | Liberty's and the SDC's | none over | seventh pass, make signoff at a76ef7b, signoff electrical |
| Clock pin slew at TT | 60 ps | none over | seventh pass, make signoff at a76ef7b, signoff clocks |
| clk insertion delay at SS | 350 ps at most | 340.7 ps | seventh pass, make signoff at a76ef7b, make check-clock-tree |
| clk skew at SS | 80 ps at most | 119.6 ps, missed (pending) | seventh pass, make signoff at a76ef7b, make check-clock-tree |
| ring_clk insertion, skew at SS | none given | 212.8 ps, 32.5 ps | seventh pass, make signoff at a76ef7b, views/cnr_timing.txt |
| Port budgets, SS and FF | each group's budget | all met; least: s_axis inputs hold +6.3 ps at FF | seventh pass, make signoff at a76ef7b, views/cnr_timing.txt |
| Power at TT, workload | no limit | 102.1 mW | seventh pass, make signoff at a76ef7b, signoff power (power_mw) |
| Static IR drop | 3% per rail | passes; 0.55% VDD, 0.48% VSS on the fourth pass | seventh pass, make signoff at a76ef7b, signoff ir; figures: fourth pass, make signoff at 3b0186d |
| DRC, LVS, routing | clean | pass | seventh pass, make signoff at a76ef7b, signoff drc, lvs, routing |
| Netlist against RTL (signoff rtl) | every item passes | passes | seventh pass, make signoff at a76ef7b, signoff rtl |
| Scan shift, 9 chains | every chain | 20,045 of 20,045 flops shifted | seventh pass, make signoff at a76ef7b, make check-scan-shift |
| Four-state reset simulation | no unknown control output | none unknown (5 of 5 ports) | seventh pass, make signoff at a76ef7b, make check-reset-sim |
| SLVT share of cells | 32% at most | 8.2% (12,310 of 150,726) | seventh pass, make signoff at a76ef7b, make check-floorplan-final |
| Starting utilization | 52% | 52.1% | second pass, flow/floorplan.py record |
| Pin sides | stream west and east, ring and scan north | 0 misplaced | seventh pass, make signoff at a76ef7b, make check-floorplan-final |
| Cells | 135,000 (locked plan; requirements: about 50,000) | 132,930 synthesized, 150,726 placed; doc/unit_cells.rst by unit | seventh pass, make signoff at a76ef7b, signoff (synth_cells) and make check-floorplan-final |
| Die area | 62,171 um2 at most | 62,170 um2 (352.62 x 176.31 um) | flow/floorplan.py; seventh pass, make signoff at a76ef7b, signoff (die_area_um2) |
| Hand-off views read back as a top | SS and FF | VIEWS READ BACK PASS at both | seventh pass, make signoff at a76ef7b, make check-views |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 27 passed; slack and electrical failed only on the stale pending rows, since removed | seventh pass, make signoff at a76ef7b (views ae57672) |
| CI, clean checkout | 20 minutes | 1,048 s | CI's own run of b040754 |

runs/runs.csv lists every run with its commit, and runs/ holds each run's
record. The earlier passes are runs/full_pass_26f8f5a.rst (first full pass)
and the second to sixth passes (runs/second_pass_84ea1db.rst to
runs/sixth_pass_84ea1db.rst). The RTL was frozen at 26f8f5a, and two changes
have come since, each with its reason: the pixel reset reaches the logic
through registered copies (d510d82, for the first pass's setup miss), and the
ring reset asserts on a ring_clk edge (84ea1db, from the design review of the
changes).

## Open

- Clock skew: 119.6 ps at SS against 80 (insertion 340.7 ps, within its
  350 ps cap), seventh pass, make check-clock-tree. The latest sinks are the
  anchor and guide readers' slots behind their gate copies, the earliest the
  delay unit's output word registers (runs/fourth_pass_84ea1db.rst). Three
  attempts are recorded (runs/clock_tree_trials.rst, the second and third
  passes), and the ECO's clock buffers put slow clock pins later still
  (sixth pass: sign-off's own skew figure 114.7 to 143.1 ps). It stays in
  signoff/pending with its figure and cause (specification, section Clock
  tree).
- Detailed routing memory: the router and the ECO stage's router peaked at
  47.0 to 47.8 GB on the seventh pass and at 46.9 to 48.2 GB on the release
  run, on machines of 47 GiB, and a swap file added by hand (not part of the
  project) carried up to 5.4 and 4.2 GB. What
  makes a router worker that large is not measured; the probes still to run
  are the top routing layer at M6 and the grid without M1 to M2 via arrays.
- Sign-off verdict: no run has read SIGNOFF PASS. The seventh pass's run
  failed only on two stale pending rows, which are removed; the release run
  rebuilt the same final database but was stopped before its sign-off run
  ended (runs/release_b040754.rst).
- Cell count: 132,930 synthesized against the requirements' estimate of
  about 50,000, within the locked plan of 135,000. doc/unit_cells.rst shows
  where they go (the filter lanes 39,784, the upsampler 19,846).
- Hand-off views are nominal: write_timing_model leaves the OCV derates out,
  so port timing at the top is to be signed off flat on the netlist and the
  SPEF (doc/integration.rst, section Hand-off views). Flat timing of a top
  over both copies has not been run.
- Static IR drop: the seventh pass's ir item passes, but its drop figures
  were not read out; the table gives the fourth pass's.
- Design review: a sticky mismatch flag and a stretched ring reset, from the
  second review of the architecture changes (doc/design_review.rst), would
  need RTL changes and are not made.
- One mutant survives (tb/README.rst). It changes only how many beats are
  taken under back-pressure, which the specification leaves open, and no
  test from the specification can kill it.
- CI: the CI service's run of b040754 passed in 1,048 s, inside the aim; a
  run of .ci/run by hand beside the release run's first stages took 2,125 s
  (runs/ci_steps.rst), so the aim holds only on a quiet machine.

## Release

Release 1.0 is not made. It is to be one `make signoff` from a clean
checkout of the release commit, then `make views`. A run of it from a clean
checkout of b040754 (runs/release_b040754.rst) reached the final database
and GDS in 5 h 15 min on a machine whose stages run about twice as long as
the seventh pass's, and its final database is the seventh pass's, sha256
2a9c5b6c2dc18731, byte for byte, so the committed views were written from the same
database. It was
stopped when the working session's time ran out, with `signoff run` 442 s
in: its first twelve checks had passed (rebuilt among them, so the
committed views equal the ones it wrote), and the own checks of scan
shift, reset simulation, final floorplan, views and filter latency had
passed and that of
the clock tree had failed on the skew alone, but it has no verdict. `signoff run
--release`, which allows nothing open, has not been run. The clock skew is
measured by the project's own check, not by sign-off, and its row in
signoff/pending has a key of the project's own, which sign-off does not
read; the block is not signed off while that row stands, whatever the
release bars read.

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
| synth | flow | Yosys synthesis of the full design | 648 |
| floorplan | flow | outline, pins, macros, taps, power grid | 177 |
| place | flow | global placement with scan stitching, resizing, detailed placement | 889 |
| check-place-func | flow | constraints in func mode, macros, legal placement, supply pins, grid, slack | 410 |
| check-place-shift | flow | constraints in shift mode | 52 |
| check-floorplan | flow | floorplan and scan targets on the placed database | 11 |
| early | flow | `signoff run --early` on the placed database | 205 |
| signoff-design | RTL | `signoff run signoff/cnr.toml --only lock,design,bench,coverage,mutants` | 601 |
| unit | RTL | model self-checks and the unit testbenches | 523 |

The times come from `.ci/run` on a clean clone of b040754, with NUM_CORES
at its default of 8 and an empty home, while the release run's synthesis,
placement and tree stages ran beside it, so they are upper bounds. It took
2,125 s and ended with `9 passed, 0 failed`. The CI service's own run of the
same commit, alone, took 1,048 s. The lock check reads N/A in a
clone, which has no locked copy beside it. runs/ci_steps.rst has the earlier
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
