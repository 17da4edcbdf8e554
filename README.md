# Sydney-CNR

Sydney-CNR is the multiscale chroma noise reducer of a smartphone ISP. It takes
a 4:2:0 pixel stream on AXI4-Stream, averages chroma and its co-sited luma down
two levels, filters all three levels with one time-shared 5x5 edge-stopping
filter, joins them back from coarse to fine with a joint bilateral upsampler
and a blend, and sends the result out with the original luma. It is one flat
ASAP7 macro, `cnr`, clocked at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C), with
six SRAM macros, and it is placed twice on the ISP.

![Routed layout of cnr, routing layers M2 to M7](runs/layout_26f8f5a.png)

The six SRAMs stand on the south edge, the stream enters on the west edge
and leaves on the east, and the ring and scan pins are on the north edge.
The picture shows the routing layers of the GDS (M2 blue, M3 green, M4
orange, M5 pink, M6 violet, M7 black).

## Status

The RTL is frozen at commit 26f8f5a. Later RTL changes need a reason from a
report, a review or a failing test. The die is fixed with it at
352.62 x 176.31 um (62,170 um2), 52% starting utilization.

The block is not signed off. Its first full pass has run to GDS and through
one `make signoff` (runs/full_pass_26f8f5a.rst): RTL of 26f8f5a, flow of
0da81ce up to global routing, then detailed routing, the final report and
the sign-off steps with the project at e4f04e4, the ECO stage off. The
verdict was SIGNOFF FAIL with 22 checks passing and six failing (slack,
electrical, clocks, rtl, power, ir). signoff/pending lists every miss with
its figure and cause. The figures below come from that run unless the table
names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, workload run | 1000 pixels per kcycle | 1000 | first full pass, signoff bench |
| Testbench, twelve runs bit-exact against the model | all pass | all pass, on RTL and on both netlists (gatesim 24 of 24) | first full pass |
| Line and branch coverage | 90% each | passes, 3 of 3 items | first full pass |
| Mutants caught | 26 of 30, 14 of 20 in control | passes, one survivor (tb/README.rst) | first full pass |
| Filter latency, window SRAM read to sample | 28 cycles | 26 | first full pass, make filter-latency |
| Worst setup slack, SS, func | 0 or better | -22.9 ps, 31 endpoints | first full pass, signoff slack |
| Worst hold slack | 0 or better | -12.5 ps at FF, 36 endpoints | same |
| Slew, capacitance | Liberty's and the SDC's | scan_en at 48 clock gate SE pins, 410 ps against 320 | first full pass, signoff electrical |
| Clock pin slew at TT | 60 ps | 77 ps on 15 pins | first full pass, signoff clocks |
| clk insertion delay at SS | 350 ps at most | 368.8 ps | first full pass, make check-clock-tree on extracted wires |
| clk skew at SS | 80 ps at most | 117.2 ps | same |
| Static IR drop | 3% | not measured by sign-off (locked power table); flow estimate 4.21% VDD, 4.36% VSS | first full pass, final report |
| DRC, LVS, routing | clean | pass (DRC on 130 of 648 windows, as sign-off draws them) | first full pass |
| Scan shift, 9 chains | every chain | 20,019 of 20,019 flops shifted | first full pass, make check-scan-shift |
| Four-state reset simulation | no unknown control output | none unknown | first full pass, make check-reset-sim |
| SLVT share of cells | 32% at most | 4.9% | first full pass, make check-floorplan-final (54 of 54) |
| Starting utilization | 52% | 52.0% | same |
| Pin sides | stream west and east, ring and scan north | 0 misplaced | same |
| Cells | about 50,000 | 132,426 synthesized, 139,216 placed | first full pass |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL | first full pass |

## Open

- Setup, hold and slew. The pixel reset synchronizer drives the table
  copies' synchronous reset through six placement buffers and misses setup
  by 22.9 ps. Scan inputs behind the split clock gates miss hold by 12.5 ps
  at FF, and scan_en reaches the split gates' SE pins too slowly. The ECO
  stage on the routed database (flow/eco.tcl, `make signoff CNR_ECO=1`)
  repairs these by its own estimate, but its first trial stopped in
  detailed routing (DRT-1231, a pin without access point) and the retry
  written for that has not run, so the stage is off by default (run
  record First full pass, section ECO trial).
- Clock tree. The ICG cells take 170 to 250 ps at SS, so the gates hang on a
  branch of their own, which the tree builder balances only roughly: 368.8 ps
  insertion and 117.2 ps skew against 350 and 80 ps, and 15 leaf pins over
  sign-off's clock slew limit at TT (runs/clock_tree_trials.rst).
- Power and IR drop. The locked power table gives a power to
  fakeram_256x64, which the layout does not have (coarse rows use a
  fakeram_256x128, as the plan allows), so sign-off measures neither. The
  flow's own drop analysis reads 4.21% and 4.36%, over the 3% limit.
- rtl. The check failed in the sign-off run, matching 571 fewer registers,
  while an ECO session of eight threads ran beside it. Started again alone
  on the same final database, it passes 7 of 7 items, with the registers
  that synthesis merged or removed listed as retimed (signoff/cnr.toml) and
  23 compare points on random runs. The next full run decides.
- Cell count. 132,426 synthesized cells against the plan's estimate of
  60,000 and the requirement of about 50,000 (finding 11 of the design
  review). The filter alone is about 53,000 cells and the upsampler 18,000.
  LANES = 9 is kept because 13 is larger still. The locked limits plan
  100,000 cells, which is not what the requirements say; signoff/pending
  lists both.
- Detailed routing takes 2 h 32 min on eight threads and 45.6 GB, most of it
  on M2 and M3, with M7 nearly empty.
- CI took 38 minutes on four cores (2,263 s, runs/ci_steps.rst) against the
  20-minute aim. Nearly all of it is the flow lane, in synthesis (ABC alone
  takes 340 to 380 s), the floorplan and timing-driven global placement.
- Hand-off views. The Liberty models are nominal, since write_timing_model
  leaves the OCV derates out, and each output has one clock-to-output table
  from its latest path. The read-back matches every input to the block but
  reads hold at the outputs up to 257 ps too good (s_axis_tready), so port
  timing at the top is to be signed off flat on the netlist and the SPEF
  (doc/integration.rst, section Hand-off views).
- One mutant survives (tb/README.rst). It changes only how many beats are
  taken under back-pressure, which the specification leaves open.
- The bench's twelve runs take 42 s against sign-off's guide of 40 s.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), KLayout, Icarus
Verilog, Verilator 5, and Python 3 with NumPy.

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
| synth | flow | Yosys synthesis of the full design | 673 |
| floorplan | flow | outline, pins, macros, taps, power grid | 243 |
| place | flow | global placement with scan stitching, resizing, detailed placement | 966 |
| check-place-func | flow | constraints in func mode, macros, legal placement, supply pins, grid, slack | 380 |
| check-place-shift | flow | constraints in shift mode | 87 |
| check-floorplan | flow | floorplan and scan targets on the placed database | 15 |
| early | flow | `signoff run --early` on the placed database | 304 |
| signoff-design | RTL | `signoff run signoff/cnr.toml --only lock,design,bench,coverage,mutants` | 484, failed |
| unit | RTL | model self-checks and the unit testbenches | 410 |

The times come from `.ci/run` on a clean clone of 2aa0df7, with NUM_CORES=4
and the run pinned to four cores of this machine while other jobs ran on it.
It took 2,263 s and ended with `8 passed, 1 failed`. signoff-design failed
because the bench's pixel_reset and resync runs still expect the pixel reset
on the second clk edge, which d510d82 moved to the third, so coverage and
mutants did not run. On c2e5d7c, whose bench passes, the RTL lane alone took
782 s with them. The same run of the single-lane CI before it took
3,046 s. runs/ci_steps.rst has both runs and why CI still places to the end
of detailed placement.

    make signoff

rebuilds the design from a clean checkout to GDS (synthesis, floorplan,
placement, clock tree, global and detailed routing, the ECO stage when
CNR_ECO=1, final report) and then runs, side by side, `signoff run
signoff/cnr.toml` in both modes at every corner, the project's own checks
of the routed design (scan shift through every chain, the four-state reset
simulation, clock insertion delay and skew at SS, the final floorplan with
SLVT share, utilization and pin sides) and the filter latency. It takes
about five hours on eight threads and needs about 46 GB of memory in
detailed routing. `make views` writes the hand-off views
(GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC and the timing summary)
into build/flow/views, and `make signoff` writes them before its steps.
The LEF, both Liberty models and the timing summary are also kept in views/,
written from the first full pass, which is not signed off
(runs/views_26f8f5a.rst). `make check-views` reads the LEF and each model
back in a top and holds them to the summary. The block is flat, so the flat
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
