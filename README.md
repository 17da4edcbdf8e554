# Sydney-CNR

Sydney-CNR is the multiscale chroma noise reducer of a smartphone ISP. It takes
a 4:2:0 pixel stream on AXI4-Stream, averages chroma and its co-sited luma down
two levels, filters all three levels with one time-shared 5x5 edge-stopping
filter, joins them back from coarse to fine with a joint bilateral upsampler
and a blend, and sends the result out with the original luma. It is one flat
ASAP7 macro, `cnr`, clocked at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C), with
six SRAM macros, and it is placed twice on the ISP.

![Placement of cnr after global routing](runs/place_26f8f5a.png)

The six SRAMs stand grey on the south edge, the stream enters on the west
edge and leaves on the east, and the ring and scan pins are on the north
edge. Cells are coloured by unit (filter orange, upsampler pink, window light
blue, delay violet, coarse store green, ring node black); light grey cells are
the table copies, clock buffers and repair buffers.

## Status

The RTL is frozen at commit 26f8f5a. Later RTL changes need a reason from a
report, a review or a failing test. The die is fixed with it at
352.62 x 176.31 um (62,170 um2), 52% starting utilization.

The block is not signed off, and its first full pass is not finished. The
design has been synthesized, placed, given its clock tree and routed
globally, with no overflow, and the project's own scan shift, reset,
floorplan and tree checks have run on that database. Detailed routing, the
GDS and a whole `make signoff` have not finished yet (runs/full_pass_26f8f5a.rst).

The figures below come from the first full pass (runs/full_pass_26f8f5a.rst:
RTL of 26f8f5a, flow of 0da81ce) unless the table names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, workload run | 1000 pixels per kcycle | 1000 | signoff `--only lock,design,bench,coverage,mutants` at 8656ef9 |
| Testbench, twelve runs bit-exact against the model | all pass | all pass | same run |
| Line and branch coverage | 90% each | passes, 3 of 3 items | same run |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20, one survivor (tb/README.rst) | same run |
| Filter latency, window SRAM read to sample | 28 cycles | 26 | `make unit` at 6039973 |
| Cycle model, 512 x 32, 512 x 512, 64 x 32 back to back | no stall | no stall, 1000 | model/cycle_model.py at c7f8a6b |
| Worst setup slack, SS, func | 0 or better | +11.2 ps after the tree's repair, -26.8 ps with global-route parasitics | first full pass |
| Worst hold slack | 0 or better | +10 ps after the tree's repair, -13.0 ps with global-route parasitics | first full pass |
| clk insertion delay at SS | 350 ps at most | 485.3 ps estimated (380 ps with M5's clock resistance) | `make check-clock-tree`, first full pass |
| clk skew at SS | 80 ps at most | 195.7 ps estimated (88 ps with M5's clock resistance) | same |
| SLVT share of cells | 32% at most | 4.9% | `check_floorplan.py --stage final`, first full pass |
| Starting utilization | 52% | 52.0% | same |
| Pin sides | stream west and east, ring and scan north | 0 misplaced | same |
| Scan shift, 9 chains | every chain | 20,019 of 20,019 flops shifted | `make check-scan-shift`, first full pass |
| Four-state reset simulation | no unknown control output | none unknown | `make check-reset-sim`, first full pass |
| Global routing overflow | none | none, 19.8% of tracks | first full pass |
| Cells | about 50,000 | 132,426 synthesized, 139,216 after the tree | first full pass |
| Sign-off | SIGNOFF PASS | not yet run on a routed design | |

## Open

- The first full pass has to finish: detailed routing, the final report with
  extraction and IR drop, the GDS, the hand-off views and one `make signoff`
  with a verdict. Its misses then join signoff/pending.
- Timing with global-route parasitics misses setup by 26.8 ps (TNS
  -447 ps) and hold by 13.0 ps, and the scan enable breaks the slew limit at
  the split clock gates' SE pins (387 ps against 320). The flow repairs only
  after the clock tree, so these are for an ECO stage on the routed database,
  which is not written yet.
- Clock tree. The ICG cells take 170 to 250 ps at SS, so the gates hang on a
  branch of their own, which the tree builder balances only roughly. The
  estimate misses both caps (runs/clock_tree_trials.rst); signoff/pending
  lists it as clock_tree.
- Cell count. 132,426 synthesized cells against the plan's estimate of
  60,000 and the requirement of about 50,000 (finding 11 of the design
  review). The filter alone is about 53,000 cells and the upsampler 18,000.
  LANES = 9 is kept because 13 is larger still. The locked limits plan
  100,000 cells, which is not what the requirements say; signoff/pending
  lists both.
- CI takes about 40 to 60 minutes against the 20-minute aim, most of it in
  synthesis and placement of the full design.
- One mutant survives (tb/README.rst). It changes only how many beats are
  taken under back-pressure, which the specification leaves open.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), KLayout, Icarus
Verilog, Verilator 5, and Python 3 with NumPy.

## Test

    make ci

runs what CI runs: synthesis and placement of the full design, the checks of
the placed database in both modes, the floorplan check, `signoff run --early`
on the placed database, `signoff run signoff/cnr.toml --only
lock,design,bench,coverage,mutants`, and the unit testbenches with the model's
self-checks.

    make signoff

rebuilds the design from a clean checkout to GDS (synthesis, floorplan,
placement, clock tree, global and detailed routing, an ECO stage on the
routed database, final report) and then
runs `signoff run signoff/cnr.toml` in both modes at every corner, the
project's own checks of the routed design (scan shift through every chain,
the four-state reset simulation, clock insertion delay and skew at SS, the
final floorplan with SLVT share, utilization and pin sides) and the filter
latency. It takes several hours. `make views` writes the hand-off views
(GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC) into
build/flow/views. The block is flat, so the flat timing script of a
hierarchy does not apply to it.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of every unit, one module a file |
| tb/ | top-level testbench |
| tests/ | generated cases and bad inputs (tests/cases), unit testbenches (tests/unit) |
| model/ | bit-exact model, cycle model, case generator |
| constraints/ | SDC by mode |
| flow/ | ORFS settings and hooks: floorplan, grid, scan, clock tree, views, pictures |
| scripts/ | the project's own checks of the layout |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, micro-architecture, interface, review table, integration notes |
| runs/ | table of runs, run records and pictures |
