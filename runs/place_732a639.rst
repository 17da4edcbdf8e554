Placement of the pipelined scheduler and windows
================================================

RTL of commit 732a639 (flow and constraints as of that commit), LANES = 9,
placed with ``make place NUM_CORES=7`` in a clean worktree of that commit.
The placed database was then checked with ``make check-place-func`` of commit
1b0acfd. This RTL registers the scheduler's fire decision, gives each window
column machine two column buffers, keeps registered copies of the frame
geometry in the window, scheduler, coarse store and delay readers, and
reads the luma banks a cycle ahead. The run took 37 minutes on seven threads:
10 for synthesis, 5 for the floorplan, 15 for global placement, 3 for
repair_design and 4 for detailed placement.

The geometry paths from the table set, which set the worst slack of the run
on 6ed7dbe, are gone. What is left just misses, in the filter's noise scale
and tap index and in the upsampler's index::

    u_filter.scale[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  889.36  919.33  -29.97 (VIOLATED)
    u_filter.g_lane[2].u_lane.index[1]$_SDFF_PN1_/D     871.37  896.71  -25.34 (VIOLATED)
    u_upsampler.index[0]$_SDFF_PN1_/D                   875.86  887.39  -11.53 (VIOLATED)
    u_decimator.quad[118]$_DFFE_PP_/D                   889.59  897.93   -8.34 (VIOLATED)

Thirty-seven endpoints fail, all in these four places.

========================================== ================ ================
Figure                                     6ed7dbe          732a639
========================================== ================ ================
synthesized cells                          131,406          131,881
flops                                      17,287           17,188
die (um)                                   347.22 x 173.61  347.76 x 173.88
placed cells, taps and macros aside        not counted      126,977
placed cell area, macros aside (um2)       not counted      17,714
SLVT share of placed cells                 not counted      6.3%
worst setup slack, func, SS (ps)           -754.2           -30.0
total negative slack (ps)                  -1,258,226       -336.8
worst hold slack, ideal clocks (ps)        -11.2            -11.6
check-place, func                          pass             pass
========================================== ================ ================

The worst setup slack is within the 47 ps (5% of the period) that the trial
netlist allows at placement. The datapath paths above are being pipelined
further, and a later run on the frozen RTL replaces this one.

Not run: the shift mode check, check-floorplan and ``signoff run --early``
on this database (CI runs them on its own placement), clock tree, routing,
hold repair.
