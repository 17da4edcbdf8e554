Flow trial on a stand-in top
============================

Before the full RTL landed we ran the flow through placement on a stand-in
top that was never committed. It had the real ports, the six macros under
their real instance paths, the input unit, ring node and table set of that
day, and a small multiply-add datapath: 27,000 cells, 4,029 flops and four
clock gates. Its timing says nothing about cnr. The run only proved the
scripts and settled how the flow treats scan and supplies.

What the trial changed
----------------------

The scan swap ran on 4,029 flops and kept the four reset synchronizer flops.
With the functional SDC in the flow, ``scan_en`` was a constant by case
analysis, so repair_design did not buffer it and left one net with 4,034
loads::

    max slew violation count 4034

The flow now reads ``constraints/cnr_flow.sdc``, which has the functional
clocks and leaves ``scan_en`` and ``scan_mode`` free. Sign-off keeps its two
modes with case analysis.

Buffering the scan ports with insert_buffer after global placement stopped
the stage::

    [ERROR EST-0104] inconsistent parasitics state

The stitching script now adds the port buffers itself with odb. The same run
showed that a buffer added by repair_design had no supply connection::

    FAIL supply_pins 2 unconnected wire3625/VDD wire3625/VSS

``flow/connect_supplies.tcl`` runs global_connect after detailed placement.

The first early sign-off run failed on three points of the constraints:
a comment shared by two exceptions, an early derate on the macros' setup and
hold times (which eases hold) and ports that no ``[[timing.port]]`` covered
in shift mode or at all (scan ports, drivers and loads). After the fixes it
gave SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc
passing.

============================= ================== =================
Check                         first run          after the fixes
============================= ================== =================
signoff --early               FAIL (sdc, except) PARTIAL, all pass
check-place, func             2 failed           passed on the first real placement
check_floorplan.py            1 failed (groups)  51 passed
============================= ================== =================

The check on the stand-in counted 368 or 369 flops in each of chains 0 to 7
and 1,082 in chain 8. Shift mode reports endpoints behind clock gates as
unconstrained in OpenSTA, because a gate whose test enable is held at 1
passes no edge there. check-place leaves that mode's endpoint check to the
early sign-off run, which times those registers.

The floorplan check on a bad input
----------------------------------

``make check-floorplan-bad`` runs ``scripts/check_floorplan.py`` on
``tests/cases/floorplan_bad/cnr_bad.def``, a hand-made floorplan with a 3:1
die, macros off the south edge, one turned R270, one facing the west edge,
channels blocked or shared, the stream-in valid on the north edge and
``ring_clk`` on M8. The check exited 1 with::

    FAIL outline_aspect die 300.00 x 100.00 um, 3.000:1
    FAIL macro_orientation/u_coarse_rows R270
    FAIL macro_channel/u_luma_delay_b 10 um strip, blocked by ['u_chroma_buffer']
    FAIL pin_sides 2 misplaced ['s_axis_tvalid north', 'ring_clk on M8']
    23 passed, 18 failed

The placement checks on a bad input
-----------------------------------

``make check-place-bad`` breaks a copy of the placed database of RTL 6ed7dbe
with ``tests/cases/place_bad/break_placement.tcl`` (u_luma_delay_b pushed
onto u_luma_delay_a and unfixed, one cell cut from VDD) and checks it against
``tests/cases/place_bad/cnr_bad.sdc`` (no port delays, one name that matches
nothing). Each of the four CI conditions failed, as it must::

    FAIL sdc_matches 2 constraints match nothing [WARNING STA-0366] port 's_axis_tdata_typo*' not found.; not found
    FAIL unconstrained_endpoints 149 endpoints {m_axis_tdata[0]} ...
    FAIL macros 6 macros u_delay.u_luma_delay_a.u_macro overlaps u_delay.u_luma_delay_b.u_macro; ...
    FAIL supply_pins 1 unconnected _126412_/VDD

The count of 2 for one unmatched name came from the pattern's group, which
we then made non-capturing.
