Placement of the repipelined datapath
=====================================

RTL of commit c7f8a6b (flow and constraints as of that commit), LANES = 9,
placed with ``make place NUM_CORES=7`` in a clean worktree of that commit and
checked with ``make check-place-func`` of commit 121ea33. The filter and the
upsampler now divide one quotient bit a stage, form the tap index from a
registered carry-save product, keep copies of the scale and centre per lane
and add the dividend in two halves, so FILTER_LATENCY is 23 and
UPSAMPLER_LATENCY 20. The run took 38 minutes on seven threads, with other
runs beside it: 14 for synthesis, 5 for the floorplan, 12 for global
placement, 2 for repair_design and 4 for detailed placement.

========================================== ================ ================
Figure                                     87978d6          c7f8a6b
========================================== ================ ================
synthesized cells                          129,523          133,279
flops                                      16,816           20,019
die (um)                                   346.14 x 173.07  353.16 x 176.58
placed cells, taps and macros aside        125,437          128,310
placed cell area, macros aside (um2)       17,456           18,686
SLVT share of placed cells                 5.2%             7.4%
worst setup slack, func, SS (ps)           -39.9            +48.4
total negative slack (ps)                  -1,164.8         0
failing endpoints                          65               0
worst hold slack, ideal clocks (ps)        -11.1            -11.3
check-place, func                          pass             pass
========================================== ================ ================

Every setup path meets 941 ps at SS in the functional mode, with 5% OCV and
28 ps of uncertainty. The tightest are the output valid, which the reset
synchronizer gates, and the scheduler's shift into the level-0 window SRAM::

    48.4  u_reset_sync.stage2$_DFF_PN0_ -> m_axis_tvalid (output port clocked by clk)
    62.1  u_scheduler.level0_shift_column$_DFF_P_ -> u_window.u_level0_window.u_macro

The pipelining cost 3,200 flops and 2,900 placed cells, and the die grew by
7 um in width. The hold figure is from ideal clocks, before any tree.

``make check-floorplan`` of commit 121ea33 passes 54 of 54 on this
database, with 20,019 scan flops on nine chains (2,367 or 2,368 on clk and
1,082 on ring_clk).

``signoff run signoff/cnr.toml --early`` on this database, from commit
121ea33, gives SIGNOFF PARTIAL with lock, placement, exceptions, constrained
and sdc passing (82,703 timed endpoints, 12 exceptions).

Not run: clock tree, routing, hold repair. The shift-mode check was not run
on this database; CI runs it on its own placement.
