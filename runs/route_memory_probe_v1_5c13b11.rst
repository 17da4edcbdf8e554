Router memory probe: fewer V1 cuts between the M1 and M2 rails
===============================================================

Class 8 of the closure work is the detailed router's memory: 46 to 48 GB at
its peak on a machine of 47 GiB. The probe with M6 on top
(runs/route_memory_probe_ba22121.rst) showed that the number of routing
layers does not set it, and left one lead: the router's region query held
5,171,033 V1 shapes and 3,188,764 M1 shapes (DRT-0033), against at most
210,000 on any other layer, and most of the V1 shapes were guessed to be the
grid's via arrays between the M1 and M2 rails. This probe tests that guess.

How it ran
----------

The machine of this run was new, with no build left from the release run.
A clean clone of ba22121 ran ``make signoff`` from an empty build folder
(05:42 to 06:52, synthesis to global routing; 1_2_yosys took 444 s against
281 s on the release run's machine, so this machine is slower), and was
stopped when its route stage began, because the whole of ``make signoff``
would not have ended in the time at hand on this machine. Its global
routing ended with the release run's wire length, 1,193,541 um
(GRT-0018). Its stages up to global routing were copied into the build
folder of a checkout of 5c13b11, which adds the probe's Makefile targets and
flow/probe_v1_pdn.tcl, and there:

- ``make route-memory-probe-v1-grid`` copied 5_1_grt.odb and its SDC into a
  work folder of its own (build/flow-probe-v1), took the grid out
  (``pdngen -ripup``), and built it again from flow/pdn.tcl with
  ``-cut_pitch 0.54`` added to the M1 to M2 connection only. The script's
  drop branch was restructured after this step had run; the grid step's
  commands are the same in 5c13b11.
- ``make route-memory-probe-v1`` ran the route stage's detailed routing on
  that database, to its end, on 14 threads with jemalloc, as the flow's
  route stage does. The guides are the flow's own, so the two runs differ
  only by the grid. CI's rehearsal (``.ci/run`` at nice 10) shared the
  machine with its first two iterations, so its times are not the quiet
  machine's; its memory does not depend on them.
- ``make route-memory-probe-v1-drop`` ran the flow's own drop analysis
  (``analyze_power_grid``, vectorless activity, SS) on both databases.

The grid
--------

Shapes and cuts of the supply nets, by layer, from the database (the
probe's own count, probe_v1_grid.log). Only V1 changed:

======= ============== ==================
Layer   Flow's grid    Cut pitch 0.54 um
======= ============== ==================
V1      4,868,303      325,468
V2      195,000        195,000
V3      130,000        130,000
V4      154,310        154,310
V5      17,160         17,160
V6      60,984         60,984
V7      155,232        155,232
V8      203,840        203,840
======= ============== ==================

The router's region query then held 628,198 V1 shapes against 5,171,033
(DRT-0033); the M1 shapes (3,188,764, the cells' own) and every other layer
were the same.

Detailed routing
----------------

The baseline is the release run's route stage (runs/release_ba22121.rst
and runs/route_memory_probe_ba22121.rst), from the same global route:

============================= ==================== ====================
From the router's log         Release run, full    Probe, one cut every
                              V1 arrays            0.54 um
============================= ==================== ====================
iteration 0, at 10%           14,465 MB            10,695 MB
iteration 0, at 20%           30,480 MB            20,757 MB
iteration 0, at 50%           38,930 MB            26,746 MB
iteration 0, at 70%           37,457 MB            27,378 MB
iteration 0, peak (DRT-0267)  46,499 MB            34,447 MB
iteration 0, violations       34,689               34,689
iteration 1, peak (DRT-0267)  47,046 MB            34,674 MB
iteration 1, violations       3,728                3,728
iterations 2 to 6, violations  2,461, 75, 11, 11, 0  2,461, 75, 11, 11, 0
whole step, peak (DRT-0267)   47,046 MB            34,674 MB
whole step, /usr/bin/time     48,175 MB            35,506 MB
whole step, time              4,773 s              12,388 s
============================= ==================== ====================

The probe routed to the end with no violation, after the same count as the
release run at every iteration, and with 937,400 um of wire (M2 172,142,
M3 265,552, M4 225,586, M5 116,809, M6 135,965, M7 21,344 um); the release
run's final database, after its ECO stage, has 937,423 um with 21,248 um on
M7. The probe's time is not comparable: this machine is slower, and CI's
rehearsal shared it during iterations 0 and 1 (48 and 68 minutes). The
machine's memory, sampled every 30 s, read no swap in use and 11,260 MB
available at the lowest during the probe.

Static drop
-----------

The flow's own analysis of both databases (``analyze_power_grid``,
vectorless activity at SS, 265 mW, fed at the M9 pins, placed cells on the
global route's database):

======= ============== ==================
Net     Flow's grid    Cut pitch 0.54 um
======= ============== ==================
VDD     1.41% (8.86 mV) 1.51% (9.51 mV)
VSS     1.50% (9.46 mV) 1.67% (10.5 mV)
======= ============== ==================

Sign-off's ir check, with the workload's activity at TT, read 0.65% and
0.47% on the release run with the full arrays. It has not measured a layout
with the new grid.

Conclusion and change
---------------------

The guess holds: the grid's V1 arrays set about a quarter of the router's
peak. With one cut every 0.54 um the router's peak fell by 12 GB (46.5 to
34.4 GB in iteration 0, 47.0 to 34.7 GB in iteration 1), with the same
violation count after each iteration, so the cuts were in the router's
memory and not in its way. A cell's current runs at most 0.27 um on M1
alone before it reaches a cut, while the stacks up to M5 are 2.7 um apart,
and the flow's drop estimate rose by 0.10 points on VDD and 0.17 on VSS.

flow/pdn.tcl now connects the M1 and M2 rails with ``-cut_pitch 0.54``
(55e73fe). That changes the floorplan stage, so every stage after it runs
again; no ``make signoff`` of the changed flow has been run, and the release
(ba22121) keeps the full arrays. What this probe does not show: the ECO
stage's routers (46.6 and 44.6 GB on the release run) were not run with the
new grid, and the sign-off checks of a layout with it (drc, lvs, ir) have
not run. CI's rehearsal of 55e73fe passed, with check-place-func's
``check_power_grid`` on both nets of the placed database
(runs/ci_steps.rst).
