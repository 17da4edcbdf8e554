Fourth pass, the third pass rebuilt and routed with jemalloc
============================================================

The build folder of the third pass (runs/third_pass_84ea1db.rst) was not on
the machine that this pass ran on, so its routed database was gone. This
pass builds it again from committed files and changes only how detailed
routing runs: on 14 threads, with jemalloc in place of the C library's
allocator (3b0186d). RTL of commit 84ea1db; synthesis, floorplan and
placement from ``.ci/run`` on a clean clone of 358fd38, whose work folder
then went on with ``make cts grt`` and ``make route`` and, after routing,
``make signoff SIGNOFF_ARGS=--record`` with the flow of 3b0186d (the ECO
stage off, its default).

Same global route
-----------------

The flow's inputs to the end of global routing are those of the third
pass. The rebuild gave the same figures from the global-route hook::

    [INFO FLW-0940] hold: 941 buffers chained in front of 630 scan inputs
    [INFO FLW-0941] 149960 cells locked, the new and resized ones legalised
    worst slack max 5.6
    worst slack min -25.6

============================= ======= =========== ==============================
Stage                         Time    Peak memory Note
============================= ======= =========== ==============================
synthesis (1_2_yosys)         7 min   0.8 GB      .ci/run, one thread
floorplan                     3 min   1.4 GB
global placement              10 min  2.0 GB      1.9 cores on average
resizing, detailed placement  4 min   1.6 GB
clock tree and hook           11 min  2.6 GB      8 threads
global routing and hook       30 min  4.8 GB      8 threads
============================= ======= =========== ==============================

Memory of the router
--------------------

The third pass's router grew through its first iteration to 46 GB and held
it, and with its peak of 47.7 GB it needed the 24 GB swap file of that
machine. Its region queries hold 3.2 million M1 and 5.2 million V1 shapes,
but these are read before routing starts.

The router prints its resident size at every tenth of an iteration. This
pass's first iteration, at 14 threads with jemalloc:

========= =========== ============ ==========
Progress  Violations  Elapsed      Memory
                      (min:s)      (MB)
========= =========== ============ ==========
10%       0           1:51         14,422
20%       0           4:01         30,405
30%       5,852       5:17         9,016
40%       5,852       9:46         24,325
50%       5,852       11:52        38,996
60%       11,668      17:10        17,965
70%       11,668      22:01        37,462
80%       16,922      24:02        10,605
90%       16,922      33:40        29,976
100%      21,595      37:43        7,051
========= =========== ============ ==========

The violation count moves only at 30, 60, 80 and 100%, where a group of
workers ends and writes its routes back, and the memory falls there each
time. So the router keeps every worker of a group until the group ends,
and the memory is that group's working set, not a leak. With the C
library's allocator the freed memory was not given back, so the resident
size stayed at the highest group's. With jemalloc it falls to 5 to 11 GB
between groups, but the peak within a group is the same: 46.4 GB at the
end of the first iteration and 47.1 GB after the second (DRT-0267), and
the sampled resident size reached 48.2 GB, with 0.5 GB of the machine's
memory left. The thread count does not set it: the third pass at 8 threads
read 13.9 GB at 10% of the same iteration, this pass 14.4 GB at 14.

A 16 GB swap file was added by hand at 16:03, after the first iteration,
as a guard for this run only; it is not part of the project. A sample of
the router's own swap every 20 s read 0 kB throughout.

The router fitted the machine without swap on this run, but with 0.5 GB to
spare, so it is not well inside it: its peak is set by the size of a
group's workers, which the command does not let the flow set. What
makes a worker that large is not yet measured. Each worker holds a grid
graph over its box, whose nodes are the crossings of every routing layer's
tracks, and on this kit M2, M4 and M6 (pitches of 39, 48 and 64 nm) give
few shared coordinates, so the graph grows with each layer that the router
may use. A probe of the first iteration's first group with the top layer at
M6, and one without the grid's M1 to M2 via arrays, would show how much of
the peak each takes; neither has run.

The allocator also made the router faster. The iterations against the
third pass, from DRT-0199 and DRT-0267:

========== ============== ============ ============ ============ ============
Iteration  Violations     Time         CPU time     Time         CPU time
           after (both)   (fourth,     (fourth)     (third,      (third)
                          14 threads)               8 threads)
========== ============== ============ ============ ============ ============
0          35,062         37 min 50 s  8 h 29 min   1 h 17 min   9 h 54 min
1          4,057          1 h 1 min    13 h 39 min  1 h 53 min   14 h 30 min
2          2,503          37 min 52 s  8 h 19 min   1 h 12 min   9 h 14 min
3          140            19 min 55 s  4 h 13 min   35 min       4 h 30 min
4          6              3 min 30 s   13 min       5 min        19 min
5 to 7     1, 1, 0        4 min 39 s   35 min       10 min
========== ============== ============ ============ ============ ============

With pin access (5 min 5 s at 14 threads, against 15 min at 8), detailed
routing took 2 h 44 min 48 s and 35 h 29 min of CPU time (DRT-0267),
against 5 h 11 min and 39 h 16 min, and the stage with its fill 2 h 52 min.
It ended with no violation and 0 antenna pin or net violations. The wire
is the same as the third pass's to the micrometre: 941,972 um, of it M2
172,162, M3 265,283, M4 226,143, M5 118,174, M6 138,429 and M7 21,780 um,
with 1,485,783 vias.

Over the whole stage the router's own peak was 47,061 MB (DRT-0267) and the
stage's time report gives 48,190,004 kB resident at most, on a machine of
47 GiB; the lowest sample of the machine's available memory was 0.5 GB, at
16:15, in the second iteration. The router's swap read 0 kB in all 370
samples taken from 16:03 to the end of the stage.

The violation count after each iteration is the same, so as far as the
counts show, neither the thread count nor the allocator changed the
router's course. The third pass's router had up to 9 GB in swap, which
may account for part of the difference in time.

Final report and views
----------------------

With the ECO stage off, its default, the routed database went to the final
report unchanged (``make signoff`` ran ``finish``, then ``do-views`` and
the sign-off steps side by side). The final report and GDS took about
10 minutes. The views were written from 6_final.odb (sha256
8ed28d048c271c4f) and read back as a top reads them (check-views:
VIEWS READ BACK PASS at SS and at FF). The timing summary's figures, STA
on the extracted 6_final.spef with the derates:

============  =========  ========  ========  ============
Mode, corner  Setup WNS  Hold WNS  Hold TNS  Hold failing
              (ps)       (ps)      (ps)      endpoints
============  =========  ========  ========  ============
func, SS      +16.4      -2.7      -2.7      1
func, FF      +284.8     -19.2     -1,016.9  173
shift, SS     +568.0     -2.7      -2.7      1
shift, FF     +768.9     -19.2     -981.2    150
============  =========  ========  ========  ============

=============  ======  =========  ========  =====  ==================================
Clock, corner  Sinks   Insertion  Earliest  Skew   Latest sink
                       (ps)       (ps)      (ps)
=============  ======  =========  ========  =====  ==================================
clk, SS        18,971  342.8      219.5     123.3  u_delay.u_anchor2_reader.slots[30]
clk, FF        18,971  239.2      136.5     102.7  u_delay.u_anchor2_reader.slots[30]
ring_clk, SS   1,084   224.1      187.3     36.8   u_ring_node.shadow_tables[971]
ring_clk, FF   1,084   146.1      118.4     27.6   u_ring_node.shadow_tables[971]
=============  ======  =========  ========  =====  ==================================

The worst hold path at every corner is the one that global routing
showed, a guide reader slot behind its gate copy::

    u_delay.u_guide_reader.capture_select[14]$_DFF_P_/QN
      to u_delay.u_guide_reader.slots[122]$_DFF_P_/D
    hold slack at FF   -19.2 ps (signoff slack, hold/func/FF: 173 of 41,634 endpoints miss, by 1.014 ns in all)

The clock's latest sinks are the anchor and guide readers' slots (342.8,
327.4 and 322 ps at SS) and its earliest the delay unit's output word and
filter lane registers (219.5 to 225.3 ps), from make check-clock-tree.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` started at 18:08 on the routed
database. The final report and the views were done by about 18:25, and
the steps then ran side by side. The own steps all ended:

======================== ========= ===============================================
Step                     Result    Figures
======================== ========= ===============================================
check-scan-shift         pass      20,045 of 20,045 scan flops shifted, 9 chains
check-reset-sim          pass      5 of 5 control outputs known after reset
check-clock-tree         fail      clk insertion 342.8 ps (cap 350), skew 123.3 ps
                                   (cap 80); ring_clk 224.1 ps, skew 36.8 ps
check-floorplan-final    pass      54 of 54; SLVT 12,291 of 150,446 cells (8.2%),
                                   0 pins misplaced, no signal wire above M7
check-views              pass      VIEWS READ BACK PASS at SS and at FF
filter-latency           pass      26 cycles against 28 on all four runs
======================== ========= ===============================================

The target ended at 19:39:53, with every own step passing but
check-clock-tree, and ``signoff run`` gave::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    FAIL  rebuilt      0 of 6 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 94 s
    PASS  structure    7 of 7 items passed, 117 s
    PASS  placement    4 of 4 items passed, 139 s
    PASS  design       14 of 14 items passed, 171 s
    PASS  bench        16 of 16 items passed, 201 s
    PASS  crossings    6 of 6 items passed, 267 s
    PASS  equiv        6 of 6 items passed, 298 s
    PASS  coverage     3 of 3 items passed, 334 s
    PASS  grid         7 of 7 items passed, 532 s
    PASS  lvs          7 of 7 items passed, 969 s
    FAIL  electrical   6 of 13 items passed, 1130 s
    PASS  parasitics   3 of 3 items passed, 1134 s
    FAIL  slack        30 of 37 items passed, 1141 s
    PASS  corners      11 of 11 items passed, 1141 s
    PASS  power        4 of 4 items passed, 1584 s
    PASS  exceptions   3 of 3 items passed, 2126 s
    OPEN  clocks       14 of 16 items passed, 2128 s
    PASS  constrained  19 of 19 items passed, 2128 s
    PASS  sdc          21 of 21 items passed, 2128 s
    PASS  macros       11 of 11 items passed, 2401 s
    PASS  gatesim      24 of 24 items passed, 2697 s
    PASS  ir           2 of 2 items passed, 2898 s
    PASS  mutants      2 of 2 items passed, 3849 s
    PASS  routing      5 of 5 items passed, 3984 s
    PASS  drc          3 of 3 items passed, 4003 s
    OPEN  rtl          5 of 6 items passed, 4084 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL cnr (not signed off): 24 passed; failed: slack, electrical, rebuilt; open: rtl, clocks; not applicable: frozen, antenna, levels, faults, record

``rtl`` failed again, on a machine with nothing else running, so the load
was not its cause: 1,032 of 20,937 registers' next states differ from the
RTL, all through 570 RTL registers that found no partner
(u_filter.centre_chroma[18] and others), which the command says synthesis
moved or recoded. ``clocks`` failed on clock slew at TT, 132.05 ps against
60 on 6 pins, the worst u_delay.u_guide_reader.slots[122]$_DFF_P_/CLK,
the same register whose hold leads the hold misses.

Of the failures, ``rebuilt`` compared the committed views, then those of
the first pass, with the ones this run wrote; the views are now committed
from this run's database. ``slack`` failed on hold only, and on the pending
setup row, which nothing fails any more, so that row is taken out.
``electrical`` failed on the slew pins and on ``port_buffers``: scan_out[2]
is driven straight from u_upsampler.lookup_parity[0]$_DFF_P_, which also
feeds logic through place12221 (BUFx5), while the other eight scan_out
ports keep their port buffers. That flop starts the worst setup path at
global routing, where the hook's setup repair ran, so the repair may have
taken the buffer out; no run has shown it yet.

The drop is 0.55% on VDD and 0.48% on VSS (ir/VDD.log, ir/VSS.log of the
run), against 3%.

Not run
-------

The ECO stage did not run on this database. It is what the flow leaves the
hold and slew misses to, and its router will need the same memory as the
route's. The memory probes of the router (top layer at M6, no M1 to M2
via arrays) have not run.
