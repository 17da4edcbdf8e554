Seventh pass, make signoff from a clean checkout with the ECO stage on
=====================================================================

The flow of a76ef7b (RTL 84ea1db) was rebuilt on a new machine from a
clean checkout, with build/ linked to an empty folder, stage by stage:
``make synth floorplan place cts grt route eco eco2`` with NUM_CORES=8 and
ROUTE_CORES=14 (the defaults), then ``make finish``, ``make keep-views``
(committed as ae57672, so that sign-off's rebuilt check holds them to the
layout) and ``make signoff SIGNOFF_ARGS=--record``. Nothing else ran on the
machine. A 16 GB swap file was added by hand before the run as a guard; it
is not part of the project. The machine is faster than the fourth pass's:
synthesis took 278 s against 470 s there.

Stage times and memory
----------------------

From /usr/bin/time around each make target:

=================== ========= ============ ==========================
Stage               Time (s)  Peak (MB)    Note
=================== ========= ============ ==========================
synth               278       978
floorplan           95        1,403
place               497       1,983
cts                 370       2,568        8 threads
grt                 777       4,648        8 threads
route               4,073     46,989       14 threads, jemalloc (DRT-0267)
eco (first round)   1,531     47,768       router peak (DRT-0267)
eco2                1,031     47,383       router peak (DRT-0267)
finish              436       5,131        final report, GDS
keep-views          477       2,184        two sessions at a time
=================== ========= ============ ==========================

The flow from synthesis to the final database took 2 h 31 min. A sample of
the machine's memory every 30 s read 770 MB available at the lowest
(13:23, in the ECO's second round) and 5.4 GB of swap in use at the most,
so the router and the ECO stage's router did not fit the machine's 47 GiB
alone on this run; the swap file carried them. Class 8 (router memory)
stays open.

Detailed routing: violations after each iteration 2,461 (iteration 1 and
on as printed by DRT-0199: 2,461, 75, 11, 11, 0), 1 h 3 min 48 s and
13 h 31 min of CPU time (DRT-0267).

ECO stage
---------

The stage's own lines (build/flow/logs/asap7/cnr/base/5_4_eco.log and
5_5_eco2.log)::

    ECO: routed     setup    14.5 ps  TNS       0.0 ps  hold   -17.9 ps  slew 1  cap 0
    ECO: new, resized or moved cells: 139; their nets: 278, wires taken out here: 139, nets now without wires: 278
    ECO: clock nets routed without the tree's spacing rule: 779
    ECO: router step 0 (rip-up mode 3, offset 0): 341 violations, 456 s
    ECO: router step 1 (rip-up mode 0, offset 0): 168 violations, 458 s
    ECO: router step 2 (rip-up mode 0, offset -2): 3 violations, 18 s
    ECO: router step 3 (rip-up mode 0, offset -5): 0 violations, 2 s
    ECO: after ECO  setup    14.5 ps  TNS       0.0 ps  hold    -5.4 ps  slew 0  cap 0
    (second round)
    ECO: new, resized or moved cells: 11; their nets: 22, wires taken out here: 0, nets now without wires: 22
    ECO: router step 0 (rip-up mode 3, offset 0): 6 violations, 450 s
    ECO: router step 1 (rip-up mode 0, offset 0): 0 violations, 4 s
    ECO: after ECO  setup    14.5 ps  TNS       0.0 ps  hold     5.1 ps  slew 0  cap 0

The first round placed three clock buffers and two repeaters (one on
net31469 for 32 select loads). Both rounds routed clean, and the stage ran
to the end as part of make for the first time.

Timing summary of the final database
------------------------------------

From views/cnr_timing.txt (make do-views, 6_final.odb sha256
2a9c5b6c2dc18731, parasitics extracted): func at SS setup +14.5 ps
(u_upsampler.exp_value[26]), hold +26.1 ps; func at FF hold +5.1 ps
(u_delay.u_anchor1_reader.slots[9] SI). Every port group meets its budget.
clk insertion 340.7 ps and skew 119.6 ps, ring_clk 212.8 and 32.5 ps.

Own checks in make signoff
--------------------------

From build/signoff/steps:

- check-scan-shift: SCAN SHIFT PASS, 20,045 of 20,045 flops shifted.
- check-reset-sim: RESET SIM PASS, 5 of 5 ports.
- check-clock-tree: CLOCK TREE FAIL, clk insertion 340.7 ps (cap 350,
  met) and skew 119.6 ps (cap 80, missed); ring_clk 212.8 and 32.5 ps.
- check-floorplan-final: passes; SLVT 12,310 of 150,726 cells (8.2%),
  pin sides 0 misplaced, cells and macros fill 55.0% of the core.
- check-views: VIEWS READ BACK PASS at SS and FF.
- filter-latency: 26 cycles against 28.

Sign-off
--------

``signoff run signoff/cnr.toml`` inside make signoff (15:16 to about
15:56)::

    SIGNOFF FAIL cnr (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, levels, faults, record
    fail pending/slew/*: nothing fails under the pending row cnr:electrical:slew/*: remove the row
    fail pending/hold/*: nothing fails under the pending row cnr:slack:hold/*: remove the row

slack and electrical failed only because their pending rows were still
listed: no hold endpoint and no slew pin fails at any corner. rtl, clocks
(clock pin slew at TT), rebuilt, drc, lvs, routing, ir and gatesim pass.
Both rows are taken out of signoff/pending after this run. signoff has not
been run again with the rows taken out, so no SIGNOFF PASS is on record.
The make target also failed on check-clock-tree (skew 119.6 ps against
80), whose row stays pending.
