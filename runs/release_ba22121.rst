Release run, make signoff from a clean checkout of ba22121
==========================================================

Release 1.0 is one ``make signoff`` from a clean checkout of the release
commit, then ``make views``. This run is ``make signoff`` from a clean
clone of ba22121, with build/ linked to an empty folder on a new machine,
NUM_CORES=8 and ROUTE_CORES=14 (the defaults) and the ECO stage on. Since
b040754 (the first release run, runs/release_b040754.rst), ba22121 changes
only records and adds the Makefile target route-memory-probe, which no
stage reads; the RTL is 84ea1db and the flow a76ef7b's.

The machine is as fast as the seventh pass's (Yosys took 281 s against
278 s). A 16 GB swap file was added by hand before the run as a guard; it
is not part of the project. From 00:59 to 03:25 the global routing of the
router memory probe (runs/route_memory_probe_ba22121.rst) ran beside the
flow's routing and ECO stages at nice 19 on 4 threads, in a build folder of
its own. From 03:25 on, through the views, the project's own checks and the
sign-off run, nothing else ran.

``make signoff`` ran from 00:34:54 to 04:30:49 (3 h 56 min) and exited
with status 2, because the project's own clock tree check failed on the
clk skew (section Own checks). Its sign-off run read SIGNOFF PASS.
``make views`` after it found every view up to date and wrote nothing
(0.6 s).

The final database
------------------

6_final.odb has the sha256 2a9c5b6c2dc18731..., the seventh pass's and the
first release run's, byte for byte, on a third machine. The committed views
(ae57672), written from that database, pass sign-off's rebuilt check. So
every figure of the seventh pass (runs/seventh_pass_a76ef7b.rst) holds for
this database; the figures below are this run's own.

Stage times and memory
----------------------

From the flow's logs (the Elapsed line of each step; the ECO rounds from
the files' times, since their logs have no Elapsed line), in seconds and MB:

=================== ========= ============ ===================================
Step                Time (s)  Peak (MB)    Note
=================== ========= ============ ===================================
synthesis           305       1,002        1_2_yosys 281 s
floorplan           76        1,437
placement           515       2,028
tree (4_1_cts)      370       2,633
global route        956       4,760        pin access 412 s, routing 177 s
detailed route      4,773     48,175       DRT-0267 peak 47,046
ECO, first round    1,640     46,634       router peak (DRT-0267)
ECO, second round   1,228     44,605       router peak (DRT-0267)
final report (6_*)  458       5,201
views               488       3,909        six sessions, two at a time (03:30 to 03:38)
=================== ========= ============ ===================================

The detailed router's violations after each iteration (DRT-0199) were
3,728, 2,461, 75, 11, 11 and 0 from iteration 1 on, as on the seventh pass
and the first release run. Iteration 0 took 20 min; its memory rose to
30.5 GB, 38.9 GB and 37.5 GB within its worker groups (the router's
"Completing" lines) and fell to 9 to 18 GB between them.

A sample of the machine's memory every 20 s read 31 MB available at the
lowest (03:12, in the ECO's second round), with 6.8 GB of swap in use then
and 11.0 GB at the most. The probe's global routing (about 4 GB) ran beside
the ECO rounds then, so this run does not show whether the router alone
would have used swap; on the seventh pass, alone, it used up to 5.4 GB.
Class 8 (router memory) stays open.

ECO stage
---------

The stage's lines are the seventh pass's, figure for figure::

    ECO: routed     setup    14.5 ps  TNS       0.0 ps  hold   -17.9 ps  slew 1  cap 0
    ECO: new, resized or moved cells: 139; their nets: 278, wires taken out here: 139, nets now without wires: 278
    ECO: router step 0 (rip-up mode 3, offset 0): 341 violations, 479 s
    ECO: router step 1 (rip-up mode 0, offset 0): 168 violations, 494 s
    ECO: router step 2 (rip-up mode 0, offset -2): 3 violations, 22 s
    ECO: router step 3 (rip-up mode 0, offset -5): 0 violations, 3 s
    ECO: after ECO  setup    14.5 ps  TNS       0.0 ps  hold    -5.4 ps  slew 0  cap 0
    (second round)
    ECO: new, resized or moved cells: 11; their nets: 22, wires taken out here: 0, nets now without wires: 22
    ECO: router step 0 (rip-up mode 3, offset 0): 6 violations, 541 s
    ECO: router step 1 (rip-up mode 0, offset 0): 0 violations, 4 s
    ECO: after ECO  setup    14.5 ps  TNS       0.0 ps  hold     5.1 ps  slew 0  cap 0

Own checks
----------

From build/signoff/steps (03:39 to 03:41):

- check-scan-shift: SCAN SHIFT PASS, 10 passed, 20,045 of 20,045 flops
  shifted; chains of 2,370, 2,370, 2,371, 2,370, 2,370, 2,371, 2,370,
  2,371 and 1,082 flops.
- check-reset-sim: RESET SIM PASS, 5 passed, 0 failed.
- check-clock-tree: CLOCK TREE FAIL, 1 failed: clk insertion 340.7 ps at
  u_delay.u_anchor1_reader.slots[5] (cap 350, met), earliest 221.1 ps at
  u_filter.g_lane[4].u_lane.weight_sum[2], skew 119.6 ps (cap 80,
  missed); 20,055 of 20,055 sinks reached; 6 of 6 SRAM clock pins on clk;
  ring_clk 212.8 ps and 32.5 ps.
- check-floorplan-final: passes; starting utilization 52.1%, cells and
  macros fill 55.0% of the core, SLVT 12,310 of 150,726 cells (8.2%), pin
  sides 0 misplaced.
- check-views: VIEWS READ BACK PASS at SS and at FF.
- filter-latency: 26 cycles against 28 in each of the four runs printed
  (workload, commits, min_geometry, source_pause).

Sign-off
--------

``signoff run signoff/cnr.toml -j 8`` inside make signoff, 03:39 to 04:30
(build/signoff/steps/signoff-run.log)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 49 s
    PASS  placement    4 of 4 items passed, 72 s
    PASS  structure    7 of 7 items passed, 79 s
    PASS  design       14 of 14 items passed, 116 s
    PASS  bench        16 of 16 items passed, 137 s
    PASS  crossings    6 of 6 items passed, 191 s
    PASS  equiv        6 of 6 items passed, 222 s
    PASS  coverage     3 of 3 items passed, 244 s
    PASS  parasitics   3 of 3 items passed, 573 s
    PASS  electrical   13 of 13 items passed, 573 s
    PASS  slack        36 of 36 items passed, 578 s
    PASS  corners      11 of 11 items passed, 580 s
    PASS  lvs          7 of 7 items passed, 617 s
    PASS  grid         7 of 7 items passed, 918 s
    PASS  power        4 of 4 items passed, 1208 s
    PASS  exceptions   3 of 3 items passed, 1316 s
    PASS  constrained  19 of 19 items passed, 1316 s
    PASS  clocks       16 of 16 items passed, 1317 s
    PASS  sdc          21 of 21 items passed, 1317 s
    PASS  macros       11 of 11 items passed, 1351 s
    PASS  ir           2 of 2 items passed, 1831 s
    PASS  gatesim      24 of 24 items passed, 2331 s
    PASS  routing      5 of 5 items passed, 2712 s
    PASS  drc          3 of 3 items passed, 2748 s
    PASS  mutants      2 of 2 items passed, 2760 s
    PASS  rtl          7 of 7 items passed, 3061 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cnr: 30 passed; not applicable: frozen, antenna, levels, faults

Figures from build/signoff/cnr/report.json: setup slack +14.5 ps
(setup_slack_func_SS_ns 0.014546), hold slack +5.1 ps at FF
(hold_slack_func_FF_ns 0.005126; +14.5 ps at TT, +26.1 ps at SS); power
102.1 mW at TT on the workload (clock 28.0 mW, SRAMs 32.6 mW, leakage
1.1 mW); static IR drop 0.65% on VDD (4.53 mV at clkload0, 126.4 um,
11.6 um) and 0.47% on VSS (3.3 mV at clkbuf_3_0__f_clk), against 3%; wire
937,423 um, M7 21,248 um of it; 0 router violations; sign-off's own clock
figures: clk latency 264.4 ps (mean arrival at SS), skew 109.5 ps
(clock_skew_ns, not a judged item), clock pin slew 39.6 ps.

rtl passed on this run, alone on the machine (class 7), and the lock check
passed against the locked limits beside the clone.

What this run does not close
----------------------------

- The clk skew, 119.6 ps against the specification's 80 ps, which the
  project's own check measures and sign-off does not judge, stays in
  signoff/pending (row clock_tree) with three attempts recorded. The block
  is therefore not signed off against the whole specification, although
  sign-off reads SIGNOFF PASS.
- The router and the ECO stage's router peak at 44.6 to 48.2 GB, at the
  edge of a 47 GiB machine (class 8).

Release bars
------------

``signoff run signoff/cnr.toml --release --out build/signoff/release -j 8``
was started in the release clone at 05:16, after ``make views``. Before a
restart of the machine stopped it, it had printed frozen (N/A), lock,
rebuilt, size, placement and structure as passed. It reached no verdict,
and the build folder was lost with the machine, so the release bars of
this run are not known.
