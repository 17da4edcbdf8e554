First synthesis of the full RTL
===============================

The first synthesis of the complete RTL ran on commit 2f1c617 with LANES = 9,
at the slow corner (CORNER = WC), with the stock adder map off, ``-noabc`` in
the generic passes and LVT, RVT and SLVT cells, LVT first. The top-level count
from ``synth_stat.txt``:

=============================== ==========
Figure                          Value
=============================== ==========
cells, macros included          141,240
buffers (BUFx*)                 11,558
inverters (INVx*)               11,443
flops, plain                    16,431
flops with asynchronous reset   4
clock gates (ICGx1)             5
standard cell area              17,284 um2
macro area (LEF outlines)       12,592 um2
SLVT / RVT / LVT cells          9% / 78% / 13%
yosys run time                  9 min 32 s
=============================== ==========

The plan estimated about 60,000 cells and 6,300 um2 at nine lanes. The count
is 2.4 times that, and nine is the smallest lane count the plan allows, so 13
lanes would only add to it. The locked limit of 100,000 planned cells allows
150,000 in the synthesized netlist, buffers and ties aside, which leaves
about 130,000 logic cells within it.

The outline follows from this area (``flow/floorplan.py``). With 1,198 um2
for the scan swap and 265 um2 for three hold buffers on each of the 1,212
SRAM inputs (u_coarse_rows is now a 256x128), the core is 60,280 um2 at 52%,
in a die of 350.46 x 175.23 um, against 266 x 133 um in the plan.

An earlier run on the working tree of the same evening, with RTL edits not
yet committed, gave 138,620 cells. We record the committed one.
