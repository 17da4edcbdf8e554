Release run, make signoff from a clean checkout of b040754
==========================================================

Release 1.0 is to be one ``make signoff`` from a clean checkout of the
release commit, then ``make views``. This run is ``make signoff`` from a
clean clone of b040754 (RTL 84ea1db, the flow of a76ef7b, the seventh
pass's views ae57672 and its pending list with the hold and slew rows
taken out), with build/ linked to an empty folder, NUM_CORES=8 and
ROUTE_CORES=14 (the defaults), and the ECO stage on. The machine is new to
this run and slower than the seventh pass's. A 16 GB swap file was added by
hand before the run as a guard; it is not part of the project. For the
first 35 minutes a hand run of ``.ci/run`` shared the machine
(runs/ci_steps.rst); after it nothing else ran.

The run went from synthesis to the final database and GDS in 5 h 15 min
(17:30 to 22:45), and its final database is the seventh pass's byte for
byte (section The final database). Its views and sign-off steps began at
23:02, and the run was stopped at about 23:15, when the working session's
time ran out, with ``signoff run`` still going: this run has no sign-off
verdict, and release 1.0 is not made. Its build folder holds every stage,
so a ``make signoff`` from a clean checkout of the same flow, on the same
build folder, redoes only the views and the steps; the machine may not keep
it.

Steps that ended
----------------

From build/signoff/steps, before the stop:

- check-scan-shift: SCAN SHIFT PASS, 10 passed, 20,045 of 20,045 flops
  shifted; chain lengths 2,370, 2,370, 2,371, 2,370, 2,370, 2,371, 2,370,
  2,371 and 1,082.
- check-reset-sim: RESET SIM PASS, 5 passed, 0 failed.
- check-floorplan-final: passes; starting utilization 52.1%, cells and
  macros fill 55.0%, pin sides 0 misplaced.
- check-views: VIEWS READ BACK PASS at SS and at FF.
- check-clock-tree: CLOCK TREE FAIL, 1 failed: clk insertion 340.7 ps
  (cap 350, met), skew 119.6 ps (cap 80, missed), 20,055 of 20,055 sinks
  reached, 6 of 6 SRAM clock pins on clk.
- filter-latency: passes, 26 cycles against 28 in every run printed
  (workload, commits, min_geometry, source_pause).

``signoff run signoff/cnr.toml -j 8``, as far as it came (its log, 442 s
in)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 99 s
    PASS  design       14 of 14 items passed, 127 s
    PASS  structure    7 of 7 items passed, 145 s
    PASS  placement    4 of 4 items passed, 150 s
    PASS  bench        16 of 16 items passed, 292 s
    PASS  equiv        6 of 6 items passed, 377 s
    PASS  crossings    6 of 6 items passed, 411 s
    PASS  coverage     3 of 3 items passed, 442 s

rebuilt passing shows that the committed views (ae57672) equal the ones
that this run wrote. The checks still to come (mutants, gatesim, rtl,
slack, electrical, clocks, power, ir, drc, lvs, routing and the rest) did
not end, so nothing is known of them from this run.

Stage times and memory
----------------------

From the flow's logs (the Elapsed line of each step), in seconds and MB:

=================== ========= ============ ===================================
Step                Time (s)  Peak (MB)    Seventh pass, whole stage (s)
=================== ========= ============ ===================================
synthesis           606       1,002        278
floorplan           170       1,436        95
placement           882       2,030        497
tree (4_1_cts)      732       2,633        370
global route        1,747     4,755        777
detailed route      8,294     48,183       4,073
ECO, first round    3,093     47,660       1,531
ECO, second round   2,230     46,897       1,031
final report (6_*)  904       5,201        436 (make finish)
=================== ========= ============ ===================================

Synthesis, placement and the tree overlapped the CI run. The single-thread
steps took about twice the seventh pass's time, and detailed routing on 14
threads took 2 h 18 min against 1 h 4 min. A sample of the machine's memory
every 20 s read 906 MB available at the lowest (19:55, in detailed routing),
with no swap in use then; the ECO stage's router later used up to
4.2 GB of swap. The router's peak of 48,183 MB is above the machine's
47 GiB less what the system keeps, so class 8 (router memory) stays open.

The detailed router's violations after each iteration (DRT-0199) were
34,689, 3,728, 2,461, 75, 11, 11 and 0, and the ECO stage's first round
printed the same lines as the seventh pass's, figure for figure::

    ECO: routed     setup    14.5 ps  TNS       0.0 ps  hold   -17.9 ps  slew 1  cap 0
    ECO: new, resized or moved cells: 139; their nets: 278, wires taken out here: 139, nets now without wires: 278
    ECO: router step 0 (rip-up mode 3, offset 0): 341 violations, 826 s
    ECO: router step 1 (rip-up mode 0, offset 0): 168 violations, 969 s
    ECO: router step 2 (rip-up mode 0, offset -2): 3 violations, 43 s
    ECO: router step 3 (rip-up mode 0, offset -5): 0 violations, 5 s
    ECO: after ECO  setup    14.5 ps  TNS       0.0 ps  hold    -5.4 ps  slew 0  cap 0

and the second round as well, with its router step 0 at 6 violations in
838 s and step 1 at 0, ending::

    ECO: after ECO  setup    14.5 ps  TNS       0.0 ps  hold     5.1 ps  slew 0  cap 0

The ECO rounds' times are from the files' times (end of the fill step to
the end of each round's log), since their logs have no Elapsed line; the
peaks are the routers' (DRT-0267).

The final database
------------------

The final database is the seventh pass's, byte for byte: 6_final.odb has
the sha256 2a9c5b6c2dc18731..., the checksum that the first line of the
committed timing summary (views/cnr_timing.txt, ae57672) names. So the
flow of a76ef7b repeats exactly from a clean checkout on another machine
at the same thread counts, and every figure that the seventh pass measured
on its final database holds for this one. Its 6_final.gds (sha256
9a3c1be587d78356...) is drawn in runs/layout_release_b040754.png by
flow/layout_picture.py.
