First placement of the full RTL
===============================

Commit 2f1c617, LANES = 9, through detailed placement with scan swapped in and
stitched. The run took 42 minutes on eight threads: 11 for synthesis, 8 for the
floorplan, 18 for global placement (14 of them in the timing-driven placer), 7
for repair_design and 8 for detailed placement. Most of the floorplan, resize
and detailed placement time went into the stock metrics reports, which the
flow now skips.

The first floorplan attempt ran the stock timing repair on wire-load models. It
started at::

    0* | ... | -290.371 | -92815.6 | -506344.0 | 3403 | u_window.u_coarse_window.u_macro/ce_in

and had reached -236.9 ps after 1,320 iterations and eight minutes, so we
stopped it. The floorplan now removes the synthesis buffers
(REMOVE_ABC_BUFFERS), and placement buffers and sizes by wire.

Results
-------

========================================= ===================
Figure                                    Value
========================================= ===================
die, core                                 350.46 x 175.23 um, 60,280 um2
instances placed, macros included         148,030 (18,290 buffers)
cell and macro area                       31,767 um2 (52.7% of the core)
scan flops, chains                        16,431: 8 x 1,918 or 1,919 on clk, 1,082 on ring_clk
SLVT share                                3.9%
worst setup slack, func, SS               -805.1 ps (target -47)
total negative slack, func, SS            -1,708,764 ps over 3,834 endpoints
worst hold slack, ideal clocks, FF        -11.0 ps
make check-place                          all passed (func and shift)
make check-floorplan                      53 passed, 0 failed
signoff --early                           SIGNOFF PARTIAL, 5 of 5 checks passed
========================================= ===================

Setup misses by unit
--------------------

The failing endpoints, grouped by their first two levels of hierarchy, with
the worst path into each (``build/flow/checks/setup_endpoints_func.rpt``):

=================================== ========= ========= =====================================
Endpoints in                        failing   worst ps  worst path starts at
=================================== ========= ========= =====================================
u_window (5x5 window registers)     1,750     -805.1    u_coarse_store.fetch_above_base[0]
u_window.u_level0_column            294       -781.8    u_coarse_store.fetch_above_base[0]
u_delay.u_guide_reader              52        -705.0    u_coarse_store.fetch_above_base[0]
u_scheduler.u_level0_sequencer      29        -681.5    u_coarse_store.fetch_above_base[0]
u_window.u_coarse_column            286       -547.7    u_coarse_store.fetch_above_base[0]
u_scheduler (prefer_level0)         21        -545.9    u_table_set.tables_odd[981]
u_delay (raw_row_base)              63        -469.7    u_table_set.tables_odd[981]
u_input (ready)                     1         -447.1    u_table_set.tables_odd[981]
u_upsampler                         132       -400.4    u_upsampler.parity_delay[3]
u_filter dividers, lanes            419       -306.9    u_filter.weight_total[5] and others
=================================== ========= ========= =====================================

The worst path is about 1,000 ps of logic after ``fetch_above_base`` (a chain
of MAJ carry cells, then compares and an OR4) followed by 700 ps of buffers
that carry the result across the die to the window registers, the level-0
window's ``ce_in`` and the delay readers. It is one combinational advance
signal with about 2,000 loads. The paths from ``tables_odd`` are geometry
compares that reach the scheduler's ``prefer_level0`` and the input's
``ready`` in one cycle. Neither can close by placement or sizing: they need
registers in the RTL.

Not run: clock tree, routing, hold repair. The hold figure uses ideal clocks.
