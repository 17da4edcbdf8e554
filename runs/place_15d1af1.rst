Clean CI run that meets the placed target with margin
=====================================================

``bash .ci/run`` with CI=true in a fresh clone of commit 121ea33 (RTL of
15d1af1, with the level filter and upsampler pipelined further), on this
machine with nothing else running. It gave::

    7 passed, 0 failed

in 38 minutes: 7 for synthesis, 9.6 for global placement, about 31 in all to
the placed database, then 7 for the checks side by side, where the bench with
its mutants took the longest.

========================================= ================
Figure                                    15d1af1
========================================= ================
synthesized cells                         133,285
flops, all scanned                        20,019
die (um)                                  353.16 x 176.58
instances placed, macros included         128,312 (5,105 buffers)
cell and macro area (um2)                 31,278 (51.1% of the core)
SLVT share                                7.4%
scan chains                               8 of 2,367 or 2,368 on clk, 1 on ring_clk
worst setup slack, func, SS (ps)          +48.5
total negative slack (ps)                 0
worst hold slack, ideal clocks (ps)       -11.4
check-place, check-floorplan              pass, 54 of 54
signoff --early                           PARTIAL, 5 of 5 checks passed
========================================= ================

The worst pixel-clock path now ends at the port ``m_axis_tvalid``: the
pixel reset synchronizer's output gates the output register (as the
specification asks), through 444 ps of logic and buffers ahead of the 420 ps
budget. The next worst, +64.5 ps, runs from the scheduler's
``level0_shift_column`` to the level-0 window macro. Hold, the clock tree and
routing were not run.
