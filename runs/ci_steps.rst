CI in two lanes
===============

CI took about 45 minutes against its aim of 20. We timed every step of
``make ci`` and found that it ran in one lane: synthesis, floorplan and
placement, and only then the six checks side by side, the RTL's sign-off
checks and the unit testbenches among them. Those two need no layout, so
they now start beside synthesis, at lower priority (nice 10) because the flow
is the longer lane. The placed checks follow placement as before.

Both runs below are ``.ci/run`` on a clean clone, with ``NUM_CORES=4`` and
the run pinned to four of the machine's 15 cores, while other jobs ran on
the rest (load average about 18 during the first run and about 10 during
the second). The RTL is that of d510d82 in both.

Repeated work in check-place
----------------------------

With the checks timed, check-place-shift took as long as check-place-func
(701 and 742 s side by side, about 270 s alone). Both sessions ran the macro,
legal placement, supply pin and grid checks, which do not depend on the mode,
and ``check_power_grid`` on VDD and VSS alone took 193 s of each session. The
shift session now stops after its constraint checks (sdc_matches, the
unconstrained endpoint note, clocks_and_loops), and the functional session
runs the database checks once. Alone, the shift session takes 59 s.

``make check-place-bad`` still fails each of the four CI conditions, and the
legal placement, on the broken database of the first run::

    FAIL sdc_matches 1 constraints match nothing [WARNING STA-0366] port 's_axis_tdata_typo*' not found.
    FAIL unconstrained_endpoints 150 endpoints {m_axis_tdata[0]} ...
    FAIL macros 6 macros u_delay.u_luma_delay_a.u_macro overlaps u_delay.u_luma_delay_b.u_macro; ...
    FAIL placement DPL-0033 [WARNING DPL-0005] Overlap check failed (1).
    FAIL supply_pins 1 unconnected _125739_/VDD

The shift session on the same database with the broken SDC (``CNR_MODE=shift
CNR_SDC=tests/cases/place_bad/cnr_bad.sdc``) fails sdc_matches the same way.

Global placement is not enough
------------------------------

Detailed placement and the resizing step before it took 339 s of the first
run (3_4 167 s, 3_5 172 s), so we ran the checks on the global placement
(3_3_place_gp.odb) of that run. Constraints, macros and supply pins pass
there, but four checks fail, because the cells are not yet on their sites
and rails::

    FAIL placement DPL-0033 [WARNING DPL-0006] Site aligned check failed (128134).
    FAIL grid_VDD PSM-0069
    FAIL grid_VSS PSM-0069
    FAIL macro_keepout 194 cells within 1.0 x 2.0 um of a macro

CI would have to drop the keep-out check, which the floorplan targets need,
so it keeps placing to the end of detailed placement.

Before and after
----------------

Times in seconds, from the CI log of each run. Before is a3b7107, the
earlier ``make ci`` with timing added. After is 2aa0df7.

================== ======== ============ ============
Step               Lane     a3b7107      2aa0df7
================== ======== ============ ============
synth              flow     699          673
floorplan          flow     221          243
place              flow     1,384        966
check-place-func   flow     742          380
check-place-shift  flow     701          87
check-floorplan    flow     35           15
early              flow     657          304
signoff-design     RTL      641 (fail)   484 (fail)
unit               RTL      604          410
CI, start to end            3,046        2,263
================== ======== ============ ============

The end of placement moved from 2,304 to 1,882 s only because the machine
was less loaded: global placement took 950 s in the first run and 617 s in
the second, on the same database and with the same result (WNS +13.1 ps,
hold -11.2 ps). What the change gained is the tail after placement, which
fell from 742 to 380 s, with check-place-func and early now the longest. The
RTL lane ended 1,398 s before placement did.

Both runs ended with ``8 passed, 1 failed``. signoff-design fails since
d510d82, whose pixel reset asserts on the third clk edge while the bench
still expects the second::

    fail run/test=pixel_reset: BENCH FAIL at 15842000 ps: input beat 16457 accepted while the pixel side is in reset, ...
    fail run/test=resync: BENCH FAIL at 42553000 ps: input beat 43721 accepted while the pixel side is in reset, ...

Coverage and mutants stop when the bench fails, so neither run timed them.
We therefore ran the RTL lane alone on c2e5d7c (RTL of 26f8f5a, on which the
bench passes), both steps side by side at nice 10 on the same four cores.
signoff-design passed in 782 s, with 16 of 16 bench items, 3 of 3 coverage
items and the mutants (the known survivor only), and unit in 286 s. That is
well inside the 1,882 to 2,304 s that the flow lane needs to the end of
placement, but the lane was not timed beside a running flow with a passing
bench.

The lock check was N/A in both clones, which have no locked copy beside
them to compare with.

What is left
------------

CI is now the flow lane: synthesis (ABC alone took 340 to 379 s), the
floorplan, and global placement with its timing-driven repair. These are
the flow's settings, which CI does not change. Neither run was made on a
quiet machine with all 15 cores, as CI has them, so the CI figure there is
not measured.

On a quiet machine
------------------

``.ci/run`` on a clean clone of 358fd38, alone on the machine with its 15
cores (``NUM_CORES`` at its default of 8 for the flow lane), passed with
``9 passed, 0 failed`` and took 1,990 s. Times in seconds, from its log:

================== ======== ============
Step               Lane     358fd38
================== ======== ============
synth              flow     559
floorplan          flow     190
place              flow     944
check-place-func   flow     297
check-place-shift  flow     55
check-floorplan    flow     11
early              flow     213
signoff-design     RTL      501
unit               RTL      351
CI, start to end            1,990
================== ======== ============

The RTL lane ended at 501 s, so CI is the flow lane: synthesis (1_2_yosys
470 s, one thread), global placement (3_3_place_gp 608 s at 1.9 cores on
average, with two timing-driven iterations that each run repair_design; the
log gives no time for each part), resizing and
detailed placement (122 and 139 s), and check-place-func (297 s). More
threads would not shorten them, since none of these keeps two cores busy.
CI is 13 minutes over its aim.

Beside a router run
-------------------

``.ci/run`` on a clean clone of 6334ae2 (the scan stitch's new port buffer
test among its changes) passed with ``9 passed, 0 failed`` in 2,347 s,
while a diagnostic detailed-routing run on 10 threads shared the machine,
so its times are not the quiet machine's. Its placement added the same 19
port buffers as the placement run of the fifth pass (FLW-0923). Times in
seconds: synth 610, floorplan 190, place 1,208, check-place-func 339,
check-place-shift 68, check-floorplan 26, early 242, signoff-design 809,
unit 681.

On the machine of the seventh pass
----------------------------------

The machine kind changed before the seventh pass, and its synthesis is
faster (278 s in the seventh pass's make synth against 470 s before).
CI's own run of b040754 passed in 1,048 s, inside the 20-minute aim; that
figure is the CI service's, which keeps no log of a passing run, so its
steps are not known.

``.ci/run`` on a clean clone of b040754 was then run by hand, with an empty
environment but PATH and the kit variables, while the release run's
synthesis, floorplan, placement and tree stages ran beside it (8 threads),
so its times are upper bounds and not the quiet machine's. It passed with
``9 passed, 0 failed`` in 2,125 s. Times in seconds, from its log:

================== ======== ============
Step               Lane     b040754
================== ======== ============
synth              flow     648
floorplan          flow     177
place              flow     889
check-place-func   flow     410
check-place-shift  flow     52
check-floorplan    flow     11
early              flow     205
signoff-design     RTL      601
unit               RTL      523
CI, start to end            2,125
================== ======== ============

Beside it the release run's synthesis took 563 s (1_2_yosys), its
placement steps 3_3 to 3_5 840 s and its tree stage 731 s, against 278 s
for synthesis, 497 s for the whole placement stage and 370 s for the tree
in the seventh pass, so the two runs slowed each other, or this machine is
slower than the seventh pass's, or both; the two cannot be told apart from
these runs. CI was not made shorter this time.

With the grid's new V1 pitch
----------------------------

``.ci/run`` on a clean clone of 55e73fe, whose floorplan stage builds the
grid with one V1 cut every 0.54 um between the M1 and M2 rails, passed
with ``9 passed, 0 failed`` in 2,458 s. It ran at nice 10 beside the
second router memory probe's detailed routing (14 threads), on a machine
whose synthesis alone took 444 s in the release build beside nothing
(1_2_yosys), so its times are not the quiet machine's. check-place-func,
which checks both supply nets of the placed database with
``check_power_grid``, passed with the new grid. Times in seconds, from its
log:

================== ======== ============
Step               Lane     55e73fe
================== ======== ============
synth              flow     718
floorplan          flow     255
place              flow     1,283
check-place-func   flow     170
check-place-shift  flow     62
check-floorplan    flow     14
early              flow     202
signoff-design     RTL      952
unit               RTL      809
CI, start to end            2,458
================== ======== ============

With the mended RTL
-------------------

``.ci/run`` on a clean clone of 41768c6 passed with ``9 passed, 0 failed``
in 2,138 s, with an empty home, not niced. unit now also runs the top-level
runs output_rate, idle_flush and short_reset (about 50 s of simulation after
a build of about two minutes). For its first seven minutes the global
routing of b9b549d's placement ran beside it (runs/port_faults_41768c6.rst).

================== ======== ============
Step               Lane     41768c6
================== ======== ============
synth              flow     645
floorplan          flow     206
place              flow     1,130
check-place-func   flow     123
check-place-shift  flow     41
check-floorplan    flow     12
early              flow     157
signoff-design     RTL      564
unit               RTL      712
CI, start to end            2,138
================== ======== ============
