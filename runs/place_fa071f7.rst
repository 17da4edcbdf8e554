Placement that meets the placed setup target
============================================

RTL of commit fa071f7 (flow as of 422b3da), LANES = 9. The RTL now registers
the frame geometry in each unit, the window's and scheduler's decisions and
the coarse store's job choices, which took the table copies out of the long
paths found in the 6ed7dbe placement. The run took 36 minutes on seven
threads: 10 for synthesis, 2 for the floorplan, 16 for global placement, 3 for
repair_design and 4 for detailed placement.

========================================= =============== ===============
Figure                                    6ed7dbe         fa071f7
========================================= =============== ===============
synthesized cells                         131,406         130,750
flops                                     17,287          17,079
die (um)                                  347.22 x 173.61 347.22 x 173.61
instances placed, macros included         133,900         125,922
buffers after placement                   12,960          5,578
cell and macro area (um2)                 30,822          30,184
utilization (cells and macros)            52.1%           51.0%
SLVT share                                3.1%            6.5%
worst setup slack, func, SS (ps)          -754.2          -22.7
total negative slack (ps)                 -1,258,226      -155.3
failing endpoints                         3,175           12
worst hold slack, ideal clocks (ps)       -11.2           -11.2
========================================= =============== ===============

The target at placement is -47 ps, so this placement meets it with 24 ps to
spare. The scan chains hold 1,999 or 2,000 flops each on clk and 1,082 on
ring_clk. ``make check-place`` and ``make check-floorplan`` (53 of 53) pass.

The twelve failing endpoints
----------------------------

=================================== ======== ================================
Endpoints                           worst ps path
=================================== ======== ================================
u_decimator.quad[108], [48], [49]   -22.7    level-1 pair sum, two carry chains
u_filter.scale[0] to [7]            -21.8    u_filter.centre[6] to the noise table
=================================== ======== ================================

The filter path spends 410 ps in five buffers that carry ``centre[6]`` to
about 90 loads before the noise-table select. A separate register for the
bits of the centre luma that pick the noise bin would take that fanout off
the path. The decimator path was shortened by one carry chain in a later
commit (fffd1d1).

Not run: clock tree, routing, hold repair. The hold figure uses ideal clocks.
