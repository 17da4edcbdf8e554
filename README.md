# Sydney-CNR

Sydney-CNR is the multiscale chroma noise reducer of a smartphone ISP. It takes
a 4:2:0 pixel stream on AXI4-Stream, averages chroma and its co-sited luma down
two levels, filters all three levels with one time-shared 5x5 edge-stopping
filter, joins them back from coarse to fine with a joint bilateral upsampler
and a blend, and sends the result out with the original luma. It is one flat
ASAP7 macro, `cnr`, clocked at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C), with
six SRAM macros, and it is placed twice on the ISP.

![Placement of cnr](runs/place_c7f8a6b.png)

Macros are grey on the south edge, cells are coloured by unit (filter orange,
upsampler pink, window light blue, delay violet, coarse store green, ring node
black).

## Status

The block is placed but not routed, and it is not signed off. The RTL, the
bit-exact model, the cycle model and the testbench are complete at full size,
and the design is placed on its floorplan. Clock tree, routing, GDS and a
whole `signoff run` have not been run yet.

The RTL last changed in commit c7f8a6b, and the figures below come from that
commit unless the table names another. The commits after it change the
flow's port buffering and placement settings, the checks and the documents.
A clean clone of commit 439ee1f ran the CI command in about an hour with all
seven steps passing.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, workload run | 1000 pixels per kcycle | 1000 | signoff `--only bench,mutants` at c7f8a6b |
| Testbench, eleven runs bit-exact against the model | all pass | all pass | same run |
| Line and branch coverage | 90% each | passes | signoff `--only bench,coverage,mutants` at fa071f7 |
| Mutants caught | 26 of 30, 14 of 20 in control | passes, one survivor (tb/README.rst) | signoff `--only bench,mutants` at c7f8a6b |
| Filter latency, window SRAM read to sample | 28 cycles | 26 | tests/unit/run_pipeline_occupancy.sh at c7f8a6b |
| Cycle model, 512 x 32, 512 x 512, 64 x 32 back to back | no stall | no stall, 1000 | model/cycle_model.py at c7f8a6b |
| Worst setup slack at placement, SS, func | -47 ps or better | +48.4 ps, no failing endpoint | runs/place_c7f8a6b.rst |
| SLVT share of cells | 32% at most | 7.4% | runs/place_c7f8a6b.rst |
| Starting utilization | 52% | 52%, die 353.16 x 176.58 um | runs/place_c7f8a6b.rst |
| Cells | about 50,000 | 133,279 synthesized, 128,310 placed | runs/place_c7f8a6b.rst |

## Open

- Cell count. The first synthesis gave 141,240 cells at LANES = 9
  (runs/first_synthesis.rst), against the plan's estimate of 60,000 and the
  requirement of about 50,000. The filter alone is about 48,000 cells and the
  upsampler 19,000. LANES = 9 is kept because 13 is larger still. This is
  finding 11 of the design review and stays open. The locked limits file plans
  100,000 cells, which is not what the requirements say.
- Clock tree, routing, GDS, scan shift simulation, the four-state reset
  simulation and a full `signoff run` have not been run.
- Hold is not repaired before the clock tree. The placed database shows hold
  misses of about 12 ps at the SRAM inputs with ideal clocks.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator 5, and
Python 3 with NumPy.

## Test

    make ci

runs what CI runs: synthesis and placement of the full design, the checks of
the placed database in both modes, the floorplan check, `signoff run --early`
on the placed database, and `signoff run signoff/cnr.toml --only
lock,design,bench,mutants`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of every unit, one module a file |
| tb/ | top-level testbench |
| tests/ | generated cases (tests/cases) and unit testbenches (tests/unit) |
| model/ | bit-exact model, cycle model, case generator |
| constraints/ | SDC by mode |
| flow/ | ORFS settings, hooks, floorplan generator, grid, scan |
| scripts/ | floorplan check |
| signoff/ | sign-off configuration and locked limits |
| doc/ | specification, micro-architecture, interface, review table, integration notes |
| runs/ | table of runs, run records and pictures |
