Cells by unit of d510d82
========================

We synthesized commit d510d82 with the project's settings and split the flat
netlist by RTL instance, to see where the 132,000 cells go. The table is
doc/unit_cells.rst and the specification discusses it in section Size::

    make unit-table WORK_HOME=build/flow NUM_CORES=2
    UNIT TABLE PASS: 132937 cells, 29869.091 um2, as in the synthesis report

Synthesis took 12 min on a shared machine (yosys 10 min 17 s, 0.78 GB peak),
and flattening the RTL and the script took under a minute. synth_stat.txt
gives 132,937 cells and 29,869.091 um2, the six macros included, and the
netlist has the same number of cells of every type.

Method
------

ABC gives every gate a numbered name, so only flops, macros and clock gates
carry their RTL path (15.1% of the cells). Our first version gave every other
gate the instance of the name on its output net, or else of the nearest
assigned cells in its fanout. That left most carry-save compressors empty
and their cells in the parent, because a compressor has no registers, and the
net where it meets a register keeps one of its alias names, as far as the
kept names show in alphabetical order. Of the
filter's trees only u_weight_tree showed up (``weight_sum`` sorts after
``u_weight_tree.sum``), while u_u_tree and u_v_tree did not (``product_sum``
sorts before ``u_u_tree.sum``). The script now also reads the flattened RTL
(``flatten -scopename`` on the run's 1_1_yosys_canonicalize.rtlil) and counts
a gate on a named net in the instance that drives that net in the RTL. For
7,108 of the 7,117 gates on named nets the RTL driver was found.

=============================================== ============= =============
Figure                                          First version Driver of net
=============================================== ============= =============
compressor instances with cells, u_filter       29 of 72      72 of 72
cells in them                                   13,691        26,675
compressor instances with cells, u_upsampler    1 of 23       21 of 23
cells in them                                   4             7,615
u_filter cells outside its instances            11,893        8,488
u_upsampler cells outside its instances         17,884        10,293
=============================================== ============= =============

The two compressors still without cells are u_upsampler.g_blend[*].u_blend,
whose sum and carry pass an adder in the parent before a register. u_distance
in each lane is in the same position and keeps only 16 cells a lane.

We also tried ``abc -dress``, which carries net names through ABC, on one
lane synthesized alone. It returned LUT cells in place of library cells, so
it cannot serve in the flow.

Comparison with the frozen RTL
------------------------------

The first full pass synthesized 132,426 cells from 26f8f5a. We synthesized
26f8f5a again with ``make synth`` on a copy of that commit in the build
folder and got 132,432 cells (29,796.818 um2). The synthesis inputs other
than the RTL are the same at 26f8f5a, 0da81ce and d510d82, so the tools of
today do not reproduce the earlier count to the cell. Against our own
synthesis of 26f8f5a, d510d82 has 505 more cells:

==================== ======= ======= ======
Instance             26f8f5a d510d82 Change
==================== ======= ======= ======
u_filter             55,974  56,350  +376
u_coarse_store       11,402  11,456  +54
u_delay              12,436  12,477  +41
u_upsampler          19,811  19,846  +35
u_scheduler          4,573   4,604   +31
u_decimator          2,138   2,167   +29
u_table_set          6,158   6,181   +23
u_table_reset        0       16      +16
u_unit_reset         0       9       +9
u_reset_sync         3       8       +5
u_ring_node          6,529   6,419   -110
others                                 -4
total                132,432 132,937 +505
==================== ======= ======= ======

Only the 25 reset copy flops are new logic. u_filter and u_ring_node did not
change in the RTL and moved by +376 and -110 cells, so a unit's figure varies
by a few hundred cells from one mapping to the next. Between the two
sequencers of the scheduler 10 flops changed sides, which shows that equal
registers of two units are merged and the kept one names the unit.

Bad input
---------

``make unit-table-bad`` takes two flops out of the netlist and adds an
inverter whose output has no name and no load. The script rejects it and
writes no table::

    FAIL cell _231729_ (OR3x1_ASAP7_75t_R) has no unit: no instance name of its own or on its output net, and no assigned cell in its fanout
    FAIL cell _9999999_ (INVx1_ASAP7_75t_R) has no unit: no instance name of its own or on its output net, and no assigned cell in its fanout
    FAIL totals: 132936 cells in the netlist, 132937 in the synthesis report
    FAIL totals: 29868.552 um2 in the netlist, 29869.091 in the synthesis report
    FAIL totals: 20045 DFFHQNx1_ASAP7_75t_L in the netlist, 20047 in the synthesis report
    FAIL totals: 10080 INVx1_ASAP7_75t_R in the netlist, 10079 in the synthesis report
    UNIT TABLE FAIL: 6 errors, table not written

The OR3 gate fed only one of the removed flops.

Not checked
-----------

No independent count of each unit exists to check the split against. A
hierarchical synthesis is no reference, because it had 28% more cells (run
record Hierarchical synthesis tried). The fanout rule is a convention, and a
gate that ABC shares between units goes to the majority of its nearest
assigned loads. We did not synthesize d510d82 twice, so whether the tools
give the same count on the same inputs was not checked.
