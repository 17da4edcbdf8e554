Clock tree trials
=================

The first clock tree of the block (the trial run on the RTL of commit
a1d6453) missed the specification's 350 ps insertion delay and 80 ps skew
by a wide margin. We ran the tree builder eleven more times on the same
placed database, each with the SRAM clock pins on the register tree, and
kept the best arrangement for the full run. Each trial stopped after the
tree, before any timing repair.

The figures below are clk's rising-edge latency at the 18,945 register and
SRAM clock pins of the placed database, with wires estimated from placement
and M5's resistance for clock nets, at SS, each the mean of its early and
late arrival (as the port budgets take it). They are not the routed figures
of the full run, which come from ``make check-clock-tree``.

Cause
-----

The stock tree put the 59 ICG cells on a tree of their own, built a subtree
under each gate, and then delayed the registers' tree to match the largest
subtree (995 table flops behind one gate). The register paths got a 46 ps
delay buffer at the root and ten buffer levels::

     40.8  clk (in)
     46.6  delaybuf_30_clk/Y (BUFx12_ASAP7_75t_L)
     33.8  clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
     ...   seven more levels of BUFx8 and BUFx12, 30 to 50 ps each
    449.0  u_input.next_parity$_SDFFE_PN0P_/CLK

The ICG cell itself takes 170 to 250 ps at SS from CLK to GCLK, against
35 to 45 ps for a leaf buffer, so a gate can't simply stand in the place of
a leaf buffer. The gates need a tree that runs ahead of the registers' by
that much.

Trials
------

The gates are split by location into copies of at most 12 or 24 sinks
(flow/clock_gate_split.tcl). "Macro tree" is the tree builder's own tree for
sinks with an insertion delay, "plain sinks" is ``-no_insertion_delay``, and
"lifted" moves each gate to the input of its leaf buffer.

======= =============================================================== ======== ======== ========
Trial   Setting                                                         min (ps) max (ps) spread
======= =============================================================== ======== ======== ========
stock   gates whole, SRAMs on their address flop's leaf net             359      515      156
A       gates split by 24, macro tree, gated subtrees                   341      440      99
B       as A, clusters of 30 within 60 um, early SRAM clock             332      491      159
C       plain sinks, lifted                                             350      492      142
D       as C, buffers every 150 um, clusters of 30 within 60 um         251      432      181
E       as D, no gated subtrees, balanced levels                        253      381      128
F       as C, no gated subtrees, buffers every 150 um                   274      430      155
G       as F, gates split by 12                                         280      411      131
I       as G, every gate ICGx4, early SRAM clock                        271      488      218
K       macro tree, no gated subtrees, split by 12, ICGx4, 150 um       290      401      111
M       as K with BUFx16f in the buffer list                            242      412      170
======= =============================================================== ======== ======== ========

E had the least spread among the plain-sink trials but a tree of only four
levels whose nets reached 120 fF, with 100 ps slews at SS. K is what the
flow now does (flow/backend.mk, flow/cts_prepare.tcl, flow/cts_finish.tcl).
Its latest sinks are the delay unit's anchor reader slots, and the earliest
the chroma buffer SRAM, which the flow clocks one buffer ahead on purpose.

What stays open
---------------

Even K spreads by 111 ps before routing, against the 80 ps skew limit, and
its latest sink is 51 ps over the 350 ps insertion limit. The remaining
spread comes from the gates' tree, which the tree builder balances only
roughly. Options not yet tried are a hand-built trunk with the gates at
fixed taps, and enable flops in place of the smallest gates in the delay
unit.
