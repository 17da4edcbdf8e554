Layout of 41768c6, make signoff from a clean checkout
=====================================================

This run lays out the RTL of 41768c6 (runs/port_faults_41768c6.rst) with
the SRAMs' hold derate of c619f36 and the grid of 55e73fe, and signs it off.

A clean clone of 40264de (code of 41768c6, records after it) was made on
the machine of the CI rehearsal of 41768c6, with build/ linked to an empty
folder. The CI rehearsal's work folder, which had gone on to the tree and
global routing (``make grt WORK_HOME=build/flow-ci``), was copied in as
build/flow, and ``make grt`` printed "inputs unchanged, results kept" for
synthesis, floorplan, placement, tree and global routing, since each stage
is stamped with the content of its inputs. ``make finish`` then ran
detailed routing, both ECO rounds and the final report (02:58 to 07:02).
The views were written with ``make do-views -j 6`` and committed as
a68d379, so that sign-off's rebuilt check holds them to this layout, and
the clone was moved forward to a68d379, which adds to 40264de only the
views and the documents of 12497ca. ``make signoff NUM_CORES=14
SIGNOFF_ARGS=--record`` then found every stage and view up to date and ran
its steps from 07:14 (3,030 s, exit status 2 from the clock tree check). ROUTE_CORES was 14, its default.
One single-thread simulation at nice 19 shared the machine with detailed
routing for about 40 minutes. A 16 GB swap file, added by hand and not
part of the project, was not used.

The machine is of the slower kind: Yosys took 553 s in the CI rehearsal,
against 281 s on the release run's machine.

Stage times and memory
----------------------

From the flow's logs (the Elapsed line of each step; the ECO rounds from
the files' times), in seconds and MB. The first four rows are the CI
rehearsal's.

=================== ========= ============ ===================================
Step                Time (s)  Peak (MB)    Note
=================== ========= ============ ===================================
synthesis           553       770          1_2_yosys
placement           1,037     1,989        global, resizing, detailed
tree (4_1_cts)      649       2,582
global route        1,498     4,510
detailed route      8,934     35,404       DRT-0267 peak 34,575
ECO, first round    3,128     38,095       router peak (DRT-0267)
ECO, second round   1,968     38,090       router peak (DRT-0267)
final report (6_*)  597       4,208        6_report 504 s
views               709       3,863        two sessions, then four
=================== ========= ============ ===================================

Detailed routing on 14 threads with jemalloc left 34,643 violations after
iteration 0, then 3,871, 2,271, 76, 9, 9 and 0. A sample of the machine's
memory every 30 s read 9.5 GB available at the lowest, and no swap was in
use at any sample. With the grid of 55e73fe the router peaks at 34.6 GB
(47.0 GB on the release run), and the ECO stage's routers at 38.1 GB
(46.6 and 44.6 GB).

ECO stage
---------

The stage's own lines (5_4_eco.log and 5_5_eco2.log)::

    ECO: routed     setup    36.5 ps  TNS       0.0 ps  hold   -21.9 ps  slew 0  cap 0
    ECO: new, resized or moved cells: 181; their nets: 361, wires taken out here: 180, nets now without wires: 361
    ECO: router step 0 (rip-up mode 3, offset 0): 272 violations, 947 s
    ECO: router step 1 (rip-up mode 0, offset 0): 128 violations, 994 s
    ECO: router step 2 (rip-up mode 0, offset -2): 0 violations, 32 s
    ECO: after ECO  setup    36.5 ps  TNS       0.0 ps  hold     5.4 ps  slew 0  cap 0
    (second round)
    ECO: new, resized or moved cells: 5; their nets: 10, wires taken out here: 0, nets now without wires: 10
    ECO: router step 0 (rip-up mode 3, offset 0): 0 violations, 855 s
    ECO: after ECO  setup    36.5 ps  TNS       0.0 ps  hold     6.1 ps  slew 0  cap 0

Before its repair the routed database read -21.9 ps of hold with the SRAMs'
hold checks derated to 55 ps (-17.9 ps on the release run without the
derate). The first round also gave four clock pins over the clock slew
limit a buffer of their own (eco_clock_buffer_0 to 3), one of which drives
u_delay.u_guide_reader.slots[126], now clk's latest sink.

Own checks
----------

From build/signoff/steps:

- check-scan-shift: SCAN SHIFT PASS, 10 passed, 20,230 of 20,230 flops
  shifted; chains of 2,393, 2,394, 2,393, 2,394, 2,393, 2,394, 2,393,
  2,394 and 1,082 flops.
- check-reset-sim: RESET SIM PASS, 5 passed, 0 failed.
- check-clock-tree: CLOCK TREE FAIL, 1 failed: clk insertion 323.0 ps at
  u_delay.u_guide_reader.slots[126] (cap 350, met), earliest 224.9 ps at
  u_scheduler.u_level0_sequencer.created_pass[20], skew 98.2 ps (cap 80,
  missed); 20,240 of 20,240 sinks reached; 6 of 6 SRAM clock pins on clk;
  ring_clk 225.4 ps and 41.4 ps.
- check-floorplan-final: 54 passed; starting utilization 52.3%, cells and
  macros fill 55.2% of the core, SLVT 14,489 of 150,998 cells (9.6%), pin
  sides 0 misplaced.
- check-views: VIEWS READ BACK PASS at SS and at FF.
- filter-latency: 28 cycles in steady state against 28 in each of the four
  runs printed (workload, commits, min_geometry, source_pause). In the
  workload run 12,046 of 12,288 level-0 jobs are in steady state, the
  shortest takes 26 cycles and the longest 9,930.

Sign-off
--------

``signoff run signoff/cnr.toml -j 14 --record`` inside make signoff
(build/signoff/steps/signoff-run.log)::

    signoff run signoff/cnr.toml -j 14 --record
    signoff 1.6d: cnr (block, asap7); logs in /var/cache/rel-build/signoff/cnr
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 108 s
    PASS  size         2 of 2 items passed, 110 s
    PASS  structure    7 of 7 items passed, 154 s
    PASS  placement    4 of 4 items passed, 189 s
    PASS  grid         7 of 7 items passed, 225 s
    PASS  bench        16 of 16 items passed, 272 s
    PASS  crossings    6 of 6 items passed, 331 s
    PASS  equiv        6 of 6 items passed, 388 s
    PASS  coverage     3 of 3 items passed, 425 s
    PASS  macros       11 of 11 items passed, 592 s
    PASS  lvs          7 of 7 items passed, 887 s
    PASS  mutants      2 of 2 items passed, 1013 s
    PASS  electrical   13 of 13 items passed, 1271 s
    PASS  parasitics   3 of 3 items passed, 1277 s
    PASS  slack        36 of 36 items passed, 1283 s
    PASS  corners      11 of 11 items passed, 1285 s
    PASS  power        4 of 4 items passed, 1618 s
    PASS  ir           2 of 2 items passed, 1875 s
    PASS  exceptions   3 of 3 items passed, 2016 s
    PASS  constrained  19 of 19 items passed, 2017 s
    PASS  clocks       16 of 16 items passed, 2017 s
    PASS  sdc          21 of 21 items passed, 2017 s
    PASS  drc          3 of 3 items passed, 2030 s
    PASS  gatesim      24 of 24 items passed, 2460 s
    PASS  routing      5 of 5 items passed, 2846 s
    PASS  rtl          7 of 7 items passed, 2997 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cnr: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures from build/signoff/cnr/report.json: setup slack +36.5 ps at SS
(setup_slack_func_SS_ns 0.036505; +203.7 ps at TT, +275.2 ps at FF), hold
slack +5.9 ps at FF (hold_slack_func_FF_ns 0.005914; +15.2 ps at TT,
+28.0 ps at SS), the same in shift mode; power 102.3 mW at TT on the
workload (clock 28.0 mW, SRAMs 32.5 mW, leakage 1.2 mW); static IR drop
0.71% on VDD (4.94 mV) and 0.65% on VSS (4.56 mV), against 3%; wire
910,772 um, M7 11,043 um of it; 0 router violations; 133,607 synthesized
and 150,998 placed cells; sign-off's own clock figures: clk latency
269.8 ps, skew 89.0 ps (clock_skew_ns, not a judged item), clock pin slew
43.1 ps. runs/signoff.csv is this run's record (--record).

The lock check passed against the locked limits beside the clone. Against
the release run: setup +36.5 ps (+14.5), hold +5.9 ps at FF (+5.1, then
with a 50 ps SRAM hold), wire 910,772 um (937,423), IR drop 0.71% on VDD
(0.65%), power 102.3 mW (102.1).

Timing summary of the views (views/cnr_timing.txt, same database)::

    func mode at SS: setup  36.5  hold 28.0  (u_filter.g_lane[3].u_lane.exp_value[7], u_filter.g_lane[4].u_lane.distance[1])
    func mode at FF: setup 275.5  hold  6.1  (u_output.u_beats.count[1], u_filter.g_total[1].reduced[37])
    least port slack: s_axis_in hold +6.1 ps at FF, ring_in hold +6.3 ps at FF

.. image:: layout_41768c6.png

The routed layout from 6_final.gds (flow/layout_picture.py).

What this run does not close
----------------------------

- The clk skew, 98.2 ps against the specification's 80 ps, which the
  project's own check measures and sign-off does not judge, stays in
  signoff/pending (row clock_tree).
- The stages up to global routing were not run again in this clone. They
  come from the CI rehearsal of 41768c6 on the same machine, whose inputs
  are the same by content, so a run from an empty build folder would have
  run them with the same inputs; whether it gives the same final database
  byte for byte was not checked.
- The release bars (``signoff run --release``) were not run.
