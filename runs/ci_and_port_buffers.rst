CI run and the port buffer names
================================

CI run on a clean clone
-----------------------

We ran ``bash .ci/run`` with CI=true in a fresh clone of commit aab1736 (RTL
of 9e4b9e1), on this machine while a seven-thread placement ran beside it. It
gave::

    7 passed, 0 failed

in 55 minutes: 12.5 for synthesis, 31 for the floorplan and placement, then
12 for the checks side by side, of which the bench with its mutants (2 and
11.5 minutes) was the longest. An earlier clean run, with the checks one
after another, took 67 minutes. The placed design of this run:

====================================== =========
Figure                                 9e4b9e1
====================================== =========
synthesized cells                      130,066
instances placed, macros included      125,184
cell and macro area (um2)              30,026
worst setup slack, func, SS (ps)       -12.0
total negative slack (ps)              -33.6
failing endpoints                      5
====================================== =========

The five endpoints are u_filter.scale (three, -12.1 ps) and
u_upsampler.exp_value (two, -5.1 ps).

Port buffers that clashed with port names
-----------------------------------------

Sign-off's structure check, run by hand on the placed netlist of fa071f7,
found::

    fail loop: 2 combinational loops not listed under [[allow]] what = "loop": (_239004__1), (_239005__2)
    fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": m_axis_tdata[30], m_axis_tdata[31]

The stitching script had buffered the tied outputs ``m_axis_tdata[31:30]`` by
moving each port onto a new net. The tie kept the old net, which was named
like the port, so the written netlist joined tie and buffer on one port. The
script now leaves tied outputs and unread inputs without a buffer, and keeps
every port on its own net. The two tied outputs and the unread input bits
31:30 are listed under ``[[allow]]`` with the specification's packing as the
reason. After a new placement (23 minutes from global placement on, same
RTL) the structure and crossing checks pass on the placed netlist, and the
slack moved from -22.7 to -23.1 ps (TNS -155.3 to -158.1 ps).

Routability mode of global placement
------------------------------------

On the same floorplan of fa071f7 we ran global placement again with
GPL_ROUTABILITY_DRIVEN = 0. The routability mode had reported::

    [INFO GPL-1005] Routability final weighted congestion: 0.9798
    [INFO GPL-1012] Total routability artificial inflation: 0.00 (+0.00%)

so it inflated nothing. Without it, global placement took 707 s instead of
912 s, and all 132,607 instances of the placed database stood where they did
before (same slack, -23.1 ps). The flow now runs without it, which saves
about 3.5 minutes in CI. It should come back if a later design congests.
