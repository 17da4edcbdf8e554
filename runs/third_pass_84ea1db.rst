Third pass, clock tree to detailed routing
==========================================

RTL of commit 84ea1db, synthesis, floorplan and placement of the second
pass (runs/second_pass_84ea1db.rst), and the flows of fd72edf to 28b4fa2
from the clock tree on. The pass took the two causes that the second pass
left at global routing, the late gated registers and the delay unit's
readers, and changed the global-route hook after each attempt. With the
last hook (28b4fa2) global routing met setup and missed hold by 25.6 ps on
203 endpoints, by estimate. Detailed routing then ran from that global
route, and took longer than on the first pass for the same memory.

Clock tree
----------

On the second pass the tree builder built only clk and ring_clk (CTS_ARGS
with -clk_nets), and each copy of a split clock gate drove its sinks
directly. The builder then saw a gate's clock pin as an ordinary sink and
did not know the gate's own delay, so every gated register came out about
one ICG delay after the free ones. Built with every clock net, the builder
gives each gate branch its insertion delay and drives the gates that much
earlier (on the last tree the gate copies' clock pins arrive at 186 to
279 ps, 236 ps at the median, and the earliest register at 249.9 ps).

The trials below start from the second pass's placement. Each is measured
with the M5 clock wire model on placement parasitics at SS, over the 18,965
register clock pins (gates and SRAMs left out). Hold figures are the tree
hook's repair with its 20 ps margin, at FF on placement parasitics.

============================== ========== ========== ============ ========= =============
Tree                           Earliest   Latest     Hold TNS     Hold      Hold WNS
                               (ps)       (ps)       before       buffers   after repair
                                                     repair (ns)            (ps)
============================== ========== ========== ============ ========= =============
second pass, clk and ring_clk  251.2      347.3      -40.1        16,385    -45.4
built, gate copies of 12
every clock net, copies of 12  257.9      345.3      -22.6        15,771    -44.8
(fd72edf)
every clock net, gates whole   303.3      374.0      -26.7        16,477    -41.3
every clock net, copies of 30  249.2      340.2      -31.3        16,144    -33.2
every clock net, copies of 12  249.9      338.9      -30.3        16,202    -30.6
by bisection (7fbad94)
============================== ========== ========== ============ ========= =============

The spread between earliest and latest register is 87 to 96 ps in every
form but the whole gates, which meet 71 ps but put the latest register at
374 ps, over the 350 ps cap. The late tail of the best forms is gated
registers behind two buffer levels that the builder adds below a copy of
12 sinks.

The copies were grouped by columns cut by count. At global routing one
copy of the guide reader's slot gate drove sinks 45 um apart in two SRAM
channels, and its clock took 100 ps of wire at FF::

    clkbuf_leaf_0_clk/Y            215.2   54.6 fF
    ..u_slots_gate.u_icg_split1/CLK  314.0   slew 297
    clkbuf_1_0__f_..slots_clock_split1/Y  366.6   53.6 fF
    u_delay.u_guide_reader.slots[123]/CLK  470.5   slew 312

    hold slack at FF   -207.6 ps   (capture_select[14] to slots[123]/D)

The copies now take their sinks by recursive bisection across the wider
side of the sinks' box (7fbad94). Groups of registers that are scattered
in placement still span up to 97 um (half perimeter, the delay unit's
output word gate), and sixteen of 358 groups span more than 30 um.

The tree's repair still stops short on some scan inputs (RSZ-0064). Those
pins now get a chain of BUFx2 in front of them in the tree's hook (d1abf6a):
941 buffers in front of 630 scan inputs on this pass.

Global routing and its hook
---------------------------

The figures come from the STA session of runs/second_pass_84ea1db.rst
(func constraints, propagated clocks, global-route parasitics, slow and fast
Liberty) or, where marked, from the hook's own report.

=================================== ========== ========= ============================
Hook                                Setup WNS  Hold WNS  Note
                                    (ps)       (ps)
=================================== ========== ========= ============================
first routes, after slew repair     -20.5      n/a       hook's repair_timing, d1abf6a
repair on the first routes, chains, -150.1     -207.6    fd72edf, STA session
legalised, routed again from
scratch
chains legalised, routed again from -160.2     -134.7    0cd7474, hook's report; the
scratch, before repair                                   repair after it stopped with
                                                         EST-0104
chains at the tree, repair on the   +5.6       n/a       hook's repair_timing, d1abf6a;
first routes, incremental routing                        routing not finished
as above, only new and resized      +5.6       -25.6     28b4fa2, STA session: no setup
cells legalised                                          endpoint failing, 203 hold
                                                         endpoints, 34 slew/cap lines
=================================== ========== ========= ============================

The second row's worst setup path runs through the anchor reader's select
lines, which now read far longer than on the first routes::

    u_delay.u_anchor1_reader.capture_select[12]/QN   403.0
    place11902/Y (BUFx2, 19 loads, 53.6 fF)           587.8   slew 352
    _131528_/Y (OR5x1, 1 load, 46.5 fF)              1043.8   slew 544
    u_delay.u_anchor1_reader.slots[40]/D             1366.6   required 1216.5

A route from scratch in the same session was tried once more on that
database, to see whether the router forgets the layer adjustments between
calls (both rows above route a second time in one session). It does not: both calls gave the same derated resources (M2 611,346,
M7 1,322,812). Why the second routes read so much worse is not known. The
chains and their legalisation came before them, and the legalisation moved
cells by 7,160 um in all.

The form of d1abf6a repairs slew and capacitance (412 buffers in 209
nets, 72 cells resized, 7.8 minutes) and setup (-20.5 to +5.6 ps, 3 cells
resized) on the first routes, and legalisation then moved cells by
9,757 um in all, at most 18.3 um. The incremental routing of the moved
cells' nets ran for more than an hour and was stopped, as on the second
pass. Legalisation after repair moves thousands of cells a little, and each
moved cell dirties its nets.

The last form (28b4fa2) locks every cell that repair did not add or resize
before legalising, as an ECO would. Legalisation then moved 486 cells by
2,749 um in all, the incremental routing finished at once, and the whole
hook took 10 minutes. The STA session on its 5_1_grt.odb reads setup
+5.6 ps with no failing endpoint, and hold -25.6 ps on 203 endpoints, 31
of them the chroma buffer SRAM's write data inputs (about -20 to -25 ps)
and the worst a guide reader slot, whose gate copy's clock now arrives 72 ps
after the launch instead of 270::

    u_delay.u_guide_reader.capture_select[14]/CLK   201.1
    u_delay.u_guide_reader.slots[122]/D             267.3
    u_delay.u_guide_reader.slots[122]/CLK           272.9
    hold slack at FF                                -25.6 ps

The worst setup path is now ordinary upsampler logic
(u_upsampler.lookup_parity[0] to exp_value[20], +5.6 ps at SS). Hold is
left to the ECO stage, and the SRAM write data inputs show that the tree's
hold repair on placement estimates falls about 25 ps short there once the
SRAM clock pins are routed.

Detailed routing
----------------

``make route`` ran from the global route of 28b4fa2 (stamps of synthesis to
global routing kept, so only detailed routing ran) with 8 threads, started
at 07:43 on a machine with 47 GB of memory and the 24 GB swap file. Each
iteration of the router against the first full pass, from the router's own
DRT-0199 and DRT-0267 lines:

========== ============== ============ ============ ============== ==============
Iteration  Violations     Time         CPU time     Violations     Time
           after (third)  (third)      (third)      after (first)  (first)
========== ============== ============ ============ ============== ==============
0          35,062         1 h 17 min   9 h 54 min   39,573         52 min
1          4,057          1 h 53 min   14 h 30 min  4,506          56 min
2          2,503          1 h 12 min   9 h 14 min   2,774          30 min
3          140            35 min       4 h 30 min   53             11 min
4          6              5 min        19 min       12             1 min
========== ============== ============ ============ ============== ==============

The router's peak (DRT-0267) was 47.7 GB after the first iteration, and its
resident size reached 48.6 GB, so up to 9 GB of it sat in swap. The CPU
times show that the router was not waiting on swap: it kept 7.7 of its 8
threads busy in the first iteration, and swap traffic was near zero when
sampled (vmstat). It did twice the first pass's work for fewer violations.
This pass has 150,446 cells against 139,216, and about 12,500 of the added
hold buffers stand in front of scan inputs, packed beside the flops whose
pins they feed, which crowds the pin access that the router repairs in
each iteration. That reading is not yet shown by a run.

Global routing of the second and third passes moved wire off M2, but the
router's memory did not fall: it grows through the first iteration (13.9 GB
at 10%, 46 GB at its end) and then stays. The region queries hold
3,187,029 M1 and 5,171,033 V1 shapes, most of them the grid's M1 to M2 via
arrays along every rail, but these are read before routing starts, so they
do not explain the growth. Its cause is not known.

The routes moved up as global routing planned. Of 941,972 um of wire
after the fourth iteration, 70% lies on M2 to M4 (172,162, 265,283 and
226,142 um), 118,174 um on M5, 138,429 um on M6 and 21,780 um on M7. The
first pass had 888,839 um, 89% of it on M2 to M4 and 2,488 um on M7. So
the layer split changed as intended but did not shorten the route.

Iterations 5 to 7 (guide and stubborn tiles) took the last violations
from 6 to 0 in 10 minutes. The router ended with no violation after
5 h 11 min and 39 h 16 min of CPU time (DRT-0267), and the antenna check
after it found 0 pin violations, at 55% utilization (33,789 um2 of cells).
With pin access, the stage ran from 07:43 to 13:12. It wrote 5_2_route.odb,
which the flow then fills.

The filled database (5_route.odb) was extracted once in a session of its
own (flow/extract.tcl, the platform's rules, 2 minutes) and timed in an
STA session with func constraints, propagated clocks and the SPEF read for
the slow and the fast corner, as the ECO stage reads it. This is not the
sign-off run, but on the first pass the same extraction gave sign-off's
figures exactly::

    worst slack max 16.4          (u_upsampler.exp_value[22], SS)
    tns max 0.0
    worst slack min -19.2         (u_delay.u_guide_reader.slots[122]/D, FF)
    setup endpoints failing: 0
    hold endpoints failing: 150
    slew/cap report lines: 27     (worst place11814/A, 372.4 ps against 320)

Setup is met by 16.4 ps on the routed wires, 10.8 ps better than the
global routes' estimate. Hold misses by up to 19.2 ps on 150 endpoints, the
guide and anchor readers' slot inputs first, and 21 pins break the
slew limit by up to 52 ps. These are what the ECO stage is for.

Stages
------

============================= ======= =========== ==============================
Stage                         Time    Peak memory Note
============================= ======= =========== ==============================
clock tree and hook           15 min  2.6 GB      8 threads, d1abf6a
pin access for global routing 15-17   4.6 GB      7 or 8 threads
                              min
global routing, first routes  8 min               no overflow, 1,197,159 um
hook, repair and incremental  10 min              28b4fa2
routing
global routing stage in all   38 min  4.6 GB      28b4fa2, 7 threads
pin access for detailed       15 min  4.6 GB      8 threads
routing
detailed routing, iterations  5 h 11  47.7 GB     8 threads, up to 9 GB in swap,
0 to 7                        min                 0 violations
============================= ======= =========== ==============================

Not run
-------

The final report, the ECO stage and make signoff did not run on this pass,
because detailed routing ended too late for them in the time that this
work had. Power, drop, DRC, LVS and the own checks have not been read on
the routed database. Its routed database is the ECO stage's next input. The tree-stage
figures come from placement parasitics and the tree builder's M5 wire
model, not from routed wires. The readers' select lines still cross the
SRAM channels, and the clock skew cap is still missed.
