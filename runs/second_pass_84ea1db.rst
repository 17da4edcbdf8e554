Second full pass
================

RTL of commit 84ea1db, which adds two changes to the frozen RTL of 26f8f5a:
the pixel reset reaches the logic through registered copies (d510d82, for
the setup miss below), and the ring reset asserts on a ring_clk edge (84ea1db,
from the design review of the changes). The flow is that of commit 715ed36.
Each class of miss of the first full pass (runs/full_pass_26f8f5a.rst) was
taken at its cause, and judged at the clock tree and at global routing before
detailed routing started.

Causes and fixes
----------------

Setup at SS, func (-22.9 ps, 31 endpoints). The first pass's report gives
the cause in one path::

    u_reset_sync.stage2$_DFF_P_/QN   0.3943
    _144048_/Y (AO21x2)              0.4571   scan-mode bypass, 3 loads
    place10971 .. place10954         1.0044   six buffers, 18 to 58 loads each
    u_table_set.tables_odd[797]/D    1.1906   arrival, 1.1677 required

One flop drove the synchronous reset of about 2,000 table flops, and the
gated capture clock ran 56 ps ahead of the launch. The pixel reset now
passes a third register stage of 25 copies (16 for the table set, one for
each other unit), each placed by its loads, and the specification gives the
third edge. Synthesis would merge the copies, so each is kept. The five
ring_out_data endpoints that the report lists beside the 31 are the top
paths of the ring_clk group: launched by u_ring_node.ring_out_data, they
meet their 5 ns budget by 4.69 ns and are not among the misses.

Slew (scan_en at split gates, 410 ps against 320). After the tree the
placement estimate read 288 ps at the worst SE pin, so repair had nothing to
do. Repair now works to a slew 30% and a capacitance 20% under the limits.
At global route of 84ea1db a second cause showed: repair passes over nets
that case analysis holds constant, and the scan-mode bypass nets of the
reset copies (about 50 loads each) read 1.5 ns. The tree's hook repairs them
with scan_mode free.

Hold at FF (-12.5 ps, 36 endpoints, scan inputs between split gates). The
tree's repair used placement estimates. At global route of 84ea1db, with the
clock tree routed, 578 endpoints missed hold by up to 74 ps. A hook after
global routing now repairs setup and hold on the global routes' parasitics
and routes the changed nets again. The scan chains were not reordered by
clock leaf.

Clock tree (368.8 ps insertion, 117.2 ps skew). Trials on the first pass's
placement, each measured on placement estimates with make check-clock-tree's
script and with the tree builder's own clock wire model (M5):

============================= ============ ========== ============================
Trial                         Latest (ps)  Skew (ps)  Note
============================= ============ ========== ============================
first pass tree               485.3        195.7      platform clock RC
SLVT buffers and gates        430.0        191.1      platform clock RC
as above, clusters of 12/30um 426.8        185.7      platform clock RC
as above, balanced levels,    507.0        231.0      platform clock RC
buffers every 100 um
SLVT, SRAMs on leaf output    426.8        179.1      platform clock RC; 334 ps
                                                      latest on the M5 model
============================= ============ ========== ============================

On the M5 model the early SRAM hook-up left 25 sinks of six leaf buffers up
to 90 ps after the rest, since the SRAM pin lengthened a leaf's input net
that the builder had already sized (clkbuf_leaf_3: 191.6 ps for 13.6 fF).
The flow now uses SLVT clock buffers and gates and takes each SRAM's clock
from its leaf buffer's output, and hold repair pads the SRAM inputs.

Power and IR drop. With the corrected power table, ``signoff run --only
power,ir`` on the first pass's final database gave 95.5 mW at TT and a drop
of 1.15% on VSS and 1.11% on VDD. The flow's own analysis of the same layout
(vectorless, SS, 281 mW) read 4.2%, and a run with each layer group's
resistance at a hundredth showed the drop spread over the rails, the M2 to
M5 stacks, M5 and M6, and M7 to M9. M5 straps and the M8 and M9 straps went
to half the pitch.

Detailed routing. Global routing now derates M2 by 0.6, M3 0.5, M4 0.35, M5
0.2, M6 0.15 and M7 0.1 (0.25 on every layer before).

===== =================== ===================
Layer First pass demand   This pass demand
===== =================== ===================
M2    493,673 (39.6%)     314,859 (51.5%)
M3    545,731 (32.0%)     434,041 (40.1%)
M4    313,207 (23.8%)     380,584 (36.9%)
M5    60,247 (4.3%)       214,097 (16.2%)
M6    104,854 (10.4%)     237,770 (20.7%)
M7    4,355 (0.4%)        38,475 (2.9%)
===== =================== ===================

Demand is in global routing's track units, with the share of each layer's
derated capacity. Neither pass overflowed. Wire grew from 1,114,576 to
1,191,822 um.

Stages
------

All stages ran on this machine with other jobs beside them (helpers'
benches, a CI clone). Times and peak memory are the flow's own.

======================= ============ ============ =====================================
Stage                   Time         Peak memory  Result
======================= ============ ============ =====================================
synthesis               9 min        0.8 GB       132,936 cells (29,869 um2)
floorplan and grid      3 min        1.4 GB       die 352.62 x 176.31 um, 52.1% start
global placement        12 min       2.0 GB       4 threads
resizing, detailed      5 min        1.6 GB
placement
clock tree and repair   11 min       2.6 GB       16,385 hold buffers (margin 20 ps,
                                                  SRAM inputs no longer clocked early)
global routing          14 to 43 min 3.8 GB       no overflow; the hook's time below
======================= ============ ============ =====================================

The placed database passed make check-place-func (WNS +32.1 ps with ideal
clocks, hold -11.1 ps, 0 unconstrained endpoints).

.. image:: cts_84ea1db.png

Placement after the clock tree (``flow/placement_picture.py`` on 4_cts.odb):
macros grey, cells coloured by unit. The delay unit (violet) fills the west
part above the SRAMs and runs down the channels between them, where its
readers' nets are long.

Global routing and its hook
---------------------------

The figures below come from a separate STA session on each 5_1_grt.odb
(constraints of the func mode, propagated clocks, parasitics estimated from
the global routes, slow and fast Liberty), so they are estimates, not
sign-off's.

================================ ========== ========== ========= ========== =========
Hook after global routing        Setup WNS  Setup      Hold WNS  Hold       Slew
                                 (ps)       endpoints  (ps)      endpoints  misses
================================ ========== ========== ========= ========== =========
none (flow of 84ea1db)           -32.5      7          -73.5     578        about 320
setup and hold repair (715ed36)  -238.7     30         -71.6     27         616
setup repair, scan input chains  -213.4     13         -116.8    138        636
(6f06cb0)
================================ ========== ========== ========= ========== =========

The first row's tree is that of 84ea1db, before the tree hook repaired the
scan-mode nets (a565303), and its slew misses were those bypass nets at
1.5 ns. The slew column counts the pins that the STA session's
report_check_types lists (the first row from its line count). Hold repair
on these parasitics ran 43 minutes, stalled at -72 ps and put buffers on
shared nets of the delay unit's readers::

    u_delay.u_anchor2_reader.capture_select[8]/QN   393.3
    hold31500/Y (BUFx2, 26.2 fF)                    737.7   slew 217
    hold31494/Y (BUFx2, 22.9 fF)                    919.2   slew 190
    u_delay.u_anchor2_reader.slots[6]/D            1387.6   required 1148.9

With hold left to the ECO stage and 1,565 buffers chained in front of 799
scan inputs, the readers still showed nets of 50 to 70 fF on small
placement buffers (place11902, BUFx2, 19 loads, 66.3 fF, 431 ps), so the
hook now repairs slew and capacitance before setup. Hold on the readers' D
inputs (down to -117 ps at guide_reader.slots[123]) comes from the gate
branch's skew, as in the first pass, and is left to the ECO stage.

The last form of the hook (commit 1889858) repairs slew and capacitance
first. On the same tree it inserted 411 buffers in 205 nets and resized 70
cells in 7 minutes, after which repair_timing found no setup violation, and
it chained 1,572 buffers in front of 803 scan inputs. Its incremental global
routing of the changed nets then ran for more than an hour (00:00 to past
00:45, 4.6 GB, two to three threads busy) and had not finished when the
session closed, so the global-route figures of the flow as committed are not
measured. Incremental routing of a few thousand changed nets is as slow as
the first pass found it, and the next run should repair on global-route
parasitics with fewer, larger changes or route globally again from scratch.

Not run
-------

Detailed routing, the final report, the GDS, make signoff and the own checks
did not run on this pass, because global routing did not reach the
condition for detailed routing (timing nearly met). The ECO stage's second
trial, on the first pass's routed database, reached detailed routing and
was stopped at 20% of the router's first pass with 40 GB in use, so that
the flow beside it kept memory. The scan chains were not reordered by clock
leaf.
