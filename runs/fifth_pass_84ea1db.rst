Fifth pass, the ECO stage on the fourth pass's routed database
==============================================================

This pass takes the routed database of the fourth pass
(runs/fourth_pass_84ea1db.rst: RTL 84ea1db, flow 3b0186d) through the ECO
stage for the first time to its router, and settles two of the fourth
pass's misses at their causes: the rtl check's registers without a partner,
and the scan output without a port buffer. No stage before the ECO ran
again, and no ``make signoff`` reached a verdict in this pass, because the
ECO's router did not converge.

rtl: registers that synthesis merged
------------------------------------

The fourth pass's rtl check listed 570 RTL registers "only in the RTL" and
1,032 netlist registers that it could not prove because they read them.
We traced each group in the RTL and in the synthesis netlist
(1_2_yosys.v). Every one of the 570 is a register that Yosys merged into an
equal one, or a constant or unread bit. The largest groups:

============================================  =====  ==========================================
RTL registers                                 Count  Survivor in the netlist
============================================  =====  ==========================================
u_filter.g_divider[1] divisor pipeline        189    g_divider[0]'s (both take the same divisor)
u_upsampler.g_divider[1] divisor pipeline     108    g_divider[0]'s
frame limits of u_delay and u_output          76     u_delay.last_site, last_column, last_row
lane low bits (factor, weight, U, V sums)     56     spatial_delayed[0], spatial_value[0], u_sum[0]
lane 5 spatial weight and its copies          24     lane 1's (same spatial classes)
u_filter.centre_chroma, hop 0                 20     u_filter.centre_copy[70..89]
readers' frame_words                          18     step_words of each reader
u_upsampler.level_delay                       16     tag_delay (the same inverted up_from_r0)
u_upsampler.spatial, channel 0 low bits       23     spatial[0] and the channel 0 weight copies
============================================  =====  ==========================================

Each group is now a ``[[retimed]]`` entry of the sign-off configuration
with its reason, so that what they feed rests on the check's random runs
(10a7868). ``signoff run signoff/cnr.toml --only rtl`` with that
configuration, on a copy of the fourth pass's final database, alone on the
machine, took 1,548 s::

    ports      pass  the same port bits as the RTL
    outputs    pass  69 of 69 outputs proved equal to the RTL
    registers  pass  21501 of 21525 registers' next states proved equal to the RTL
    clocks     pass  20700 of 20700 registers' clocks and edges proved equal to the RTL
    resets     pass  20700 of 20700 registers' resets and sets proved equal to the RTL
    macros     pass  1218 of 1218 macro inputs proved equal to the RTL
    random     pass  0 differences from the RTL in 64 random runs of 20000 cycles
    note: not a full proof: 24 of 64212 compare points rest on 20000 random cycles

Its only failing item was the pending row for these registers, which
nothing failed under any more, so the row is removed. Why the first full
pass passed with three entries is not known. The checker now counts 21,525
registers where the fourth pass's run counted 20,937, so it splits and
matches them differently once the merged ones are listed.

Port buffer of scan_out[2]
--------------------------

The fourth pass left scan_out[2] without a port buffer. The scan stitch,
after global placement, connects each chain's last flop to its scan
output, and then buffers every port that has no buffer. It took a port as
buffered when any buffer stood on the port's net. The last flop of chain 2,
u_upsampler.lookup_parity[0], also drives logic, and timing repair in
global placement had already put a buffer (place12221) on that net, so the
port passed for buffered and kept none. The global routing hook was not
the cause: the port is bare in 3_place.odb already.

flow/port_buffers.tcl now decides it: an input port is buffered when its
net has one load, the input of a buffer, and an output port when its net
has one driver, a buffer's output, and nothing else. The stitch uses it
(a22bb80), and so does the ECO stage, for a database placed before this
fix. Global placement of 84ea1db with the new stitch (synthesis and
floorplan of the fourth pass, ``make place`` at 4 threads) added 19 port
buffers, the nine scan inputs and nine scan outputs and scan_mode, and left
no bare port, counted over the placed database with the same procedure.

The ECO stage
-------------

``make signoff`` with the ECO stage on (9194848, then 10a7868 for the
sign-off configuration) kept every stage to detailed routing by its stamp
and ran the ECO on 5_route.odb. Its extraction of the routed wires read the
fourth pass's sign-off figures to the tenth of a picosecond::

    routed     setup    16.4 ps  TNS       0.0 ps  hold   -19.2 ps  slew 21  cap 0

The stage then made these edits, all before the router:

- Clock pins whose extracted slew was over 55 ps got a BUFx4 (SLVT) beside
  them that drives them alone: 8 buffers for 14 pins, among them
  u_delay.u_guide_reader.slots[122] (137 ps) and other reader slots at the
  far ends of leaf nets that reach 40 um behind the delay unit's gate
  copies, three gate copies' own clock pins and five output word
  registers.
- scan_out[2] got its port buffer.
- repair_design with a 10% slew margin found 6 nets and resized one
  buffer (place11815 to BUFx4). No setup endpoint was under the 3 ps margin.
- Hold repair at a 6 ps margin started from 227 endpoints (-18.6 ps on
  u_delay.u_anchor1_reader.slots[57]/SI) and ended at +6.0 ps with 302
  hold buffers, most of them in front of the chroma buffer SRAM's write
  data and the readers' slots. Its summary line says 20 hold buffers; the
  database gained 302 (BUFx2).

The 311 new cells and the resized one were legalised with every other cell
held, at most 18 um from where they were put, and the wires of their 311
nets were taken out and routed again globally. The router then ran on 14
threads with jemalloc:

=========  ==========  ==========  =====================
Iteration  Violations  Time        Peak memory (DRT-0267)
=========  ==========  ==========  =====================
0          2,912       46 min 20   45,362 MB
1          2,016       42 min 4    45,362 MB
2          1,989 at    stopped     
           70%         after 18
=========  ==========  ==========  =====================

After the second iteration the violations were M1 metal spacing (766), M2
metal spacing (1,186), and 64 others on M3 to M5. The full route's first
iteration, for comparison, had 87 on M1 among 35,062. So the router does
not converge on this ECO: a second and third pass over the whole die each
took about 40 minutes and removed 30% and then 1%.

At 70% of the third iteration the router stopped with DRT-1231, a pin with
no access point, on u_delay.u_guide_reader.slots[50]$_DFF_P_/SE, a net
that the ECO did not touch. The stage's retry for this case ran for the
first time and failed on its own lookup: the router prints the instance
name with its brackets escaped, as the database holds it, and the retry
took the escapes out. It now uses the name as printed (6334ae2, checked on
the final database: the escaped name finds the flop, the plain one does
not).

The memory of the ECO's router was that of the full route: 45.4 GB at the
peak of each iteration, falling to 4 to 9 GB between groups. At the peak of
the first iteration the rtl check and a placement run were on the machine
as well, and 5 GB went to the 16 GB swap file that an earlier session had
made by hand; without it the router would have been killed. So the ECO
stage needs the whole machine, like the route.

Where the violations are
------------------------

The stage now writes its edited database before the router
(5_4_eco_placed.odb) and the router's violations after every iteration.
The stage ran again to that database, with the same 312 changed cells, and
the router's checker (drt::check_drc) read no violation in 6 um boxes
around 16 of the new cells, the 8 clock buffers among them. So the new
cells do not land on other shapes, and the violations come from the
router's own work.

The router was then run alone on that database for its first two
iterations (10 threads, jemalloc, the stage's other arguments), which left
2,912 and then 2,016 violations, the same counts as in the stage, and its
violations were written out. Of the 2,016:

================================================  =====
Violation sources                                 Count
================================================  =====
a clock net and a power rail (VDD or VSS)         1,686
a clock net alone or with another signal net      274
neither                                           56
================================================  =====

Only 60 of them involve a net of one of the ECO's new cells.

The first of them in the router's report::

    violation type: Metal Spacing
        srcs: net:clknet_0_u_delay.u_anchor1_reader.slots_clock_split3 net:VDD
        bbox = (42.1420, 31.5540) - (42.1790, 31.5810) on Layer M2
    violation type: Metal Spacing
        srcs: net:u_delay.u_guide_reader.slots_clock_split5 net:VDD
        bbox = (41.5980, 41.8590) - (41.6340, 41.8770) on Layer M1

The clock nets are the roots of the tree and of the gate copies' subtrees
(clknet_0_* and the *_clock_split* nets, for example
clknet_0_u_delay.u_guide_reader.slots_clock_split5), which carry the tree
builder's non-default rule of double spacing. Nearly all of the violations
are M1 and M2 metal spacing between those nets' vias and the rails, a few
tens of nanometres across, spread over 56 bins of 20 um. These wires were
not touched by the ECO and were clean in the route. So the router, reading
a routed database back, holds the rooted clock nets' existing wires to the
non-default spacing against the rails and cannot repair them, since the
rails do not move. Taking the rule off those nets for the ECO's router, or
keeping their wires out of its reach, is the next trial; neither has run.

Open
----

- The ECO stage is off again by default (6334ae2), since its router has
  not converged. Hold (-19.2 ps at FF), slew (21 pins) and clock slew at
  TT (132 ps on 6 pins) stay as the fourth pass left them, and so does the
  port buffer of scan_out[2] in that database.
- No ``make signoff`` of this pass has a verdict. The last verdict is the
  fourth pass's.
