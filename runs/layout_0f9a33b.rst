Layout of 0f9a33b
=================

This run lays out the RTL of 0f9a33b (the level scheduler of 1807051 and
the chroma buffer check of 0f9a33b, runs/scheduler_falls_1807051.rst). It
did not reach ``make signoff``: the ECO stage was mended five times on the
way, and its second round then ended with signal 11 after writing its
database and figures, so the stage failed before the third round, the
views and the sign-off run.

A clean clone of 15e09b8 was made with build/ linked to an empty folder, and
``make finish`` ran synthesis to detailed routing there with NUM_CORES at
its default of 8 and ROUTE_CORES at its default of 14. Simulations and
timing sessions of two to four threads shared the machine with it. The clone then
moved forward to each mend of the ECO stage, and ``make finish`` kept every
stage up to detailed routing by its content stamp and ran the ECO stage
again.

Stage times and memory
----------------------

From the flow's logs (the Elapsed line of each step), in seconds and MB.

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
ECO, first round    2,060     39,417       05f5e67, router peak (DRT-0267)
ECO, second round   1,655     39,427       05f5e67, router peak (DRT-0267)
=================== ========= ============ ===================================

Detailed routing left 36,743 violations after iteration 0, then 4,322,
2,640, 167, 106, 38, 21, 15, 11, 11, 6, 6 and 0.

ECO stage
---------

Before its repairs the routed database read setup +15.7 ps, hold -59.2 ps
and 40 slew misses over SS, TT and FF. The worst hold endpoints were the
slot registers of the guide reader (``u_delay.u_guide_reader.slots[120]``,
``[123]`` and ``[126]``). Their clock comes from the gate copy
``u_slots_gate.u_icg_split8`` through a leaf net whose driver stands 44 um
from them, and their clock pins read 146 ps of slew at SS and 142 ps at TT.

The stage was run five times on this routed database:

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
05f5e67           Both rounds ran; the second left hold at     c4ba96f: a third round,
                  -1.6 ps, then crashed (signal 11) in         not run; the crash not
                  report_check_types, after its database,      mended
                  its figures and its setup and hold reports
                  were written
================= ============================================ ==========================

The lines of the rounds of 05f5e67 (5_4_eco.rpt and 5_5_eco2.rpt)::

    routed     setup    15.7 ps  TNS       0.0 ps  hold   -59.2 ps  slew 40  cap 0
    new, resized or moved cells: 188; their nets: 373, wires taken out here: 185, nets now without wires: 373
    DRT-1231 at u_table_set.mismatch_count_gray\[7\]$_SDFF_PN0_/SE: wires of net14393 taken out, routing again
    router step 0 (rip-up mode 3, offset 0): 926 violations, 473 s
    router step 1 (rip-up mode 0, offset 0): 480 violations, 494 s
    router step 2 (rip-up mode 0, offset -2): 49 violations, 38 s
    router step 3 (rip-up mode 0, offset -5): 1 violations, 19 s
    router step 9 (rip-up mode 0, offset 0): 1 violations, 0 s
    router step 10 (rip-up mode 0, offset -3): 0 violations, 32 s
    after ECO  setup    17.0 ps  TNS       0.0 ps  hold   -72.1 ps  slew 0  cap 0
    (second round)
    new, resized or moved cells: 35; their nets: 70, wires taken out here: 35, nets now without wires: 70
    router step 0 (rip-up mode 3, offset 0): 202 violations, 426 s
    router step 5 (rip-up mode 0, offset -1): 0 violations, 12 s
    after ECO  setup    17.0 ps  TNS       0.0 ps  hold    -1.6 ps  slew 0  cap 0

The first round of 05f5e67 gave 14 clock pins over 55 ps at TT seven clock
buffers halfway along their leaf wires (eight beside the pins in the round
of dcbe6de, where u_slots_gate.u_icg of the guide reader counted by its
55.2 ps at SS), six repeaters and 171 hold buffers. It still left the three
guide reader slots at -72.1 ps, 48 ps later on their clock than before the
round, which its repair, on estimates of the new nets, did not see. The
second round mended them with 33 hold buffers, and its own two clock buffers
(for slots[105] and [125] of the guide reader, and behind the first round's
buffer for the anchor reader's gate copy u_icg_split3) left three scan
inputs short: ``u_delay.u_anchor1_reader.slots[64]`` at -1.6 ps,
``slots[38]`` at -1.2 ps and ``u_delay.u_guide_reader.slots[105]`` at
-0.5 ps.

The second round's session ended with signal 11 in its last command, the
slew and capacitance report (5_5_eco2_after_electrical.rpt is empty), so
the make failed at eco2 and wrote no stamp for it. ``make finish`` at
c4ba96f ran the second round again, with the same figures, and it crashed
at the same command, so the third round has not run.

What this run does not close
----------------------------

- ``make signoff`` did not run on this layout, so neither the views, nor
  sign-off at any corner, nor drc, lvs, ir, the project's own checks of the
  routed design or the filter latency were measured on it. views/ still
  holds the views of the layout of 41768c6.
- A clean ``make signoff`` of 15e09b8 (two ECO rounds timed at SS and FF
  only) missed setup at SS by 70.1 ps at
  ``u_delay.u_guide_reader.slots[100]`` from ``capture_select[11]``. That
  path read +301.3 ps at SS on this routed database before the ECO stage
  and was not seen short in either round here. Why it fell there was not
  traced.
- Why the ECO crashed was not traced. In the first round of 9bbb2aa and
  43f3c21 the fault lay in SWIG's dispatch of a method call, and the same
  steps had passed in the session of a46af9f. The crash of the second round
  of 05f5e67 is inside report_check_types, whose own Tcl also calls methods,
  so reading the objects through plain functions did not remove its cause.
  Until it is mended, ``make finish`` on main stops at eco2.
- The leaf nets behind the delay unit's gate copies run 40 um and more from
  their drivers, which the tree stage could mend at its cause. That needs a
  new tree, route and ECO, and was not tried.
