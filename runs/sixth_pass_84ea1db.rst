Sixth pass, the ECO stage's router stepped on the fourth pass's routed database
===============================================================================

This pass takes the routed database of the fourth pass
(runs/fourth_pass_84ea1db.rst: RTL 84ea1db, flow 3b0186d) through the ECO
stage again, after the fifth pass's router had not converged
(runs/fifth_pass_84ea1db.rst). No stage before the ECO ran again. Every
run here is on the clone of branch ``diag`` (10a7868 with 6334ae2), whose
flow up to detailed routing is that of 10a7868; main differs from it only in
the scan stitch (a22bb80), which changes placement and so could not be
brought in without routing again. The ECO's files are main's.

No ``make signoff`` reached a verdict in this pass. What ran is listed
below, each with what it showed.

Where the router's violations come from
---------------------------------------

The fifth pass had found 1,686 of the ECO router's 2,016 violations between
the clock root nets, which carry the tree builder's double-spacing rule,
and the M1 and M2 rails. We ran the router's checker (``drt::check_drc``)
in five windows of 1 to 1.5 um around five of those violations, on the
routed database (5_route.odb) and on the ECO's edited database before
routing (5_4_eco_placed.odb), each with the rule on the 780 clock nets and
with it taken off: all 20 checks read 0 violations. So the wires that the
router reads are clean, and the violations are made by the router when it
rips those nets up and lays them again.

The router's iterations 0 to 2 rip up and route every net in each of their
windows, over the whole die, whatever the change. That is why each took 40
to 46 minutes. Its single-step interface (``detailed_route
-single_step_dr``, then ``drt::detailed_route_step_drt`` one step at a time,
then ``drt::step_end``) lets the ECO choose its own steps: a first step in
rip-up mode 3, incremental, which routes the nets that have no wires around
the wires that stand, and then steps in mode 0, which rip up only at
violations. The worker size (7), offsets, maze iterations and costs are
ours: the router does not print its own schedule.

Trials
------

All on 14 threads with jemalloc, alone on the machine unless said.

1. The incremental step on the fifth pass's edited database, by hand
   (stopped at 10% of the step, with 0 violations so far, after 5 min 50 s,
   so that the stage could run with the same steps in it).
2. The ECO stage (``make finish CNR_ECO=1``) with the stepped router and the
   clock nets' rule kept. The incremental step left 3,050 violations in
   2,384 s, and the first step at violations had brought them to 1,242 at
   90% after about 38 minutes, at a peak of 46.6 GB with 2.7 GB in the swap
   file. Stopped: at that rate it would not have finished in the session.
3. The same with the rule taken off every net before the router
   (``$net setNonDefaultRule NULL`` on the 780 clock nets). The wider spacing
   is the tree builder's default, not a limit of the specification or of
   sign-off. This is the first round below.

First round
-----------

The first round ran as the make stage (``make finish CNR_ECO=1``) with the
ECO script as it stood between 38aa987 and 33fa7d1, never committed in that
form: the stepped router and the rule taken off, but neither the file names
of the second round nor scan_mode freed for repair_design. The finish stage
after it was stopped for the second round. The stage's edits before routing
were those of the fifth pass (the same
extraction and the same commands): 8 SLVT clock buffers for the 14 clock
pins over 55 ps, the scan_out[2] buffer, repair_design (6 slew nets, one
buffer resized) and hold repair to +6.0 ps at its estimate. 312 cells were
new, resized or moved. The router's steps::

    router step 0 (rip-up mode 3, offset 0): 985 violations, 1094 s
    router step 1 (rip-up mode 0, offset 0): 559 violations, 1274 s
    router step 2 (rip-up mode 0, offset -2): 43 violations, 80 s
    router step 3 (rip-up mode 0, offset -5): 7 violations, 44 s
    router step 4 (rip-up mode 0, offset 0): 7 violations, 42 s
    router step 5 (rip-up mode 0, offset -1): 0 violations, 78 s

with pin access and track assignment before them, 62 minutes from the
router's start to its end, at a peak of 46.7 GB, 2.8 GB of it in the swap file. The 559 after step 1 were 301 shorts, 112 end-of-line
keep-outs, 77 cut spacings and 34 metal spacings, on M4 (146), M3 (106), M6
(89), M5 (86) and M2 (51); 139 of them involved a clock net and 31 a rail.
The last seven were one spot, at (87.9, 38.8) um, between read data nets of
u_luma_delay_b on M2 and M3.

The stage's extraction of the routed result, in its own session::

    routed     setup    16.4 ps  TNS       0.0 ps  hold   -19.2 ps  slew 21  cap 0
    after ECO  setup    13.9 ps  TNS       0.0 ps  hold   -36.9 ps  slew 14  cap 0

Hold at FF missed on three endpoints only, each behind one of the new
clock buffers::

    u_delay.u_guide_reader.slots[122]$_DFF_P_/D    -36.87
    u_delay.u_anchor2_reader.slots[34]$_DFF_P_/SI  -7.49
    u_delay.u_guide_reader.slots[122]$_DFF_P_/SI   -7.16

The round's hold repair had met them at its 6 ps margin by its own
estimate, in which the new nets are estimated from placement. The 14 slew
pins are the loads of one net, net31324: wire31325, a BUFx16f placed by
an earlier repair at (44.0, 52.9) um, drives the 14 select loads of
u_delay.u_anchor1_reader.capture_select[15] at (82 to 85, 30 to 41) um
through 40.3 fF of wire, and they see 329 to 339 ps against 320.
repair_design reported "6 slew violations" in each round and left this net
as it was.

Fixes, each at its cause
------------------------

- The stage steps the router as above and takes the clock nets' rule off
  before it (64d941f).
- A second round, the make stage eco2, repeats the ECO on the first round's
  routed database, where every net but its own new ones is extracted
  (64d941f). The finish stage takes its database.
- Signal loads over 288 ps of extracted slew (the Liberty limit less the
  ECO's 10%) get a repeater halfway between their driver and their centre
  (90085f0). A buffer beside the loads would leave the 40 fF of wire on its
  input. Tried in a scratch session on the first round's database: it placed
  6 repeaters (net31324, another select net with 30 loads, net11814 of the
  resized buffer, two single loads and one wire buffer's input), and by
  placement estimate every load of theirs is under 94 ps and no pin is over
  the limit. It has not run in a full ECO.
- repair_design in the ECO frees scan_mode, as the tree and global-route
  hooks do (64d941f). Nothing in this pass showed that it was needed here.

Second round
------------

The second round ran by hand (``/var/cache`` script, alone but for two short
scratch sessions) with the commands of the eco2 stage and the ECO script of
the diag branch's 33fa7d1, on the first round's 5_4_eco.odb. That script
is main's 64d941f except for one comment; it has neither the repeaters nor
the new count of nets without wires. From 05:02 to 05:44 UTC, 42 minutes in
all::

    routed     setup    13.9 ps  TNS       0.0 ps  hold   -36.9 ps  slew 14  cap 0
    RSZ-0034 Found 6 slew violations.
    RSZ-0046 Found 10 endpoints with hold violations.
    RSZ-0032 Inserted 16 hold buffers.
    new, resized or moved cells: 16; nets whose wires were taken out: 0
    router step 0 (rip-up mode 3, offset 0): 55 violations, 1155 s
    router step 1 (rip-up mode 0, offset 0): 0 violations, 45 s
    after ECO  setup    13.9 ps  TNS       0.0 ps  hold     6.0 ps  slew 14  cap 0

The worst hold endpoints after it are the level-0 window SRAM's write data
and scan inputs of the table copies, at +6.0 to +6.3 ps. The count of
"wires taken out: 0" is not a fault: the hold repair had already taken the
wires off every net of its 16 buffers (both nets of each had no wire and
new guides in 5_5_eco2_placed.odb), and the router routed them. The note now
counts those too (90085f0). The router's peak was 43.8 GB, with up to 7 GB
in the swap file while the two scratch sessions ran beside it.

Sign-off of the second round
----------------------------

The finish stage's commands (final report, GDS) ran by hand on
5_5_eco2.odb, and then ``signoff run signoff/cnr.toml --only
slack,electrical,clocks,lvs -j 14`` with the diag branch's configuration
(33fa7d1), from 05:57 to 06:20 UTC::

    PASS  lvs          7 of 7 items passed, 545 s
    FAIL  electrical   7 of 14 items passed, 871 s
    OPEN  slack        34 of 36 items passed, 875 s
    FAIL  clocks       16 of 17 items passed, 1377 s
            fail pending/slew/*: nothing fails under the pending row cnr:clocks:slew/*: remove the row

=====================  ==========================  ==========================
Item                   Fourth pass (make signoff)  Sixth pass, second round
=====================  ==========================  ==========================
setup, SS, func        +16.4 ps                    +13.9 ps
hold, FF               -19.2 ps, 173 endpoints     -3.1 ps, 23 endpoints
hold, TT               -13.1 ps, 17 endpoints      +5.6 ps
hold, SS               -2.7 ps, 1 endpoint         +21.0 ps
slew, SS               21 pins, 372.4 ps           14 pins, 338.8 ps
clock pin slew, TT     132.05 ps on 6 pins         50.1 ps, none over 60
port buffers           scan_out[2] bare            none bare
LVS                    7 of 7                      7 of 7
clock_skew_ns figure   114.7 ps                    143.1 ps
=====================  ==========================  ==========================

The hold misses are all ring_in_data inputs to u_ring_node.beat, worst
ring_in_data[5] at -3.1 ps; the ECO's own extraction had read that path at
+7.9 ps. The port budgets count from the register whose clock arrival is
nearest the mean at the port registers (the interface constraints), and the
ECO chose it when it read the constraints, before the parasitics. Sign-off
chose u_ring_node.shadow_tables[721]. In a scratch session on the second
round's database the path read +7.9 ps with the ECO's order and -3.2 ps
with the constraints read again after the parasitics. The stage now does
that (7bb5e9d). The slew misses are net31324, as above. The clock
buffers that fixed the clock pin slew put their pins later still, and
sign-off's skew figure (report.json ``clock_skew_ns``, not a judged item)
rose from 114.7 to 143.1 ps; ``make check-clock-tree`` did not run on this
database.

The pending rows of clock pin slew and of the port buffer are taken out,
since sign-off passes both on this database. The rows of hold, slew and the
clock tree carry this pass's figures.

Third round
-----------

A third round ran by hand, like the second, with the ECO script of main's
7bb5e9d (diag 0b202ae: the repeaters, and the port delays set again after
the parasitics) on the second round's database. Its extraction read the
routed database as sign-off had::

    routed     setup    13.9 ps  TNS       0.0 ps  hold    -3.2 ps  slew 14  cap 0

It placed the six repeaters that the scratch session had placed and 39 hold
buffers for 39 endpoints (45 changed cells, 90 nets left without wires, all
routed again).

Its router's incremental step left 268 violations in 1,403 s (round 2: 55
in 1,155 s), and the first step at violations had reached 20% after six
minutes when we stopped the round at 07:13 UTC, to finish this session
between runs. The router's peak was 46.0 GB, 3.6 GB of it in the swap file.
So the repeaters have been placed and their nets routed globally by the
stage, but not routed in detail, extracted or signed off.
