Placement of the registered window hand-off
===========================================

RTL of commit 87978d6 (flow and constraints as of that commit), LANES = 9,
placed with ``make place NUM_CORES=8`` in a clean worktree of that commit, and
checked with ``make check-place-func`` of commit 337a5a6. This RTL hands a job
to the filter in the cycle of the scheduler's registered decision, registers
more of the coarse store's steps and shortens the decimator's pair sum. The
run took 36 minutes on eight threads, with two other flows beside it: 10 for
synthesis, 5 for the floorplan, 14 for global placement, 3 for repair_design
and 4 for detailed placement.

========================================== ================ ================
Figure                                     fa071f7          87978d6
========================================== ================ ================
synthesized cells                          130,750          129,523
flops                                      17,079           16,816
die (um)                                   347.22 x 173.61  346.14 x 173.07
placed cells, taps and macros aside        not counted      125,437
placed cell area, macros aside (um2)       not counted      17,456
SLVT share of placed cells                 6.5%             5.2%
worst setup slack, func, SS (ps)           -22.7            -39.9
total negative slack (ps)                  -155.3           -1,164.8
failing endpoints                          12               65
worst hold slack, ideal clocks (ps)        -11.2            -11.1
check-place, func                          pass             pass
========================================== ================ ================

The worst slack stays within the 47 ps allowed at placement, but it is 17 ps
worse than that of fa071f7, and 65 endpoints fail instead of 12. Every
failing endpoint is a tap index or the noise scale of the filter, or the
upsampler's range index::

    u_filter.g_lane[2].u_lane.index[5]$_SDFF_PN1_/D   876.46  916.32  -39.86 (VIOLATED)
    u_upsampler.index[23]$_SDFF_PN1_/D                869.56  905.44  -35.88 (VIOLATED)
    u_filter.scale[4]$_DFFE_PP_/D                     889.35  924.88  -35.52 (VIOLATED)

The control paths of the window, scheduler, coarse store and decimator no
longer appear. These datapath paths depend on where the placer puts the
filter against its table copies, so they move by tens of picoseconds between
runs of nearly the same RTL. The datapath is pipelined further in d75134e.

Not run: the shift mode check, check-floorplan and ``signoff run --early``
on this database, clock tree, routing, hold repair.
