Router memory probe: M6 as the top routing layer
================================================

Class 8 of the closure work is the detailed router's memory: 46 to 48 GB at
its peak on a machine of 47 GiB. The router's memory rises through each
group of workers and falls when the group ends. One guess was that a
worker's routing grid holds every routing layer up to the top one, and the
tracks of each, so that leaving M7 out would make each worker smaller. M7
carried 2% of the routed wire (21,248 of 937,423 um on the release run).
This probe tests that guess. It is a measurement only: nothing of the flow
reads its results, and the flow is unchanged.

How it ran
----------

``make route-memory-probe-grt`` and then ``make route-memory-probe`` in a
checkout of the commit after ba22121 (the probe's Makefile targets and
flow/probe_grt_prepare.tcl), with build/ holding a copy of the release
run's stages up to the tree (runs/release_ba22121.rst), so that both start
from the same 4_cts.odb. The probe works in a folder of its own
(build/flow-probe-M6).

- Global routing: the flow's own hook (flow/grt_prepare.tcl), then the
  routing layers set again with M6 on top, since the floorplan stage stores
  them in the database and MAX_ROUTING_LAYER alone does not reach a later
  stage (a first try without that line routed up to M7 and was stopped).
  It ran at nice 19 on 4 threads beside the release run's routing and ECO
  stages.
- Detailed routing: the first iteration only (DETAILED_ROUTE_END_ITERATION
  = 1), on 14 threads with jemalloc, as the flow's route stage, with
  nothing else running.

Global routing with M6 on top
-----------------------------

With the flow's layer adjustments (M2 0.6, M3 0.5, M4 0.35, M5 0.2, M6
0.15), global routing ended with 9 overflows, all on two gcells of the
delay unit near (90, 43) um, vertical: capacity 15 against 16 and 17
against 18 (M3 1, M4 1, M5 7), and the stage stopped (GRT-0116). M7 had
been the vertical layer for long nets, so its share was given to M3 and M5
with lighter derates (M3 0.45, M5 0.1). Then it ended with no overflow:

======= ================ ================ ================
Layer   Release run, M7  M6 on top, flow  M6 on top, M3
        on top           adjustments      0.45, M5 0.1
======= ================ ================ ================
M2      51.7%            48.6%            52.4%
M3      40.3%            42.9% (1)        41.2%
M4      36.6%            41.1% (1)        37.6%
M5      16.2%            18.1% (7)        15.5%
M6      20.9%            23.8%            22.6%
M7      2.8%             none             none
wire    1,193,541 um     1,240,683 um     1,219,734 um
======= ================ ================ ================

(usage of each layer's derated resources, GRT-0096; overflows in brackets)

The step took 2,070 s against the release run's 956 s, because it ran at
nice 19 beside the release run's 14-thread router; its peak was 3,957 MB
against 4,760 MB.

Detailed routing, first iteration
---------------------------------

The probe's detailed route ran iterations 0 and 1: the flow's
DETAILED_ROUTE_END_ITERATION = 1 ends after iteration 1, not before it. It
took 39 min 4 s with nothing else running. The baseline is the release
run's route stage, which shared the machine with the probe's global
routing at nice 19:

============================= ==================== ====================
From the router's log         Release run, M7      Probe, M6 on top
============================= ==================== ====================
iteration 0, at 10%           14,465 MB            14,285 MB
iteration 0, at 20%           30,480 MB            30,390 MB
iteration 0, at 50%           38,930 MB            38,990 MB
iteration 0, at 70%           37,457 MB            37,622 MB
iteration 0, peak (DRT-0267)  46,499 MB            46,513 MB
iteration 0, violations       34,689               35,504
iteration 0, time             20 min 18 s          17 min 6 s
iteration 1, peak (DRT-0267)  47,046 MB            46,671 MB
iteration 1, violations       3,728                4,295
iteration 1, time             24 min 42 s          21 min 57 s
whole step, /usr/bin/time     48,175 MB (7 iter.)  47,791 MB (2 iter.)
============================= ==================== ====================

The "at N%" lines are the memory that the router prints as it completes
each tenth of the workers; the figures fall between the groups (9,049 MB
at 30% on the probe). Wire after iteration 1 on the probe: M2 175,251, M3
278,273, M4 229,420, M5 127,894, M6 147,732 and M7 0 um (958,570 um in
all). The release run's times include the probe's global routing beside
it.

Conclusion
----------

Leaving M7 out changed the router's memory by less than 1% at every point
of the first iteration, and gave 2% to 15% more violations after
iterations 0 and 1. So the number of routing layers does not set a
worker's size, and M6 on top is not the fix for class 8; the flow keeps M7.
The guess is refuted by this measurement, not by reading the router's
source, which is not on this machine.

What the router holds instead is not measured. The database gives a lead:
the region query holds 5,171,033 V1 shapes and 3,188,764 M1 shapes
(DRT-0033), against at most 210,000 on any other layer. The standard cells'
views have V1 only in the obstructions of flops, latches and clock gates,
a few shapes each, so most of the V1 shapes are most likely the grid's via
arrays between the M1 and M2 rails (flow/pdn.tcl connects M1 and M2 along
every rail; about 645 rails of 350 um would hold some 8,000 cuts each).
That was read from the counts, not traced shape by shape. The next probe is a grid with fewer
M1 to M2 cuts, which changes the floorplan stage and needs the flow run
again from there, with the static IR drop checked again (0.65% VDD on the
release run). It has not been run.
