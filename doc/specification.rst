Sydney-CNR specification
========================

Sydney-CNR removes chroma noise from a 4:2:0 pixel stream at three scales.
Chroma at its own 4:2:0 resolution (level 0) and the luma samples at the same
sites are averaged down twice (levels 1 and 2). One 5x5 edge-stopping filter,
shared in time, filters all three levels. The filtered levels are then joined
from coarse to fine by a joint bilateral upsampler and a blend, and the result
leaves with the original full-resolution luma, delayed to meet it.

The block is one flat ASAP7 macro, ``cnr``, clocked at 1.0625 GHz (941 ps at
SS, 0.63 V, 100 C). It is placed twice on the ISP, once in each pipe, between
the color stage (west) and tone mapping (east).

This document owns every bit width, rounding rule and table format. What is
seen at the ports and registers is given in the interface specification.

Pixel stream
------------

Each AXI4-Stream beat carries one luma pixel. The stream is raster ordered,
one frame after the other, without gaps between frames.

=========== ===========================================
Bits        Field
=========== ===========================================
[9:0]       Y, unsigned
[19:10]     U, unsigned, 512 is zero chroma
[29:20]     V, unsigned, 512 is zero chroma
[31:30]     zero
=========== ===========================================

U and V are only meaningful at chroma sites, which are the pixels on an even
row and an even column (row 0 and column 0 are the first). The block ignores U
and V on every other beat. On its output it sends zero in both fields at
every pixel that is not a chroma site.

TUSER marks the first beat of a frame and TLAST the last beat of a row.

Geometry
--------

The frame width ``W`` is 64 to 512 luma pixels and the height ``H`` is 32 to
4096 rows, both multiples of 8. The geometry is part of the table set (see
`Tables`_), so it changes only at a frame start.

============ =============== ===============
Level        Width           Height
============ =============== ===============
0            W/2 (32..256)   H/2 (16..2048)
1            W/4 (16..128)   H/4 (8..1024)
2            W/8 (8..64)     H/8 (4..512)
============ =============== ===============

The block counts beats against the programmed geometry. Framing follows the
count alone: the beat after the last pixel of a frame is the first pixel of
the next frame. TUSER and TLAST are compared with the count. A beat whose
TUSER or TLAST differs from the count is a framing mismatch. The mismatch
counter (see the interface specification) is incremented once for each such
beat, and the beat is otherwise processed as if its flags had been correct,
so the output stays well formed. A pixel reset restarts the count, and the
first beat after it is taken as the first pixel of a frame.

Algorithm
---------

All arithmetic is on unsigned integers unless stated otherwise. ``>>`` is a
shift right with the fraction dropped, and ``|x|`` is the absolute value.

Level 0
~~~~~~~

For level-0 row ``r`` and column ``c`` (``0 <= r < H/2``, ``0 <= c < W/2``),
``U0`` and ``V0`` are the input U and V at luma pixel ``(2r, 2c)``, and the
guide ``Yg0`` is the input Y at the same pixel.

Decimation
~~~~~~~~~~

A sample of level ``L+1`` is the rounded mean of a 2x2 block of level ``L``,
for each of Yg, U and V::

    X[L+1](r, c) = (X[L](2r, 2c) + X[L](2r, 2c+1)
                    + X[L](2r+1, 2c) + X[L](2r+1, 2c+1) + 2) >> 2

Edge-stopping filter
~~~~~~~~~~~~~~~~~~~~

The filter takes the 5x5 neighbourhood of a sample of level ``L`` and gives
the filtered chroma ``F_L`` for U and V. The centre sample is ``(Yc, Uc, Vc)``
and a tap at offset ``(dy, dx)``, both in -2..2, is ``(Yt, Ut, Vt)``.

Beyond an edge the neighbourhood is mirrored without repeating the edge
sample, at all four edges of every level. Row ``-1`` is row 1, row ``-2`` is
row 2, row ``N`` is row ``N-2`` and row ``N+1`` is row ``N-3``, where ``N`` is
the level's height, and columns alike.

For each tap::

    distance = |Yt - Yc| + |Ut - Uc| + |Vt - Vc|          (0..3069, 12 bits)
    scale    = noise_scale[L][Yc >> 6]                    (8 bits)
    index    = min(63, (distance * scale) >> 6)
    weight   = spatial_weight[k] * exp_weight[index]      (16 bits)

where ``k`` selects the spatial weight from the tap's offset as
``(min(|dy|,|dx|), max(|dy|,|dx|))``: (0,0) is 0, (0,1) is 1, (1,1) is 2,
(0,2) is 3, (1,2) is 4 and (2,2) is 5.

The result for U (V alike) is the weighted mean, rounded to the nearest
integer with ties rounded up::

    wsum   = sum of weight over the 25 taps               (21 bits)
    usum   = sum of weight * Ut over the 25 taps          (31 bits)
    F_L(U) = (2 * usum + wsum) / (2 * wsum)               integer division

The hardware gets the same value as ``(q + 1) >> 1`` with the 11-bit quotient
``q = (2 * usum) / wsum``. A weighted mean of 10-bit values never exceeds
1023, so the clip to 1023 of the plan never acts. If ``wsum`` is zero the
result is the centre sample, ``F_L(U) = Uc``.

Upsampling
~~~~~~~~~~

The upsampler interpolates the result ``R`` of level ``L+1`` into each sample
of level ``L`` (``L`` is 0 or 1), over a 2x2 support of coarse samples.

For the fine sample at row ``r`` and column ``c``:

* The coarse columns are the two that bracket the fine column. For an even
  ``c = 2j`` they are ``j-1`` (weight 1) and ``j`` (weight 3). For an odd
  ``c = 2j+1`` they are ``j`` (weight 3) and ``j+1`` (weight 1).
* The coarse rows are the row that contains the fine row, ``i = r >> 1``, and
  the row above it, ``i-1``. For an even ``r`` the row above has weight 1 and
  row ``i`` weight 3. For an odd ``r`` the row above has weight 0 and row
  ``i`` weight 4.
* Beyond an edge the edge coarse sample is repeated: column ``-1`` is
  column 0, column ``Wc`` is column ``Wc-1``, and the row above row 0 is
  row 0.

The spatial weight of a support sample is the product of its row and column
weights (0 to 12, in sixteenths). Each sample is represented by one
full-resolution luma value:

* A level-0 sample at ``(r, c)`` by ``Yg0(r, c)``, the luma at pixel
  ``(2r, 2c)``. This is ``Yf`` when level 0 is the fine level.
* A level-1 or level-2 sample by its anchor, the full-resolution luma at the
  bottom-left level-0 site of its block. For level 1 at ``(m, j)`` that is
  level-0 site ``(2m+1, 2j)``, the luma at pixel ``(4m+2, 4j)``. For level 2
  at ``(k, j)`` it is level-0 site ``(4k+3, 4j)``, the luma at pixel
  ``(8k+6, 8j)``. A level-1 sample's anchor is also its ``Yf`` when
  level 1 is the fine level.

With ``Yf`` the fine sample's luma and ``Ya`` a support sample's::

    index  = min(63, (|Yf - Ya| * up_scale[L]) >> 6)
    weight = spatial * exp_weight[index]                  (12 bits)
    wsum   = sum of weight over the 4 support samples     (12 bits)
    usum   = sum of weight * R_{L+1}(U) over the support  (22 bits)
    Up_L(U) = (2 * usum + wsum) / (2 * wsum)              integer division

If ``wsum`` is zero, ``Up_L = F_L``.

Blend
~~~~~

The blend moves the filtered sample towards the upsampled one by
``blend_beta[L]`` (0 to 256) in 256ths, rounding ties up::

    d   = Up_L(U) - F_L(U)                                (signed, 11 bits)
    R_L(U) = F_L(U) + ((d * blend_beta[L] + 128) >>> 8)   arithmetic shift

Level 2 is not blended: ``R_2 = F_2``. The result always lies between
``F_L`` and ``Up_L``, so it needs no clipping.

Output
~~~~~~

The output pixel at ``(y, x)`` carries the input Y at ``(y, x)`` unchanged.
At a chroma site ``(2r, 2c)`` it carries ``U = R_0(U)(r, c)`` and
``V = R_0(V)(r, c)``, and zero in both fields elsewhere. Output frames have
the geometry of the input frame that they come from, with TUSER on their
first beat and TLAST on the last beat of each row.

Tables
------

The tables are loaded over the register ring (see `Register ring`_). A table
set holds every value below. The reset value is given for each.

=============== ========= ===================================================
Table           Entries   Reset value
=============== ========= ===================================================
exp_weight      64 x 8    ``floor(255 * 2^(-i/8) + 0.5)`` for entry ``i``
noise_scale     3 x 16 x 8  64 in every entry (unit scale)
spatial_weight  6 x 8     255, 204, 164, 105, 84, 43
up_scale        2 x 8     64, 64
blend_beta      2 x 9     128, 128
width           1 x 16    512
height          1 x 16    32
=============== ========= ===================================================

The reset values of exp_weight are, from entry 0::

    255 234 214 197 180 165 152 139 128 117 107  98  90  83  76  70
     64  58  54  49  45  41  38  35  32  29  27  25  23  21  19  17
     16  15  13  12  11  10   9   9   8   7   7   6   6   5   5   4
      4   4   3   3   3   3   2   2   2   2   2   2   1   1   1   1

The ring domain keeps one copy of the set (the shadow). The pixel domain keeps
two, selected by the parity of the frame, so that the work of a frame that
is still in flight uses the set that was in force when its first beat came
in. At each frame start the pixel copy of the new frame's parity is loaded,
from the shadow if a commit is pending and from the other copy otherwise.

Register ring
-------------

The ring connects the block's copies on the ISP in a daisy chain on
``ring_clk``. A transaction is one 32-bit beat with ``ring_in_valid`` high.
There is no back-pressure.

======== ============ =========================================================
Bits     Field        Meaning
======== ============ =========================================================
[31]     response     0 on a request; set by the node that takes the beat
[30]     write        1 for a write, 0 for a read
[29:28]  hop          nodes still to pass before the target
[27:26]  status       0 done, 1 busy (commit pending), 2 error; 0 on a request
[25:16]  address      register word address
[15:0]   data         write data; on a response the register's value
======== ============ =========================================================

A node forwards a beat whose response bit is set unchanged. It takes a
request whose hop count is zero, and forwards any other request with its hop
count decremented. A taken beat leaves with the response bit set, its
status and, in the data field, the register's value after the access. Every
beat leaves on ``ring_out`` two ``ring_clk`` edges after it was presented on
``ring_in``: it is captured on the first edge and ``ring_out`` changes on the
second.

The register map and the access rules are in the interface specification.

Clocks, resets and modes
------------------------

============ ============ =============== ===============================
Mode         clk          ring_clk        Case analysis
============ ============ =============== ===============================
func         941 ps       10 ns, async    scan_en = 0, scan_mode = 0
shift        10 ns        10 ns, async    scan_en = 1, scan_mode = 1
============ ============ =============== ===============================

Each domain has its own reset. ``rst_n`` and ``ring_rst_n`` are asserted
asynchronously and released through a two-flop synchronizer of their own
domain. The synchronizer output is asserted as soon as the pin is, and is
released on the second rising clock edge after the pin rises. Every other
flop is reset synchronously from the synchronizer output, because the kit's
scan flops have no reset pin. In scan mode the synchronizer is bypassed and
the reset comes from the pin.

A pixel reset alone empties the pipeline, the delay pointers and the
schedule, and returns both pixel-side table copies to their reset values.
The ring keeps its shadow, and a status bit readable on the ring shows that
the pixel side runs on reset values until the next commit is taken.
Recovery is a pixel reset followed by a commit.

A ring reset alone returns the shadow to its reset values, clears a pending
commit and drops ring beats while it lasts. The pixel side keeps its copies.

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` and ``m_axis_tvalid`` are gated by the pixel synchronizer
output, so no handshake completes in the cycle in which ``rst_n`` falls.

Units
-----

=================== ==========================================================
Unit                Job
=================== ==========================================================
cnr_input           accepts beats, counts rows and columns against the
                    geometry, tags each pixel with its frame parity, flags
                    framing mismatches
cnr_decimator       builds level 1 and 2 samples as level 0 and level 1 rows
                    arrive
cnr_level_window    the two window memories, the column update and the 5x5
                    window registers
cnr_level_scheduler picks the next sample (level, row, column, parity) every
                    slot, earliest deadline first
cnr_level_filter    LANES tap lanes, adder trees, accumulation, two dividers,
                    round and clip
cnr_upsampler       2x2 joint bilateral interpolation, its dividers and the
                    blend
cnr_delay           luma delay (two macros) and chroma buffer, write staging
                    and read pointers
cnr_coarse_store    filtered coarse rows (F1, F2, R1) in their memory
cnr_output          output staging, TUSER and TLAST from the geometry
cnr_ring_node       ring node, shadow tables and ring-side registers
cnr_table_set       the two pixel-side copies and the commit across domains
cnr_sram_*          wrappers of the three macro types
cnr_clock_gate      wrapper of the kit's integrated clock gate
cnr_sync            two-flop synchronizer of a level
cnr_reset_sync      reset synchronizer with the scan-mode bypass
=================== ==========================================================

Every unit of the pixel domain takes ``clk`` and ``rst_n``, the output of the
pixel reset synchronizer, and resets its registers synchronously. Ring-domain
units take ``ring_clk`` and the ring synchronizer output alike. Datapath
registers that never reach a control decision before they are written have no
reset.

Tables inside the block travel as the packed structure ``cnr_tables_t`` of
``cnr_pkg``. The geometry is held there as ``width_div8`` (8 to 64) and
``height_div8`` (4 to 512).

Level filter
~~~~~~~~~~~~

``cnr_level_filter`` takes one job at most every ``SLOT = ceil(25 / LANES)``
cycles and gives its result a fixed ``LATENCY`` cycles later, in job order.

================= ===== ===================== ==============================
Port              Dir   Width                 Meaning
================= ===== ===================== ==============================
job_valid         in    1                     a job this cycle
job_level         in    2                     level 0, 1 or 2
job_parity        in    1                     table copy to use
job_window        in    25 x 30               tap ``t = 5 (dy+2) + (dx+2)``,
                                              ``{V, U, Yg}`` of 10 bits each,
                                              edges already mirrored
job_tag           in    TAG_BITS              carried to the result
tables_even       in    cnr_tables_t          copy of parity 0
tables_odd        in    cnr_tables_t          copy of parity 1
result_valid      out   1
result_u          out   10                    F_L(U)
result_v          out   10                    F_L(V)
result_tag        out   TAG_BITS
================= ===== ===================== ==============================

The job's inputs are captured in the cycle of ``job_valid``, so the caller may
change them afterwards.

Upsampler
~~~~~~~~~

``cnr_upsampler`` takes one job in any cycle and gives ``R_L`` a fixed
``LATENCY`` cycles later, in job order. The caller orders the support as
0 above-left, 1 above-right, 2 own-left, 3 own-right, with the edge samples
already repeated, and gives the row and column parities of the fine sample,
from which the unit forms the spatial weights.

================= ===== ===================== ==============================
Port              Dir   Width                 Meaning
================= ===== ===================== ==============================
job_valid         in    1
job_level         in    1                     fine level L, 0 or 1
job_parity        in    1                     table copy to use
job_row_odd       in    1                     fine row is odd
job_col_odd       in    1                     fine column is odd
fine_luma         in    10                    Yf
fine_u, fine_v    in    10                    F_L
support_luma      in    4 x 10                Ya of each support sample
support_u         in    4 x 10                R_{L+1}(U) of each
support_v         in    4 x 10                R_{L+1}(V) of each
job_tag           in    TAG_BITS
tables_even/_odd  in    cnr_tables_t
result_valid      out   1
result_u          out   10                    R_L(U)
result_v          out   10                    R_L(V)
result_tag        out   TAG_BITS
================= ===== ===================== ==============================

Input
~~~~~

``cnr_input`` registers the stream, lowers ``s_axis_tready`` while the
pipeline asks it to hold (``input_hold``, registered inside), and gives one
pixel a cycle at most, tagged with its position and frame parity. The parity
of a frame is the opposite of the previous frame's, and 0 for the first
frame after a pixel reset.

================= ===== ===================== ==============================
Port              Dir   Width                 Meaning
================= ===== ===================== ==============================
s_axis_*          io                          the input stream
input_hold        in    1                     stop accepting beats
tables_even/_odd  in    cnr_tables_t          geometry of each parity
pixel_valid       out   1
pixel_y/u/v       out   10 each
pixel_row         out   12                    luma row in the frame
pixel_col         out   9                     luma column
pixel_parity      out   1                     parity of the pixel's frame
pixel_frame_start out   1                     first pixel of a frame
pixel_row_last    out   1                     last pixel of a row
pixel_frame_last  out   1                     last pixel of a frame
frame_start       out   1                     a frame starts in this cycle,
                                              to the table set
frame_parity      out   1                     its parity
framing_mismatch  out   1                     a mismatching beat
================= ===== ===================== ==============================

``frame_start`` is given one cycle ahead of the frame's first pixel on
``pixel_valid``, so that the table set has loaded the new copy when the pixel
arrives. Both come from registers, never straight from the port.

Table set and ring node
~~~~~~~~~~~~~~~~~~~~~~~

``cnr_ring_node`` (ring domain) holds the shadow and the ring registers.
``cnr_table_set`` (pixel domain) holds the two copies and the framing
mismatch count. They are joined by a four-phase handshake: the node raises
``commit_request`` on a commit and holds the shadow still while it is high.
At a frame start the table set loads the copy of the new parity from the
shadow if the synchronized request is high and ``commit_ack`` is low, and
raises ``commit_ack``. The node clears the request when it sees the
acknowledge, and the table set clears the acknowledge when it sees the
request fall. Each level crosses through ``cnr_sync``. The mismatch count
crosses as an 8-bit Gray code, and the flag that the pixel side runs on
reset values as a level.
