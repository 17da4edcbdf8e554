Placement of the RTL after the first timing fixes
=================================================

RTL of commit 6ed7dbe (flow as of d359e46), LANES = 9, with the coarse store,
delay and back-end changes that register their decisions. The flow now skips
the stock stage reports and holds ``scan_mode`` off in its own SDC. The run
took 35 minutes on seven threads: 9 for synthesis, 2 for the floorplan, 15
for global placement, 3 for repair_design and 4 for detailed placement.

Before we moved to this RTL we tried the stock timing repair after detailed
placement (``make place_repair_timing`` with TNS_END_PERCENT = 5) on the
first placement. After 15 minutes it had not finished its first pass::

    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -805.132 | -270557.1 | -1708763.9 | 3834 | u_window.level0_window\[214\]$_DFFE_PP_/D

and we stopped it. Sizing and buffering cannot recover paths of this length.

========================================= =============== ===============
Figure                                    2f1c617         6ed7dbe
========================================= =============== ===============
synthesized cells                         141,240         131,406
flops                                     16,431          17,287
die (um)                                  350.46 x 175.23 347.22 x 173.61
instances placed, macros included         148,030         133,900
cell and macro area (um2)                 31,767          30,822
worst setup slack, func, SS (ps)          -805.1          -754.2
total negative slack (ps)                 -1,708,764      -1,258,226
failing endpoints                         3,834           3,175
worst hold slack, ideal clocks (ps)       -11.0           -11.2
check-place, check-floorplan              pass, 53 of 53  pass, 53 of 53
========================================= =============== ===============

Worst path into each group of endpoints
---------------------------------------

============================================ ======= ======== ============================= =====
Endpoints in                                 failing worst ps starts at                     cells
============================================ ======= ======== ============================= =====
u_window.u_level0_column (formed_insert)     294     -754.2   u_table_set.tables_odd[984]   19+7
u_delay.u_guide_reader (count)               9       -641.8   u_table_set.tables_odd[984]   19+5
u_delay.u_raw_samples (count)                9       -641.0   u_table_set.tables_odd[984]   20+6
u_window (level0_row_base, window registers) 1,750   -640.2   u_table_set.tables_odd[984]   20+7
u_window.u_level0_window (ce_in)             9       -620.0   u_table_set.tables_odd[984]   18+6
u_scheduler.u_level0_sequencer               29      -582.3   u_table_set.tables_odd[984]   20+5
u_scheduler (prefer_level0)                  23      -572.1   u_scheduler.last_job_parity   21+6
u_window.u_coarse_column                     286     -555.5   u_table_set.tables_odd[984]   23+11
u_window.u_coarse_window (wd_in)             129     -532.2   u_table_set.tables_odd[984]   21+11
u_scheduler.u_coarse_sequencer               69      -528.9   u_table_set.tables_odd[984]   24+10
u_delay.u_r0_read_rows, u_r0_write_rows      27      -389.2   u_table_set.tables_odd[984]   18+6
u_filter.g_divider (remainder stages)        188     -350.2   divisor of the stage before   18+2
u_filter.g_lane (index)                      100     -335.8   u_filter.scale[1]             16+4
u_upsampler (index)                          53      -312.5   u_upsampler.scale[1]          13+3
u_filter (dividend)                          30      -259.3   u_filter.product_total_sum[3] 16+1
u_upsampler.g_divider                        105     -202.5   remainder of the stage before 14+0
u_decimator (quad)                           31      -156.7
============================================ ======= ======== ============================= =====

The cells column counts logic cells and, after the plus, the buffers that
placement added. Bit 984 of a table copy is the top bit of ``width_div8``. The
table set sits north of the centre, under the ring pins, and the selected
copy's width and height reach the window columns, the scheduler and the delay
readers through 18 to 24 cells and across the die in one cycle. A registered
copy of the frame geometry in each of those units would take the table set
out of these paths. The dividers take about 1,240 ps for a stage of two
quotient bits.

Not run: clock tree, routing, hold repair.
