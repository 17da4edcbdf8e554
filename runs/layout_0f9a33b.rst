Layout of 0f9a33b, make signoff from a clean checkout
=====================================================

This run lays out the RTL of 0f9a33b (the level scheduler of 1807051 and
the chroma buffer check of 0f9a33b, runs/scheduler_falls_1807051.rst) and
signs it off. Sign-off read SIGNOFF PASS (28 checks passed, none failed).
``make signoff`` exited with status 2, because the project's own clock
tree check failed: clk insertion 401.4 ps against 350 and skew 185.2 ps
against 80, at SS. Both stand in signoff/pending (row clock_tree). Every
other own check passed.

A clean clone of 15e09b8 was made with build/ linked to an empty folder, and
``make finish`` ran synthesis to detailed routing there with NUM_CORES at
its default of 8 and ROUTE_CORES at its default of 14. Simulations and
timing sessions of two to four threads shared the machine with it. The
ECO stage was then mended seven times on this routed database. At each
mend the clone moved forward and ``make finish`` kept every stage up to
detailed routing by its content stamp and ran the ECO stage again. At
a89c508 it ran all three ECO rounds and the final report (10:03 to 11:37,
exit status 0). The views were written there with ``make do-views -j 6``
and committed as ffe9b99, and the clone moved forward to ffe9b99, which
adds only the views. ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record``
then found every stage and view up to date and ran its steps from 11:57
(1,679 s; exit status 2 from the clock tree check). No other job ran
during the final ECO rounds or the sign-off run, apart from a
``signoff run --only slack,electrical,clocks`` on 8 threads while the
views were written, and three single-thread runs of
scripts/clock_tree.tcl on the ECO rounds' databases.

Stage times and memory
----------------------

From the flow's logs (the Elapsed line of each step; the ECO rounds from
the files' times), in seconds and MB.

=================== ========= ============ ===================================
Step                Time (s)  Peak (MB)    Note
=================== ========= ============ ===================================
synthesis           212       767          1_2_yosys
floorplan           63        1,408
placement           434       1,995        global, resizing, detailed
tree (4_1_cts)      310       2,575
global route        814       4,511        no overflow; setup +6.5 ps, hold
                                           -47.0 ps on its estimates
detailed route      4,535     34,802       14 threads
ECO, first round    2,180     39,437       a89c508; router peak (DRT-0267);
                                           session 1,853 s
ECO, second round   1,752     39,462       session 1,494 s
ECO, third round    1,313     39,446       session 1,004 s
final report        313       4,352        6_report 292 s, GDS merge 21 s
views               about 330 3,980        two sessions, then four
make signoff steps  1,679     12,051       sign-off run on 14 threads
=================== ========= ============ ===================================

Detailed routing left 36,743 violations after iteration 0, then 4,322,
2,640, 167, 106, 38, 21, 15, 11, 11, 6, 6 and 0. Each ECO round's time
includes an extraction and the figures after routing in sessions of their
own (about 4 to 5 minutes). ``make finish`` at a89c508 peaked at 40.4 GB
(its /usr/bin/time -v line) on a machine of 47 GB without swap.

ECO stage
---------

Before its repairs the routed database read setup +15.7 ps, hold -59.2 ps
and 40 slew misses over SS, TT and FF. The worst hold endpoints were the
slot registers of the guide reader (``u_delay.u_guide_reader.slots[120]``,
``[123]`` and ``[126]``). Their clock comes from the gate copy
``u_slots_gate.u_icg_split8`` through a leaf net whose driver stands 44 um
from them, and their clock pins read 146 ps of slew at SS and 142 ps at TT.

The stage was run seven times on this routed database:

================= ============================================ ==========================
ECO script        What happened                                Mend
================= ============================================ ==========================
dcbe6de           First round: clock buffers beside the far    a46af9f: clock buffers
                  pins took 73 and 87 ps at FF with the whole  halfway along the wire,
                  leaf wire on their inputs; the slots' clock  pins picked by their slew
                  came 97 ps later and hold read -120.6 ps     at TT
                  after the round. Stopped in the second round
a46af9f           First round stopped: one short to VDD on M3  9bbb2aa: five router steps
                  near (85.23, 40.21) um outlasted all nine    at higher costs, then a
                  router steps                                 reroute of the nets at
                                                               violations
9bbb2aa, 43f3c21  First round crashed (signal 11) just after   05f5e67: odb and STA
                  repair_timing -hold, on 14 threads and on    objects read through plain
                  one, the same under gdb: the fault lies in   functions
                  SWIG's method dispatch of an object command
05f5e67, c4ba96f  Both rounds ran; the second left hold at     9c93b10: each round's
                  -1.6 ps, then crashed (signal 11) in         routed result extracted
                  report_check_types, after its database,      and timed in new sessions
                  its figures and its setup and hold reports   (the same database timed
                  were written; twice                          so read the same figures)
9c93b10           First round: signal 11 at exit, in the       a89c508: a round whose
                  global router's destructor, after its        report ends with the line
                  database, SDC and last report line           after its writes stands
a89c508           Three rounds and the final report ran; the   -
                  second round's session again ended with
                  signal 11 at exit, after its writes, and
                  stood
================= ============================================ ==========================

The lines of the rounds of a89c508 (5_4_eco.rpt, 5_5_eco2.rpt and
5_6_eco3.rpt), without the lines that name each clock buffer and repeater::

    routed     setup    15.7 ps  TNS       0.0 ps  hold   -59.2 ps  slew 40  cap 0
    new, resized or moved cells: 188; their nets: 373, wires taken out here: 185, nets now without wires: 373
    DRT-1231 at u_table_set.mismatch_count_gray\[7\]$_SDFF_PN0_/SE: wires of net14393 taken out, routing again
    router step 0 (rip-up mode 3, offset 0): 926 violations, 433 s
    router step 1 (rip-up mode 0, offset 0): 480 violations, ...
    router step 10 (rip-up mode 0, offset -3): 0 violations, 36 s
    written: 5_4_eco.odb and 5_4_eco.sdc
    after ECO  setup    17.0 ps  TNS       0.0 ps  hold   -72.1 ps  slew 0  cap 0
    (second round)
    new, resized or moved cells: 35; their nets: 70, wires taken out here: 35, nets now without wires: 70
    router step 0 (rip-up mode 3, offset 0): 202 violations, 438 s
    router step 5 (rip-up mode 0, offset -1): 0 violations, 12 s
    written: 5_5_eco2.odb and 5_5_eco2.sdc
    after ECO  setup    17.0 ps  TNS       0.0 ps  hold    -1.6 ps  slew 0  cap 0
    (third round)
    new, resized or moved cells: 13; their nets: 26, wires taken out here: 0, nets now without wires: 26
    router step 0 (rip-up mode 3, offset 0): 46 violations, 444 s
    router step 1 (rip-up mode 0, offset 0): 0 violations, 23 s
    written: 5_6_eco3.odb and 5_6_eco3.sdc
    after ECO  setup    17.0 ps  TNS       0.0 ps  hold     6.1 ps  slew 0  cap 0

The first round gave 14 clock pins over 55 ps at TT seven clock buffers
halfway along their leaf wires, two of them on the clock inputs of the
gate copies ``u_delay.u_anchor1_reader.u_slots_gate.u_icg_split3`` and
``u_delay.u_guide_reader.u_slots_gate.u_icg_split8``, six repeaters for
slow signal loads, 4 buffers for slew and 171 hold buffers. Its hold repair
saw the new clock nets only by estimate and left the three guide reader
slots at -72.1 ps. The second round mended them with 33 hold buffers and
added two clock buffers (for ``u_delay.u_guide_reader.slots[105]`` and
``[125]``, and a second one on the clock input of u_icg_split3, behind the
first round's), which left three scan inputs short by up to 1.6 ps
(``u_delay.u_anchor1_reader.slots[64]``). The third round added 13 hold
buffers and no clock buffer.

The session of the second round, and of the first round at 9c93b10, ended
with signal 11 at exit in ``grt::GlobalRouter::~GlobalRouter()`` (operator
delete under jemalloc), after the last line of its report. The first and
third rounds at a89c508 ended normally. The make stage printed "5_5_eco2:
the session failed after writing its database and SDC (5_5_eco2.log); the
round stands" and went on.

Clock tree over the stage
-------------------------

scripts/clock_tree.tcl (the check of ``make check-clock-tree``) on each
round's database with its own extraction, clk at SS:

=================== =========== ======== ===========================================
Database            Insertion   Skew     Latest sink
=================== =========== ======== ===========================================
routed (5_route)    347.4 ps    131.3 ps u_delay.u_guide_reader.slots[123]
first round         423.3 ps    207.2 ps u_delay.u_guide_reader.slots[123]
second round        402.5 ps    186.4 ps u_delay.u_anchor1_reader.slots[66]
third round (final) 401.4 ps    185.2 ps u_delay.u_anchor1_reader.slots[66]
=================== =========== ======== ===========================================

The earliest sink stayed at 216.1 to 216.2 ps
(``u_filter.g_lane[3].u_lane.u_carry[5]``). The tree stage left 131.3 ps
of skew, and insertion 2.6 ps inside its cap, with the guide reader's slots
latest at the end of their 44 um leaf wire. The ECO's clock buffers, which
bring every clock pin within sign-off's slew limit at TT, put up to three
more stages on a slot's clock: the anchor reader's slots[60], [64] and
[66] have two ahead of their gate copy and one after it, and arrive
51.4 ps over the cap.

Own checks
----------

From build/signoff/steps:

- check-scan-shift: SCAN SHIFT PASS, 10 passed, 20,230 of 20,230 flops
  shifted; chains of 2,393, 2,394, 2,393, 2,394, 2,393, 2,394, 2,393,
  2,394 and 1,082 flops.
- check-reset-sim: RESET SIM PASS, 5 passed, 0 failed.
- check-clock-tree: CLOCK TREE FAIL, 2 failed: clk insertion 401.4 ps at
  u_delay.u_anchor1_reader.slots[66] (cap 350, missed), earliest 216.2 ps
  at u_filter.g_lane[3].u_lane.u_carry[5], skew 185.2 ps (cap 80,
  missed); 20,240 of 20,240 sinks reached; 6 of 6 SRAM clock pins on clk;
  ring_clk 206.7 ps and 25.4 ps.
- check-floorplan-final: 54 passed; starting utilization 52.3%, cells and
  macros fill 55.3% of the core, SLVT 12,158 of 151,875 cells (8.0%), pin
  sides 0 misplaced.
- check-views: VIEWS READ BACK PASS at SS and at FF.
- filter-latency: 28 cycles in steady state against 28 in each of the four
  runs printed (workload, commits, min_geometry, source_pause). In the
  workload run 12,046 of 12,288 level-0 jobs are in steady state, the
  shortest takes 26 cycles and the longest 9,930.

Sign-off
--------

``signoff run signoff/cnr.toml -j 14 --record`` inside make signoff
(build/signoff/steps/signoff-run.log), without the notes::

    signoff run signoff/cnr.toml -j 14 --record
    signoff 1.6d: cnr (block, asap7); logs in /var/cache/lay-build/signoff/cnr
    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      6 of 6 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  placement    4 of 4 items passed, 58 s
    PASS  grid         7 of 7 items passed, 90 s
    PASS  design       14 of 14 items passed, 103 s
    PASS  bench        16 of 16 items passed, 133 s
    PASS  crossings    6 of 6 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  coverage     3 of 3 items passed, 222 s
    PASS  lvs          7 of 7 items passed, 445 s
    PASS  electrical   13 of 13 items passed, 469 s
    PASS  parasitics   3 of 3 items passed, 477 s
    PASS  slack        36 of 36 items passed, 482 s
    PASS  corners      11 of 11 items passed, 482 s
    PASS  mutants      2 of 2 items passed, 497 s
    PASS  macros       11 of 11 items passed, 509 s
    PASS  exceptions   3 of 3 items passed, 842 s
    PASS  clocks       16 of 16 items passed, 843 s
    PASS  constrained  19 of 19 items passed, 843 s
    PASS  sdc          21 of 21 items passed, 844 s
    PASS  drc          3 of 3 items passed, 955 s
    PASS  power        4 of 4 items passed, 993 s
    PASS  ir           2 of 2 items passed, 1173 s
    PASS  routing      5 of 5 items passed, 1523 s
    PASS  rtl          7 of 7 items passed, 1571 s
    PASS  gatesim      24 of 24 items passed, 1662 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cnr: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The clone has no locked limits beside it, so the lock check read N/A; CI
runs it. Figures from build/signoff/cnr/report.json: setup slack +17.0 ps
at SS (setup_slack_func_SS_ns 0.017006, at
u_delay.output_queue_remaining[2] from u_delay.u_luma_delay_a.u_macro
rd_out[252]; +204.4 ps at TT, +274.4 ps at FF), hold slack +6.1 ps at FF
(hold_slack_func_FF_ns 0.006102, at u_coarse_store.u_coarse_rows.u_macro
ce_in; +14.1 ps at TT, +26.3 ps at SS), the same in shift mode; power
102.6 mW at TT on the workload (clock 28.3 mW, SRAMs 32.6 mW, leakage
1.1 mW); static IR drop 0.53% on VDD (3.7 mV) and 0.57% on VSS (4.0 mV),
against 3%; wire 945,200 um, M7 20,691 um of it; 0 router violations;
133,768 synthesized and 151,875 placed cells; clock pin slew at TT
46.9 ps at most, against 60; sign-off's own clock figures: clk latency
266.8 ps and skew 176.3 ps (clock_skew_ns, not a judged item).
runs/signoff.csv is this run's record (--record).

Timing summary of the views (views/cnr_timing.txt, same database)::

    func mode at SS: setup  17.0  hold 26.3  (u_delay.output_queue_remaining[2], u_delay.output_queue_remaining[1] SI)
    func mode at FF: setup 274.1  hold  6.1  (u_output.u_beats.count[1], u_coarse_store.u_coarse_rows.u_macro/ce_in)
    shift mode at FF: hold 4.8 (u_ring_node.beat[4])
    least port slack: ring_in hold +4.8 ps at FF in shift mode, +11.4 ps in func mode; s_axis_in hold +7.7 ps at FF

.. image:: layout_0f9a33b.png

The routed layout from 6_final.gds (flow/layout_picture.py).

What this run does not close
----------------------------

- clk insertion 401.4 ps against the specification's 350 ps, and skew
  185.2 ps against 80 ps, which the project's own check measures and
  sign-off does not judge. Both stand in signoff/pending (row clock_tree).
  The cause is in the table above: the tree stage's long leaf wires behind
  the delay unit's gate copies, and the ECO's clock buffers that then bring
  their pins within the clock slew limit. A mend at the cause needs a new
  tree, route and ECO and was not tried.
- The timing summary reads hold +4.8 ps at FF in shift mode at
  u_ring_node.beat[4] and on the ring inputs, where sign-off's slack check
  read +6.1 ps in both modes. Why the two differ was not traced.
- The -70.1 ps setup miss at SS of a clean ``make signoff`` of 15e09b8
  (``u_delay.u_guide_reader.slots[100]`` from ``capture_select[11]``) was
  not reproduced here: that path read +301.3 ps at SS on this routed
  database before the ECO stage, and sign-off's worst setup path is
  elsewhere. Why it fell there was not traced.
- Why the ECO sessions crash was not traced. The crashes moved with each
  change of the script (after repair_timing -hold, in report_check_types,
  in the global router's destructor at exit), which points to a corrupted
  heap, not to any one command.
- The stages up to detailed routing ran at 15e09b8, whose flow inputs up
  to routing are those of ffe9b99 by content; the clone was not rebuilt
  from an empty folder at ffe9b99.
- The release bars (``signoff run --release``) were not run.
