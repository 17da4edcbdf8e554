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

Every port is registered inside the block. ``s_axis_tready`` and
``m_axis_tvalid`` are the AND of a register and the pixel reset synchronizer
output.

Pixel stream
------------

Both streams follow AXI4-Stream: a beat moves on a rising edge of ``clk`` at
which valid and ready are both high, and a source holds its beat until it
moves. With the sink always ready, the block takes one input beat a cycle
indefinitely on frames of one geometry. When a narrower frame follows a
wider one, the input is held at times while the older frame drains from the
delay memories, and a frame start waits until the frame two before it has
left the output. On the cycle model's mixed stream, frames of 512 x 32,
512 x 512, 64 x 32, 64 x 32 and 512 x 32 in that order, the input rate is
990 beats per 1000 cycles at LANES = 9, with 2,762 cycles of hold.

The block lowers ``s_axis_tready`` one cycle after the pipeline asks to
hold. The pipeline asks a few beats before a memory would overflow, so the
beats that arrive in the meantime always fit. Back-pressure on the output
fills the internal delay, and the block then lowers ``s_axis_tready`` in the
same way.

The output runs about 24 rows behind the input, plus a pipeline of a few
tens of cycles (the specification's section Cycle model gives the lag). It
follows from the data and needs no further input. When the input has been
idle for 64 cycles, the bottom rows of the last frame are filtered without
it, so the last frame of a stream drains completely.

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
0x081          RO     status                    [1:0]     2
0x082          RO     framing mismatch count    [7:0]     0
============== ====== ========================= ========= =====================

Commit (0x080). Writing 1 to bit 0 requests a commit, which the pixel domain
takes at its next frame start. A read returns 1 while the commit is pending,
as status bit 0 defines it. Writing 0 does nothing.

Status (0x081). Bit 0 is the pending commit. It is set by the write of 1 to
the commit register and stays set through the whole handshake. The pixel
side takes the commit and raises its acknowledge, the node lowers the
request, and the pixel side lowers the acknowledge. Bit 0 clears once the
node sees the acknowledge low again, a few ring_clk cycles after the commit
was taken, so that a new request never meets an old acknowledge. Bit 1 is
set by a pixel reset and cleared when the pixel domain takes a commit. While
it is set the pixel side runs on reset values.

Framing mismatch count (0x082). Counts mismatching beats modulo 256 (see the
specification's geometry section). It is cleared by a pixel reset.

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

The commit request crosses to ``clk`` through a two-flop synchronizer, so the
pixel side sees it two to three clk cycles after the ring node raises it. A
frame start is the first beat with TUSER that is taken between frames. The
rule is that a commit is taken at the next frame start after
the pixel side sees the request. A request that reaches the pixel side in the
cycle in which a frame's first beat is accepted is not taken by that frame.
It waits for the following frame start, and that frame still runs on the
previous set. Taking a commit loads only the copy of the new frame's parity,
so frames that are still in flight keep their own set. The pending bit clears
on the ring once the acknowledge has crossed back, the request has fallen and
the acknowledge has fallen again.

Because ``ring_clk`` and ``clk`` are asynchronous, the ports do not show in
which cycle the request reaches the pixel side. A testbench that writes the
commit within a few clk cycles of a frame's first beat must accept either of
the two frames as the first one on the new set.

Pixel reset during a transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pixel reset is synchronized on both edges, so the stream ports change
only just after a rising edge of ``clk``. Handshakes at the first, second
and third rising edges after ``rst_n`` falls complete as usual. From just
after the third edge until the third rising edge after ``rst_n`` rises,
``s_axis_tready`` and ``m_axis_tvalid`` are low, so no handshake completes
on either stream, and a beat that the source offers in that time stays with
the source. A reset pulse shorter than a clk period may be missed. Beats
that were accepted before the reset took effect and have not left are
dropped, and the remaining beats of a partly sent output frame never come.

In the first cycle after release ``s_axis_tready`` is high, so a beat
offered then is taken. If it has TUSER it is the first pixel of a frame.
Otherwise it and every following beat without TUSER are discarded, so a
source that keeps streaming through the reset is taken up again at its next
frame start. The output restarts with the first frame taken, with TUSER on
its first beat. That frame and the ones after it run on the reset values,
geometry included, until a commit is taken, so a source of another geometry
is only in step again after the pixel reset and a commit.

The pixel reset also returns both pixel-side copies to their reset values,
clears the framing mismatch count and sets status bit 1, which ring reads
show once the flag has crossed. A pending commit stays pending and is taken
at the first frame start after the pixel side sees it again, which clears
status bit 1. If the reset meets a commit that is just being acknowledged,
the pixel side may take the same shadow once more after release or not. The
order is free here, and status bit 1 shows in both cases which set the pixel
side runs on. Ring beats are not affected.

Ring reset during a transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the cycle in which ``ring_rst_n`` falls until the second rising edge of
``ring_clk`` after it rises, beats on ``ring_in`` are neither taken nor
forwarded. ``ring_out_valid`` is low from the first ring_clk edge after the
fall. Until that edge ``ring_out_valid`` and ``ring_out_data`` may still show
a beat that left the node before the reset pin fell, and the next node or
the ring master handles it as a normal beat. A beat inside the node is
dropped, and its requester gets no response. The pixel side keeps both
copies, and the frames in flight are not disturbed. A beat presented in the
first ring_clk cycle after release is handled normally.

The shadow returns to its reset values and a pending commit is cleared
without being taken, in two steps. On the first ring_clk edge of the reset
the node lowers the commit request. The shadow keeps the committed values
for one more edge and only then returns to its reset values. Through its
synchronizer the pixel side still sees the request for two to three clk
cycles after it falls, so a frame start within about two clk cycles of the
fall can still take the commit, and it then loads the whole committed set.
A later frame start takes nothing and keeps the copy of the previous frame.
Which of the two happens is free, but the pixel side never loads a mix of
the two sets. This holds while three clk cycles are shorter than one
ring_clk period, as in func mode (2.8 ns against 10 ns). When status bit 1
was set before the reset, a status read afterwards shows which of the two
happened.

Framing flags against the geometry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame starts only at a beat with TUSER. Between frames, a beat without
TUSER is accepted and discarded, and the mismatch count does not change.
Inside a frame the count against the programmed geometry decides where rows
and frames end. A beat whose TUSER or TLAST disagrees with the count adds one
to the framing mismatch count, once for the beat even if both flags
disagree, and is otherwise processed as if its flags were right. An early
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
beat.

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
