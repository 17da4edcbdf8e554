Hierarchical synthesis tried
============================

On RTL 6ed7dbe we tried SYNTH_HIERARCHICAL = 1 with SYNTH_MINIMUM_KEEP_SIZE =
0, which keeps every module's boundary and was faster on multiplier arrays
elsewhere. Synthesis took 11 min 15 s against 9 min 6 s flat.

==================== =========== ==============
Figure               flat        hierarchical
==================== =========== ==============
cells                131,406     168,747
design area (um2)    29,023      33,294
flops                17,287      17,778
==================== =========== ==============

The hierarchical netlist has 28% more cells, 157,074 without buffers and ties,
beyond the 150,000 that the locked cell plan allows a synthesized netlist, and
15% more area, because
registers and logic are no longer shared or merged across module borders.
Synthesis stays flat, and we stopped the run before placement.

The run also showed that ``flow/floorplan.py`` summed every module's table of
a hierarchical report, and would have sized a 786 x 393 um die. It now reads
the whole-design table and stops when that table does not add up to the
design's area.
