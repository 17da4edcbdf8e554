# Sydney-CNR

Sydney-CNR is the multiscale chroma noise reducer of a smartphone ISP. It takes
a 4:2:0 pixel stream on AXI4-Stream, averages chroma and its co-sited luma down
two levels, filters all three levels with one time-shared 5x5 edge-stopping
filter, joins them back from coarse to fine with a joint bilateral upsampler
and a blend, and sends the result out with the original luma. It is one flat
ASAP7 macro, `cnr`, clocked at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C), with
six SRAM macros, and it is placed twice on the ISP.

![Routed layout of cnr, routing layers M2 to M7](runs/layout_84ea1db.png)

The picture is the routed fourth pass (RTL 84ea1db, flow 3b0186d, from its
6_final.gds). The six SRAMs
stand on the south edge, the stream enters on the west edge and leaves on
the east, and the ring and scan pins are on the north edge. It shows the
routing layers of the GDS (M2 blue, M3 green, M4 orange, M5 pink, M6 violet,
M7 black).

## Status

The block is not signed off.

The last run of `make signoff` is the seventh pass
(runs/seventh_pass_a76ef7b.rst): a clean checkout of a76ef7b (RTL
84ea1db) rebuilt on a new machine with the ECO stage on, 2 h 31 min from
synthesis to the final database, with views committed as ae57672 before
sign-off. Sign-off read SIGNOFF FAIL with 27 items passed and slack and
electrical failed only because the pending rows for hold and slew were
still listed: no hold endpoint and no slew pin fails at any corner (hold
+5.1 ps at FF, setup +14.5 ps at SS by the timing summary). Those rows are
now taken out; signoff has not run again since, so no SIGNOFF PASS is on
record. The routers peaked at 47.8 GB and needed a hand-made swap file
(5.4 GB used at most), so the router memory stays open, and the clock skew
is 119.6 ps against 80 (make check-clock-tree, insertion 340.7 ps).
The sections below keep the earlier passes' account.

The RTL was frozen at commit 26f8f5a, and two changes have come since, each
with its reason: the pixel reset reaches the logic through registered copies
(d510d82, for the first pass's setup miss), and the ring reset asserts on a
ring_clk edge (84ea1db, from the design review of the changes). The die is
fixed at 352.62 x 176.31 um (62,171 um2 at most by the locked goal), and
`flow/floorplan.py` keeps it.

The last run of `make signoff` is that of the fourth pass
(runs/fourth_pass_84ea1db.rst: RTL 84ea1db, flow 3b0186d, ECO stage off).
It rebuilt the third pass's flow from committed files on a new machine,
with the same global route, and routed it on 14 threads with jemalloc in
2 h 45 min, without swap, at a peak of 47,061 MB. Setup is met at every
corner (+16.4 ps at SS), the clock insertion delay is within its cap
(342.8 ps at SS), and the own checks of scan shift, the four-state reset,
the final floorplan, the views' read-back and the filter latency pass.
Hold misses by 19.2 ps at FF on 173 endpoints, 21 pins break the slew
limit at SS, the skew is 123.3 ps against 80, and scan_out[2] has no
port buffer; with rtl and clock slew at TT these kept the block from
SIGNOFF PASS (SIGNOFF FAIL: 24 passed; failed slack, electrical, rebuilt;
open rtl, clocks).

The fifth pass (runs/fifth_pass_84ea1db.rst) took this routed database
through the ECO stage, whose router did not converge (about 2,000
violations after three full iterations of about 45 minutes each). The
same pass found the causes of two misses: the rtl check's 570 registers
are ones that synthesis merged into equal registers, now listed as
retimed, and with that configuration (10a7868) `signoff run --only rtl` on
the fourth pass's final database passes every item; and scan_out[2] lost
its buffer in the scan stitch, now fixed (a22bb80) but not yet in a routed
database.

The sixth pass (runs/sixth_pass_84ea1db.rst) ran the ECO stage to the end
on the same routed database. The router's full iterations rip up every net
of the die; the stage now steps it (one incremental step, then steps at
violations) and takes the tree's double-spacing rule off the clock nets,
which the router could not lay again beside the rails. Its first round
routed clean in 62 minutes (985 violations after the incremental step, 0
after five more steps) and a second round, on the first round's routed
wires, in 20 minutes. By the stage's own extraction, which read sign-off's
figures to the tenth of a picosecond on the fourth pass, hold at FF went
from -19.2 ps to +6.0 ps, setup is +13.9 ps, and the slow clock pins and
scan_out[2] have buffers; 14 loads of one select net stay at up to 339 ps
against 320, which repair_design leaves alone. A repeater step for such
loads is committed (90085f0); a third round with it placed six repeaters
and 39 hold buffers and was stopped in its router's second step, so it
has no routed result.
`signoff run --only slack,electrical,clocks,lvs` on the second round's
final database passes clock pin slew at TT (50.1 ps against 60), the port
buffers and LVS, and meets hold at SS and TT. It reads hold -3.1 ps at FF
on 23 ring inputs, which the ECO had read at +7.9 ps because it chose the
register that port budgets count from before reading the parasitics (now
after them, 7bb5e9d), and the same 14 slew pins. Its skew figure rose
from 114.7 to 143.1 ps with the ECO's clock buffers. None of this comes
from a `make signoff` of a clean checkout; the fourth pass's is still the
last full verdict.
The earlier passes are
runs/full_pass_26f8f5a.rst (first full pass, make signoff at e4f04e4),
runs/second_pass_84ea1db.rst and runs/third_pass_84ea1db.rst.
signoff/pending lists every miss with its figure and cause.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, workload run | 1000 pixels per kcycle | 1000 | signoff --only bench,mutants at 4a22dd8 (RTL 84ea1db) |
| Testbench, twelve runs bit-exact against the model | all pass | all pass on RTL; on both netlists 24 of 24 | RTL: signoff --only bench,mutants at 4a22dd8; netlists: fourth pass, make signoff at 3b0186d, signoff gatesim |
| Line and branch coverage | 90% each | passes, 3 of 3 items | .ci/run on a clean clone of 5c9b2aa, step signoff-design |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20; one survivor (tb/README.rst) | signoff --only bench,mutants at 4a22dd8 |
| Filter latency, window SRAM read to sample | 28 cycles | 26 | fourth pass, make signoff at 3b0186d, make filter-latency |
| Worst setup slack, SS, func | 0 or better | +16.4 ps (u_upsampler.exp_value[22]); after the ECO +13.9 ps | fourth pass, make signoff at 3b0186d, signoff slack; after the ECO: sixth pass, as above |
| Worst hold slack | 0 or better | seventh pass (make signoff at a76ef7b): no failing endpoint at any corner, +5.1 ps at FF by the timing summary; earlier: -19.2 ps at FF on 173 endpoints, -13.1 ps at TT on 17, -2.7 ps at SS on 1; after the ECO: -3.1 ps at FF on 23 ring inputs, met at TT and SS | fourth pass, make signoff at 3b0186d, signoff slack (ECO stage off); after the ECO: sixth pass, signoff run --only slack,electrical,clocks,lvs at 33fa7d1 |
| Slew, capacitance | Liberty's and the SDC's | seventh pass (make signoff at a76ef7b): none over; earlier: slew: 21 pins over at SS, worst 372.4 ps against 320; after the ECO 14 pins, 338.8 ps; capacitance met | fourth pass, make signoff at 3b0186d, signoff electrical; after the ECO: sixth pass, as above |
| Clock pin slew at TT | 60 ps | 132.05 ps on 6 pins; after the ECO 50.1 ps, none over | fourth pass, make signoff at 3b0186d, signoff clocks; after the ECO: sixth pass, as above |
| clk insertion delay at SS | 350 ps at most | 342.8 ps | fourth pass, make signoff at 3b0186d, make check-clock-tree on extracted wires |
| clk skew at SS | 80 ps at most | 123.3 ps; seventh pass 119.6 ps (insertion 340.7 ps) | same; seventh pass, make signoff at a76ef7b, make check-clock-tree |
| Power at TT, workload | no limit | 102.0 mW (clock 27.8, SRAMs 32.6, leakage 1.1) | fourth pass, make signoff at 3b0186d, signoff power (report.json figures) |
| Static IR drop | 3% | 0.55% VDD, 0.48% VSS | fourth pass, make signoff at 3b0186d, signoff ir (ir/VDD.log, ir/VSS.log) |
| DRC, LVS, routing | clean | DRC 3 of 3 (130 of 648 windows, as sign-off draws them), LVS 7 of 7, routing 5 of 5 | fourth pass, make signoff at 3b0186d |
| Scan shift, 9 chains | every chain | 20,045 of 20,045 flops shifted | fourth pass, make signoff at 3b0186d, make check-scan-shift |
| Four-state reset simulation | no unknown control output | none unknown (5 of 5 ports) | fourth pass, make signoff at 3b0186d, make check-reset-sim |
| SLVT share of cells | 32% at most | 8.2% (12,291 of 150,446) | fourth pass, make signoff at 3b0186d, make check-floorplan-final |
| Starting utilization | 52% | 52.1% | second pass, flow/floorplan.py record |
| Pin sides | stream west and east, ring and scan north | 0 misplaced | fourth pass, make signoff at 3b0186d, make check-floorplan-final |
| Cells | 135,000 (locked plan; requirements: about 50,000) | 132,936 synthesized (RTL 84ea1db); doc/unit_cells.rst by unit | second pass, synthesis |
| Die area | 62,171 um2 at most | 62,171 um2 (352.62 x 176.31 um) | flow/floorplan.py |
| Netlist against RTL (signoff rtl) | every item passes | 7 of 7 items pass (21,501 of 21,525 registers proved, 24 on 64 random runs) on the fourth pass's final database | fifth pass, signoff run --only rtl with the configuration of 10a7868 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 passed; failed slack and electrical only on stale pending rows (now removed, not rerun) | seventh pass, make signoff at a76ef7b (views ae57672) |

## Open

- Clock tree. The skew cap is missed: 123.3 ps routed on the fourth pass
  (insertion 342.8 ps, within its cap), 117.2 ps routed on the first pass,
  and 89.0 ps over the registers at the tree stage of the third pass,
  whose tree the fourth rebuilt, against 80. So the routed tree reads
  34 ps more skew than the tree builder's wire model. The latest sinks are the anchor and guide
  readers' slots and the earliest the delay unit's output word
  (runs/fourth_pass_84ea1db.rst). With every clock net built, the gated
  registers now arrive with the rest. The late tail is gated registers behind two buffer levels that the
  tree builder adds below a copy of 12 sinks (specification, section Clock
  tree). The ECO's clock buffers for slow clock pins put those pins later
  still: sign-off's skew figure went from 114.7 to 143.1 ps on the sixth
  pass (runs/sixth_pass_84ea1db.rst), so the tree's leaf nets, not a buffer
  after them, are where the clock slew is to be fixed.
- Hold. The fourth pass's sign-off misses hold by 19.2 ps at FF on 173
  endpoints, led by a guide reader slot behind its gate copy. At global
  routing the third pass missed by up to 25.6 ps at FF on 203 endpoints
  by the global routes' estimate, most of them the
  chroma buffer SRAM's write data inputs, which the tree's hold repair on
  placement estimates leaves about 25 ps short once the SRAM clock pins are
  routed. The flow leaves them to the ECO stage. Why a global route from
  scratch after repair read 150 ps worse than the first routes is not
  known, so the hook routes only the changed nets.
- Delay unit readers. Their slot select lines cross the SRAM channels, and
  were the worst setup paths until the global-route hook repaired them (a
  BUFx2 with 19 loads and 53.6 fF before). Their placement is still to be
  taken at its cause.
- ECO stage (flow/eco.tcl, on by default, CNR_ECO=0 turns it off). It has
  run to the end only by hand on the fourth pass's routed database (sixth
  pass, runs/sixth_pass_84ea1db.rst): the first round as a make stage, the
  second round with the eco2 stage's commands, neither from a clean
  checkout and neither with the repeater step of 90085f0; a third round
  with it was stopped in its router. Its router runs
  without the tree's double-spacing rule on the clock nets. Its router
  needs 44 to 47 GB, like the route's, so it needs the machine alone.
- Detailed routing memory. The router keeps every worker of a group until
  the group ends, so its memory is the group's working set: 47,061 MB at
  its peak on the fourth pass (runs/fourth_pass_84ea1db.rst), with 0.5 GB
  of the machine's 47 GiB left and no swap in use. With jemalloc in place
  of the C library's allocator (3b0186d) the memory falls back to 5 to
  11 GB between groups, and the route at 14 threads took 2 h 45 min
  against 5 h 11 min at 8, with the same violations after each iteration
  and the same 941,972 um of wire; the peak did not fall. What makes a
  worker that large is not measured; the routing layers' grid graph and
  the grid's M1 to M2 via arrays are the probes still to run.
- Cell count. 132,936 synthesized cells against the requirement of about
  50,000, within the locked plan of 135,000. doc/unit_cells.rst shows where
  they go (the filter lanes 39,784, the upsampler 19,846).
- CI took 1,990 s alone on the machine (.ci/run on a clean clone of
  358fd38, 9 passed, 0 failed) against the 20-minute aim. The RTL lane ends
  at 501 s; the rest is the flow lane, in synthesis (470 s on one thread),
  timing-driven global placement (608 s) and check-place-func (297 s), none
  of which keeps two cores busy (runs/ci_steps.rst, section On a quiet
  machine).
- Hand-off views. They are written from the fourth pass's final database,
  which is not signed off, and read back as a top reads them with VIEWS
  READ BACK PASS at SS and FF (make signoff at 3b0186d,
  runs/fourth_pass_84ea1db.rst). Each corner has a max model for setup and
  a min model for hold, and the clock-to-output tables are set to the
  block's own arrivals at 4 fF (runs/views_26f8f5a.rst). The models
  are nominal, since write_timing_model leaves the OCV derates out, so port
  timing at the top is to be signed off flat on the netlist and the SPEF
  (doc/integration.rst, section Hand-off views).
- Design review. The second review of the architecture changes
  (doc/design_review.rst) found two faults in the documents, now corrected
  (the ring reset's shortest pulse and the order of releasing both resets
  at power-on), and the skew budget, which stays open with the clock tree.
  A sticky mismatch flag and a stretched ring reset would need RTL changes
  and are not made.
- One mutant survives (tb/README.rst). It changes only how many beats are
  taken under back-pressure, which the specification leaves open, and no
  test from the specification can kill it.
- Release 1.0 is not made: it needs a closing run that passes.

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
| synth | flow | Yosys synthesis of the full design | 559 |
| floorplan | flow | outline, pins, macros, taps, power grid | 190 |
| place | flow | global placement with scan stitching, resizing, detailed placement | 944 |
| check-place-func | flow | constraints in func mode, macros, legal placement, supply pins, grid, slack | 297 |
| check-place-shift | flow | constraints in shift mode | 55 |
| check-floorplan | flow | floorplan and scan targets on the placed database | 11 |
| early | flow | `signoff run --early` on the placed database | 213 |
| signoff-design | RTL | `signoff run signoff/cnr.toml --only lock,design,bench,coverage,mutants` | 501 |
| unit | RTL | model self-checks and the unit testbenches | 351 |

The times come from `.ci/run` on a clean clone of 358fd38, alone on the
machine, with NUM_CORES at its default of 8 and an empty home. It took
1,990 s and ended with `9 passed, 0 failed`. The lock check reads N/A in a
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
fourth pass the flow took about 4 h 10 min to the final database, 2 h 52 min
of it detailed routing on 14 threads, which needs 47 GB of memory at its
peak (runs/fourth_pass_84ea1db.rst); the final report, the views and the
sign-off steps after it took 1 h 32 min. The two ECO rounds add about
1 h 45 min (sixth pass, runs/sixth_pass_84ea1db.rst) and need the
router's 44 to 47 GB again. `make views` writes the hand-off views
(GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC and the timing summary)
into build/flow/views, and `make signoff` writes them before its steps.
Each corner has a max Liberty model for setup and a min model for hold.
The LEF, the models and the timing summary are also kept in views/,
written from the fourth pass, which is not signed off
(runs/fourth_pass_84ea1db.rst). `make check-views` reads the LEF and each pair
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
