Sydney-CNR interface
====================

This page gives what is seen at the ports and registers of ``cnr``. The
algorithm, the table formats and the beat format of the ring are in the
specification.

Ports
-----

==================== ===== ====== ========== ======= ===================================
Port                 Dir   Width  Clock      Edge    Notes
==================== ===== ====== ========== ======= ===================================
clk                  in    1                 north   pixel clock, 941 ps
rst_n                in    1      async      north   pixel reset, asserted low
s_axis_tvalid        in    1      clk        west
s_axis_tready        out   1      clk        west
s_axis_tdata         in    32     clk        west    [9:0] Y, [19:10] U, [29:20] V
s_axis_tuser         in    1      clk        west    first beat of a frame
s_axis_tlast         in    1      clk        west    last beat of a row
m_axis_tvalid        out   1      clk        east
m_axis_tready        in    1      clk        east
m_axis_tdata         out   32     clk        east    same packing as s_axis_tdata
m_axis_tuser         out   1      clk        east
m_axis_tlast         out   1      clk        east
ring_clk             in    1                 north   100 MHz, asynchronous to clk
ring_rst_n           in    1      async      north   ring reset, asserted low
ring_in_valid        in    1      ring_clk   north
ring_in_data         in    32     ring_clk   north
ring_out_valid       out   1      ring_clk   north
ring_out_data        out   32     ring_clk   north
scan_en              in    1                 north   scan shift enable
scan_mode            in    1                 north   scan test mode
scan_in              in    9                 north   chains 0-7 on clk, chain 8 on ring_clk
scan_out             out   9                 north
==================== ===== ====== ========== ======= ===================================

Every port is registered inside the block. ``s_axis_tready`` is the AND of
a register and the reset copy of ``u_input``, and ``m_axis_tvalid`` the AND
of a register and the reset copy of ``u_output``. The specification's
section Clocks, resets and modes lists the copies.

Pixel stream
------------

Both streams follow AXI4-Stream: a beat moves on a rising edge of ``clk`` at
which valid and ready are both high, and a source holds its beat until it
moves. With the sink always ready, the block takes one input beat a cycle
indefinitely on a stream of one geometry. The input is held only on a
stream whose width changes, and a change of height or gaps in the source
never hold it. Such a stream is held in three cases:

* In the last beats of a frame, until the frame before it has left the
  output, because the next frame loads that frame's table copy. A
  512-wide frame leaves the output about 12,400 cycles after its last input
  beat, so when a shorter frame follows it, the frame start after that one
  waits for the rest of that time.
* Inside a frame, while an earlier frame of another width is still in the
  delay memories, because the two frames fill the luma delay, the chroma
  buffer and the waiting words at different rates.
* When the width falls, the first frame of the smaller width can also be
  held for single cycles after the wider frame has left the output, at most
  97 cycles in all, while its own rows fill the chroma buffer. It starts
  with the lag of the wider frame, which can be more than the chroma buffer
  holds in rows of the smaller width, and each held cycle shortens that lag
  by one. The last of these cycles can come long after the wider frame has
  left, for example 154,722 cycles after it in a 336 x 512 frame after a
  504 x 32 one. This case holds only the first frame of the smaller width,
  after several falls as well.

No hold needs further input to end. Apart from the third case, the input is
not held later than eight clk cycles after every earlier frame has left the
output. The rate can fall well below one beat a cycle. On four pairs of frames of
512 x 32 and 64 x 32 in turn, the RTL holds the input for 44,444 cycles
while it takes 73,728 beats, so it takes at most 624 beats per 1,000 cycles,
and the cycle model holds it for 45,696 cycles at 617 beats per 1,000 cycles
(``sh tests/unit/run_alternating_holds.sh``). The specification, section
Cycle model, gives the held cycles of the cycle model and of the RTL for
frames of 512 x 32, 512 x 512, 64 x 32, 64 x 32 and 512 x 32 in that order.
A held cycle is a rising edge of ``clk`` at which ``s_axis_tvalid`` is high
and ``s_axis_tready`` low.

The block lowers ``s_axis_tready`` one cycle after the pipeline asks to
hold. The pipeline asks a few beats before a memory would overflow, so the
beats that arrive in the meantime always fit. Back-pressure on the output
fills the internal delay, and the block then lowers ``s_axis_tready`` in the
same way. A sink that is slower than the source can also hold the last beats
of a frame of one geometry, by the first case above, while the memories are
far from full, since the frame before it then leaves the output late.

The output runs about 24 rows behind the input. The lag depends on the
width and is not specified further. For example, in RTL simulation with the
sink always ready, the output beats of a second frame of 32 rows leave at
most 1,957 cycles after their input beats at ``W = 64`` and at most 12,425
cycles after them at ``W = 512`` (``+test=output_rate``). On a stream of one
geometry after an idle input, the lag stays within a cycle of its first
value except at widths from 272 to 480. There it grows by 98 to 381 cycles
over the first 1,024 rows of the stream (27 frames of 32 rows at
``W = 416``) and then stays constant. At ``W = 384``, for example, the
output beats of frames 0 to 2 of 32 rows leave 9,703 cycles after their
input beats, and those of frame 7 and later 10,054 cycles after them. After
the width falls, the frames of the smaller width keep about the lag of the
wider frame in cycles, less the held cycles, until the source pauses long
enough for the output to catch up. Frames of 200 x 128 after a 512 x 32
frame keep 10,917 cycles, about 55 of their rows, against 5,287 on a stream
of that geometry alone, and a pause of 2,000 cycles shortens it by 2,000.
In the first frames after a fall the output can also wait for R0 now and
then, which lengthens the lag by as many cycles (45 cycles in the 504 x 128
frame after a 512 x 32 frame in ``+test=falls``).
Most of a frame leaves without further input, but its bottom rows are
filtered together with the first rows of the next frame (the
specification, section Frame end and deadline order), so the last 16 rows
of a frame of ``H`` rows depend on what the source does after it:

* When the input has been idle for 64 cycles and is still idle when the
  back end reaches the end of the frame, about 16 rows after its last beat
  (from 15.2 rows at ``W = 512`` to 18.8 at ``W = 64``, 7,792 cycles at
  512 x 32), the bottom rows are filtered without the next frame, so the
  last frame of a stream drains completely. The input is idle in every cycle in which no
  beat is taken into a frame, so beats that are discarded between frames
  count as idle. A frame that ends on the first beat of the next frame (see
  `Framing flags against the geometry`_) therefore drains as soon as it
  would if the source had stopped after that beat.
* Otherwise the bottom rows wait for the rows of the next frame. The output
  stops at the start of row ``H-16`` until luma row 6 of the next frame has
  arrived, at the start of row ``H-8`` until its luma row 14 has arrived,
  and at the start of row ``H-4`` until its luma row 3 has arrived. The
  first two stops are skipped when levels 1 and 2 have already been
  filtered without the next frame, which needs the input idle for 64
  cycles and their passes taken before it starts (the specification,
  section Frame end and deadline order). With a source that streams on, these rows come in time,
  as for any other row. A source that pauses early in a frame holds back up
  to the last 16 rows of the frame before until it resumes. For example,
  with frames of 512 x 32, a pause from luma row 3 of a frame stops the
  output of the frame before after 8,192 of its 16,384 beats, and a pause
  from luma row 8 after 12,288 (``+test=source_pause`` of the testbench).
  After an idle gap long enough for levels 1 and 2 of the bottom rows to
  be filtered without the next frame, but which ends before the back end
  reaches the end of the frame before, a pause from the first beat of the
  next frame stops the output at row ``H-4``. At 512 x 32 this takes a gap
  of 3,543 to 7,791 cycles, and such a pause stops the frame before after
  14,336 of its 16,384 beats. Each of the next frame's luma rows 0 to 3
  then lets more of it out.

``make stream-sweeps`` measures the third case of the holds, the lag after
an idle input or a fall of the width, and the drain times above at every
width, with the sink always ready.

Both streams take ``rst_n`` as their reset. A pixel reset is the one case in
which the block breaks the rule that a source holds its beat until it moves.
``m_axis_tvalid`` falls with the reset even when a beat is waiting for
``m_axis_tready``, and the output frame in progress ends without its
remaining beats and without TLAST on its last row. The integration notes,
section Streams, give what this asks of the neighbours.

Register map
------------

Addresses are word addresses in the address field of a ring beat. Table
entries hold the value in the low bits of the data field. A read returns the
shadow copy, with zero in the unused bits.

============== ====== ========================= ========= =====================
Address        Access Contents                  Bits      Reset
============== ====== ========================= ========= =====================
0x000 + i      RW     exp_weight[i], i < 64     [7:0]     see specification
0x040 + 16L+b  RW     noise_scale[L][b]         [7:0]     64
0x070 + k      RW     spatial_weight[k], k < 6  [7:0]     see specification
0x078 + L      RW     up_scale[L], L < 2        [7:0]     64
0x07A + L      RW     blend_beta[L], L < 2      [8:0]     128
0x07C          RW     width in pixels           [15:0]    512
0x07D          RW     height in rows            [15:0]    32
0x080          RW     commit                    [0]       0
0x081          RO     status                    [1:0]     see below
0x082          RO     framing mismatch count    [7:0]     see below
============== ====== ========================= ========= =====================

Commit (0x080). Writing 1 to bit 0 requests a commit, which the pixel domain
takes at its next frame start. A read returns 1 while the commit is pending,
as status bit 0 defines it. Writing 0 does nothing.

Status (0x081). Bit 0 is the pending commit. It is set by the write of 1 to
the commit register and stays set through the whole handshake. The pixel
side takes the commit and raises its acknowledge, the node lowers the
request, and the pixel side lowers the acknowledge. Bit 0 clears once the
node sees the acknowledge low again, within nine ring_clk periods after the
first beat of the frame that takes the commit moves (``clk`` at 350 MHz or
faster), so that a new request never meets an old acknowledge.

Bit 1 is set by a pixel reset and cleared when the pixel domain takes a
commit. While it is set, frames that start run on reset values. It describes
the frames that start from then on, not the output. After a commit clears
it, the output keeps carrying frames that started earlier on reset values
until the last of them has left, one output lag later (see `Pixel
stream`_). The first output frame
on the committed set is the one made from the input frame that took the
commit.

Framing mismatch count (0x082). Counts mismatching beats modulo 256 (see the
specification's geometry section). The count steps at the third clk edge
after the mismatching beat moves. It is cleared by a pixel reset.

Bit 1 and the count belong to the pixel side, and ring reads see them
through synchronizers of two flops on ``ring_clk``. These synchronizers, and
the one of the acknowledge behind bit 0, have no reset, so they follow the
pixel side through a ring reset. The values read therefore depend on the
reset that came last:

==================================== ============ ============
After                                Bit 1        Count
==================================== ============ ============
power-on, both resets in order       1            0
a pixel reset alone                  1            0
a ring reset alone                   unchanged    unchanged
==================================== ============ ============

Both resets are in order when ``rst_n`` is released no earlier than four
ring_clk periods after ``ring_rst_n`` falls (see `Both resets together`_).

A change on the pixel side shows in a read whose beat is captured at the
second or third ring_clk edge after the clk edge of the change, or later.
Bit 0 reads 0 after power-on. A pixel reset alone leaves a pending commit
pending (see `Pixel reset during a transfer`_). A ring reset alone clears
the request, and bit 0 then reads 1 only while the node still sees an
acknowledge that the pixel side raised before the reset.

Bits 0 and 1 cross through separate synchronizers. When both change on one
clk edge, for example when a pixel reset clears the acknowledge and sets
bit 1 together, one read can show bit 0 already clear and bit 1 not yet
set. A read one ring_clk cycle later shows both, so software that polls bit
0 reads the status once more before it trusts bit 1.

The count is registered as an 8-bit Gray code on the pixel side and steps
by one at most every clk cycle. Every bit reaches its synchronizer within
one clk period (see the specification's section Table set and ring node),
so a read during counting returns one of two consecutive counts. The clear at a pixel reset changes several Gray
bits on one clk edge (the fourth or fifth after ``rst_n`` falls). The read
whose beat is captured at the second ring_clk edge after that clk edge may
therefore return any value. Reads captured earlier return the old count and
later ones the new.

Access outcomes
---------------

====================================================== ====== =============================
Request                                                Status Effect
====================================================== ====== =============================
read of a mapped address                               done   data = value
write of an RW register in range, none pending         done   written, data = new value
write of an RW register while a commit pends           busy   nothing written, data = value
out-of-range width, height or blend_beta, none pending error  nothing written, data = value
write to a read-only register                          error  nothing written, data = value
access to an unmapped address                          error  data = 0
====================================================== ====== =============================

A width or height is in range when it is a multiple of 8 from 64 to 512
(width) or from 32 to 4096 (height). blend_beta is in range up to 256. The
outcomes are checked in this order: an unmapped address, a write to a
read-only register, a pending commit, and then the range. So while a commit
pends every write to an RW register is busy, whatever its value, and writes
to read-only or unmapped addresses are still errors. Unused data bits of a
write are ignored.

Where requests meet
-------------------

This section gives the outcome wherever two requests can meet on one
register, one table copy or one port, or says that the order is free.

Ring writes and a pending commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write changes the shadow only. Frames use it from the commit on. A commit
is pending from the beat that writes 1 to the commit register until the
handshake has finished, as status bit 0 shows. A write of any RW register in
that time, the commit register included, returns with busy status and writes
nothing. Beats are handled in the order in which they arrive on
``ring_in``, so a table write on the ring_clk cycle after a commit write
already gets busy. The first write after the pending bit has cleared is done
normally.

Reads during a commit
~~~~~~~~~~~~~~~~~~~~~

A read while a commit is pending returns done and the shadow copy, which the
node holds still until the pixel side has taken it. The read therefore shows
the set that the next frame will use. A read that follows a write of the same
address, even on the next ring_clk cycle, returns the written value.

Commit against a frame start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame start is the first beat with TUSER that is taken between frames. A
commit is taken at the first frame start at which the pixel side sees the
request. The node raises ``commit_request`` on the edge at which the
response of the commit beat leaves, E+1 for a beat captured at ring_clk
edge E, and the request reaches the table set through a two-flop
synchronizer on ``clk``. For a frame whose first beat moves at clk edge F,
the table set loads the frame's copy at edge F+2, from the shadow if the
synchronizer output was high after edge F+1.

In port terms, with the commit beat captured at ring_clk edge E:

======================================= =====================================
First beat of the frame moves           The frame runs on
======================================= =====================================
at or before ring_clk edge E+1          the previous set
more than three clk periods after E+1   the committed set, unless an earlier
                                        frame took it
in between                              either of the two
======================================= =====================================

Between the two bounds the order is free. In RTL simulation the request
reaches the synchronizer without delay, and the frames split exactly at E+1.
In the layout the request may take up to one clk period to arrive (the
constraint on crossings in the specification's section Table set and ring
node), and the first synchronizer flop may resolve a change near an edge one
cycle later. Together these move the upper bound by up to two clk periods
and a setup time, which the three periods (2.8 ns in func mode) cover.

Taking a commit loads only the copy of the new frame's parity, so frames
that are still in flight keep their own set. The pending bit clears on the
ring once the acknowledge has crossed back, the request has fallen and the
acknowledge has fallen again.

Pixel reset during a transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pixel reset asserts and releases on rising edges of ``clk``, so the
stream ports change only just after an edge. We count the rising edges after
``rst_n`` falls as 1, 2, 3 and those after it rises as 1', 2', 3'.

=============== ==============================================================
Edge            What happens
=============== ==============================================================
1, 2 and 3      handshakes complete as usual
just after 3    ``s_axis_tready`` and ``m_axis_tvalid`` go low
4               the pixel flops take their reset values, and beats that were
                accepted and have not left are dropped
just after 3'   ``s_axis_tready`` goes high
4'              a beat offered in the first cycle after release moves
=============== ==============================================================

When ``rst_n`` changes within the setup and hold window of edge 1 or 1', the
first synchronizer flop may resolve the change one cycle late, and every
step after it moves one edge later. A fourth handshake then completes at
edge 4, or the first beat after release moves at edge 5'. A low pulse of
two clk periods or more is always taken, and one that spans no rising edge
of ``clk`` is missed. A pulse that is taken at a single edge still resets
every pixel flop.

From just after edge 3 to just after edge 3' no handshake completes on
either stream, and a beat that the source offers in that time stays with the
source. The remaining beats of a partly sent output frame never come (see
`Pixel stream`_).

A beat that moves at edge 4' is taken. If it has TUSER it is the first pixel
of a frame. Otherwise it and every following beat without TUSER are
discarded, so a source that keeps streaming through the reset is taken up
again at its next frame start. The output restarts with the first frame
taken, with TUSER on its first beat.

The pixel reset also returns both pixel-side copies to their reset values,
clears the framing mismatch count and sets status bit 1, which ring reads
show once it has crossed. The first frame after release runs on the reset
values, geometry included, unless a commit is pending. A source of another
geometry is therefore only in step again after the pixel reset and a commit.

A commit that is pending through the reset is taken by the first frame
after release. The table set's synchronizer of the request has no reset, so
it shows the request throughout, and the reset clears the acknowledge. For
example, with a commit pending and a beat with TUSER offered from the rise
on, the beat moves at edge 4', the table set loads the committed set at edge
6', and status bit 1 clears again. If the reset meets a commit that is just
being acknowledged, the pixel side may take the same shadow once more after
release or not. The order is free here, and status bit 1 shows in both cases
which set the pixel side runs on (read it twice, see `Register map`_). Ring
beats are not affected.

Ring reset during a transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring reset passes a two-flop synchronizer of ``ring_clk`` in both
directions. Let E1, E2 and E3 be the first three rising edges of
``ring_clk`` after ``ring_rst_n`` falls. Every ring flop takes the reset at
E3, or at the edge after it when the pin falls within the setup and hold
window of E1. The reset releases for every flop at the second rising edge
after the pin rises, or the third when the pin rises close to the first.
A low pulse on ``ring_rst_n`` must last at least three ring_clk periods
(30 ns in func mode), so that the node takes it at two edges or more even
when both ends fall within a setup and hold window. Everything below
assumes such a pulse.

The beat captured at E1 is handled normally, and its response leaves at E2.
The beat captured at E2 would leave at E3, where the output register takes
the reset, so it is dropped without a response, and so is every later beat
until release. ``ring_out_valid`` is low from just after E3 until release. A
table write taken at E1 is undone by the shadow's reset. When the pin falls
within the setup and hold window of E1 and the reset is taken one edge
late, every step here moves one edge later, so the beat captured at E2 is
then answered at E3 and the one captured at E3 is dropped.
The pixel side keeps both copies, status bit 1 and the mismatch count, and
the frames in flight are not disturbed.

A beat presented in the first ring_clk cycle after release, and captured at
the third edge after the pin rises, is handled normally. A beat captured at
the second edge after the pin rises is dropped. The shadow's reset releases
together with the rest of the node, so a write taken then stays, and a read
of the same address on the next cycle returns it.

The shadow returns to its reset values and a pending commit is cleared
without being taken, in two steps. The node lowers the commit request at
E3. The shadow's reset is derived from the registered request, so the
shadow keeps the committed values until the next edge, and returns to its
reset values only then. Through its synchronizer the pixel side still sees
the request for up to three clk cycles after the fall reaches it, so a
frame start in that time can still take the commit, and it then loads the
whole committed set. A later frame start takes nothing and keeps the copy
of the previous frame. Which of the two happens is free, but the pixel side never loads a
mix of the two sets. When status bit 1 was set before the reset, a status
read afterwards shows which of the two happened.

This needs ``clk`` to run at 350 MHz or faster while the ring reset is
asserted, the floor that the specification derives in its section Clocks,
resets and modes. When ``clk`` is stopped or slower, a frame whose first
beat moved at one of the last two rising edges of ``clk`` before it
stopped, or moves at the first one after it restarts, can take the shadow
with its reset values as a commit. Status bit 1 is then clear although the
pixel side runs on reset values. An acknowledge that the pixel side raised
before ``clk`` stopped stays high, and while the node sees it, status bit 0
stays set and every write of an RW register returns busy. A new request
therefore never meets the old acknowledge.

A pulse shorter than three ring_clk periods can reach the node at a single
edge (a pulse that spans only E1, or one of two periods whose fall and rise
both lie within setup and hold windows). Every ring flop still takes the
reset at that edge, but with a commit pending the shadow does not, because
its reset waits for the edge after the request has fallen, and the node is
out of reset by then. The request is cleared and the commit is not taken,
unless a frame start within three clk cycles takes it as above, while the
shadow keeps the committed values. Status bit 0 then reads 0 and every table
register reads the committed value, and frames that start later keep the
copy of the frame before. Without a commit pending a pulse taken at one edge
returns the shadow to its reset values like a longer one. A pulse that spans
no rising edge of ``ring_clk`` is missed.

Both resets together
~~~~~~~~~~~~~~~~~~~~

The commit request is a ring flop with a synchronous reset, and the table
set's synchronizer of it has no reset. At power-on the request is therefore
unknown until the ring reset has reached the node, at E3, or at E4 when the
pin falls close to E1, which is less than four ring_clk periods after the
pin falls. A frame that starts while the pixel side still sees an unknown
request can take the shadow, itself unknown until the ring reset, as a
commit. ``rst_n`` must therefore stay low until ``ring_rst_n`` has been low
for four ring_clk periods (40 ns in func mode), with both clocks running.
In that order the first frame after release runs on reset values, status
bit 1 reads 1 and bit 0 reads 0.

When both resets are asserted together later, with a commit pending, and
``rst_n`` is released first, the outcome is that of a pixel reset alone
followed by a ring reset alone. A frame that starts before the ring reset
has reached the node takes the committed set and clears bit 1, and the
shadow then returns to its reset values. For example, with ``rst_n`` low
for two clk periods and ``ring_rst_n`` for 100 ns, a frame offered at
release runs on the committed set and bit 1 reads 0 afterwards, while the
shadow reads its reset values. Released in the order above, the same frame
runs on reset values and bit 1 reads 1.

Framing flags against the geometry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame starts only at a beat with TUSER. Between frames, a beat without
TUSER is accepted and discarded, and the mismatch count does not change.
Inside a frame the count against the programmed geometry decides where rows
and frames end. A beat whose TUSER or TLAST disagrees with the count adds one
to the framing mismatch count, once for the beat even if both flags
disagree, and is otherwise processed as if its flags were right. The beat
with TUSER that starts a frame is its first pixel and is compared like any
other, so a TLAST on it is one mismatch. An early
TUSER does not restart the frame, and a missing TLAST does not lengthen the
row. The output keeps the programmed geometry, with TUSER and TLAST made from
the count, so it stays well formed.

For example, if the last beat of a 64 x 32 frame is lost, the frame ends on
the first beat of the next frame, whose TUSER is one mismatch. The remaining
beats of that next frame have no TUSER and are discarded, and the frame
after it starts in step. The output shows the damaged frame whole and skips
the next one. A beat lost inside a row also moves every later row end of
its frame, so each of those rows adds two mismatches (a TLAST one beat
early and one missing), and the frame still ends on the next frame's first
beat. A beat lost in row ``y`` of a frame of ``H`` rows therefore adds
``2(H - y)`` to the count.

The count is a sign of damaged framing, not a count of lost frames, and a
read of it can show no change although a frame is missing from the output:

* A frame whose first beat lost its TUSER is discarded whole between
  frames and adds nothing. The output goes from the frame before it to the
  frame after it.
* A lost beat adds ``2(H - y)`` modulo 256, which is 0 whenever ``H - y``
  is a multiple of 128, for example a beat lost in row 0 of a 64 x 128
  frame. The damaged frame leaves whole and the frame after it is missing.

A lost frame is seen by counting the frames on the two streams, which the
top level can do, not by this count.

Long output back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~

While ``m_axis_tready`` is low the output holds its beat, and input beats
keep filling the luma delay and the chroma buffer. When these are full,
``s_axis_tready`` falls and stays low until the output moves again. No beat
is lost or reordered, however long the back-pressure lasts, and the output
is the same as with the sink always ready. How many beats are accepted after
the output stops depends on the width and on the state of the schedule, and
is not specified.

Hop count and response bit
~~~~~~~~~~~~~~~~~~~~~~~~~~

The two copies of the block on the ring are identical and have no strap.
Their place on the ring tells them apart. A request with hop count 0 is
taken by the first node that it reaches and one with hop count 1 by the
second, and each node that passes a request decrements its count. A node
forwards a beat whose response bit is set unchanged, so a response is never
taken again and returns to the start of the ring. With two copies on the
ring, a request with hop count 2 or 3 goes round without an answer. It
returns to the start of the ring with its response bit still clear and its
hop count 0 or 1, and no register is accessed. Every node delays a beat by
two ring_clk edges.
