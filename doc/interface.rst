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
moves. The block sustains one input beat a cycle indefinitely when the sink
is always ready. Back-pressure on the output fills the internal delay, and
the block then lowers ``s_axis_tready``. The latency from input to output is
about 24 rows plus a pipeline of a few tens of cycles; the output follows
from the data and needs no further input, so the last frame of a stream
drains completely.

Register map
------------

Addresses are word addresses in the address field of a ring beat. Table
entries hold the value in the low bits of the data field; a read returns the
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
0x081          RO     status                    [1:0]     0
0x082          RO     framing mismatch count    [7:0]     0
============== ====== ========================= ========= =====================

Commit (0x080). Writing 1 to bit 0 requests a commit, which is then pending
until the pixel domain takes it at the next frame start. A read returns 1
while a commit is pending. Writing 0 does nothing.

Status (0x081). Bit 0 is the pending commit. Bit 1 is set by a pixel reset
and cleared when the pixel domain takes a commit; while it is set the pixel
side runs on reset values.

Framing mismatch count (0x082). Counts mismatching beats modulo 256 (see the
specification's geometry section). It is cleared by a pixel reset.

Access outcomes
---------------

=============================================== ======= ===============================
Request                                         Status  Effect
=============================================== ======= ===============================
read of a mapped address                        done    data = value
write of a table entry, no commit pending        done    written, data = new value
write of any RW register while a commit pends   busy    nothing written, data = value
width or height that is out of range or not a   error   nothing written, data = value
multiple of 8, or blend_beta above 256
write to a read-only register                   error   nothing written, data = value
access to an unmapped address                   error   data = 0
=============================================== ======= ===============================

Unused data bits of a write are ignored.
