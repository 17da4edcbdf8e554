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

A frame starts only at a beat with TUSER. Between frames, that is after the
last pixel of a frame and after a pixel reset, every beat without TUSER is
accepted and discarded. It is not counted as a mismatch, leaves no trace
in the output and counts as an idle cycle of the input (see `Frame end and
deadline order`_). Inside a frame the block counts beats against the programmed
geometry, and framing follows the count alone. TUSER and TLAST are compared
with the count. A beat whose TUSER or TLAST differs from the count is a
framing mismatch. The mismatch counter (see the interface specification) is
incremented once for each such beat, and the beat is otherwise processed as
if its flags had been correct, so the output stays well formed. A source
that lost or repeated beats is therefore back in step at its first TUSER
after the frame in progress has ended.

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

The hardware sums ``weight * (2 * Ut + 1)``, which is ``2 * usum + wsum``,
and divides half of it, with the fraction dropped, by ``wsum``, which gives
the same 10-bit value. A weighted mean of 10-bit values never exceeds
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

=============== ========== ==================================================
Table           Entries    Reset value
=============== ========== ==================================================
exp_weight      64 x 8     ``floor(255 * 2^(-i/8) + 0.5)`` for entry ``i``
noise_scale     3 x 16 x 8 64 in every entry (unit scale)
spatial_weight  6 x 8      255, 204, 164, 105, 84, 43
up_scale        2 x 8      64, 64
blend_beta      2 x 9      128, 128
width           1 x 16     512
height          1 x 16     32
=============== ========== ==================================================

The reset values of exp_weight are, from entry 0::

    255 234 214 197 180 165 152 139 128 117 107  98  90  83  76  70
     64  58  54  49  45  41  38  35  32  29  27  25  23  21  19  17
     16  15  13  12  11  10   9   9   8   7   7   6   6   5   5   4
      4   4   3   3   3   3   2   2   2   2   2   2   1   1   1   1

The ring domain keeps one copy of the set (the shadow). The pixel domain keeps
two, selected by the parity of the frame, so that the work of a frame that
is still in flight uses the set that was in force when its first beat came
in. At each frame start the pixel copy of the new frame's parity is loaded,
from the shadow if a commit is pending and from the other copy otherwise. A
frame start is held until the frame two before it, which used the same copy,
has left the output (see `Frame end and deadline order`_).

Register ring
-------------

The ring connects the block's copies on the ISP in a daisy chain on
``ring_clk``. A transaction is one 32-bit beat with ``ring_in_valid`` high.
There is no back-pressure.

======== ============ =========================================================
Bits     Field        Meaning
======== ============ =========================================================
[31]     response     0 on a request, set by the node that takes the beat
[30]     write        1 for a write, 0 for a read
[29:28]  hop          nodes still to pass before the target
[27:26]  status       0 done, 1 busy (commit pending), 2 error, and 0 on a
                      request
[25:16]  address      register word address
[15:0]   data         write data, ignored on a read, or on a response the
                      register's value
======== ============ =========================================================

A node forwards a beat whose response bit is set unchanged. It takes a
request whose hop count is zero, and forwards any other request with its hop
count decremented. A taken beat leaves with the response bit set, its
status and, in the data field, the register's value after the access. It
keeps its write bit and address, with a hop count of 0. Every beat leaves
on ``ring_out`` two ``ring_clk`` edges after it was presented on
``ring_in``: it is captured on the first edge and ``ring_out`` changes on the
second. The access takes effect on the second edge as well, so a commit
write raises ``commit_request`` on the edge at which its response leaves.

The register map and the access rules are in the interface specification.

Clocks, resets and modes
------------------------

============ ============ =============== ===============================
Mode         clk          ring_clk        Case analysis
============ ============ =============== ===============================
func         941 ps       10 ns, async    scan_en = 0, scan_mode = 0
shift        10 ns        10 ns, async    scan_en = 1, scan_mode = 1
============ ============ =============== ===============================

Each domain has its own reset, which passes a two-flop synchronizer of its
own clock. Every other flop is reset synchronously, because the kit's scan
flops have no reset pin, so a domain's clock must run while its reset is
asserted. In scan mode the synchronizers and the reset copies are bypassed
and the resets come from the pins.

``ring_clk`` may stop at any time outside a ring reset. The pixel stream
runs on, and a commit handshake under way ends when ``ring_clk`` runs
again.

The pixel synchronizer (``u_reset_sync``) has no asynchronous reset, so the
pixel reset asserts on a clk edge as well as releasing on one. It gates the
stream ports, which the neighbours sample on ``clk``, so these must change
only after a clock edge. The synchronizer drives nothing but a third register
stage of 25 copies, each placed beside the flops it drives, because a single
flop could not drive the synchronous reset of over two thousand table flops
within a 941 ps cycle. Every pixel-side flop with a reset takes it from one
of these copies:

===================== =========================================================
Copy                  Resets
===================== =========================================================
u_table_reset[0]      the table set's control (``commit_ack``, the reset-values
                      flag, the mismatch count and its Gray register, the
                      enables of both copies' clock gates) and the first
                      sixteenth of the bits of both table copies
u_table_reset[1..15]  one sixteenth each of the bits of both table copies
u_unit_reset[0]       u_input, with the gate of ``s_axis_tready``
u_unit_reset[1]       u_decimator
u_unit_reset[2]       u_delay
u_unit_reset[3]       u_scheduler
u_unit_reset[4]       u_window
u_unit_reset[5]       u_filter
u_unit_reset[6]       u_coarse_store
u_unit_reset[7]       u_upsampler
u_unit_reset[8]       u_output, with the gate of ``m_axis_tvalid``
===================== =========================================================

The synchronizer output changes just after the second rising edge of ``clk``
after the pin changes, and every copy just after the third. The flops take
their reset values at the fourth edge after the pin falls and leave reset at
the fourth edge after it rises. ``s_axis_tready`` and ``m_axis_tvalid`` are
each the AND of a register and the copy of their unit, so they fall just
after the third edge together with the reset inputs of the rest of the
pixel logic, and no port accepts a transfer while the logic behind it is in
reset. The interface specification, section Pixel reset during a transfer,
gives these edges in port terms, with the handshakes that still complete,
the one-edge shift when the pin changes close to an edge and the shortest
pulse that is always taken.

The ring synchronizer (``u_ring_reset_sync``) has no asynchronous reset
either. Its output goes low just after the second rising edge of
``ring_clk`` after the pin falls and high just after the second rising edge
after the pin rises (the third when the pin changes close to the first).
It drives the synchronous resets of the ring node directly, so every ring
flop takes the reset at the same edge, the third after the pin falls. The
node derives the shadow's reset from its registered commit request, so that
with a commit pending the shadow resets one edge after the request falls
(see `Table set and ring node`_). An earlier form asserted the ring reset
with the pin, so that each flop took it at its own edge, and a commit write
taken at that edge could raise the request over a shadow that had already
reset (design review, section Review of the architecture changes, finding
2).

A pixel reset alone empties the pipeline, the delay pointers and the
schedule, and returns both pixel-side table copies to their reset values.
The ring keeps its shadow, and a status bit readable on the ring shows that
the pixel side runs on reset values until the next commit is taken.
Recovery is a pixel reset followed by a commit.

A ring reset alone returns the shadow to its reset values, clears a pending
commit and drops ring beats while it lasts. The pixel side keeps its copies.
``ring_rst_n`` must be low for at least three ring_clk periods, so that the
node takes the reset at two edges and the shadow's delayed reset lands (see
the interface specification, section Ring reset during a transfer, which
also gives what a shorter pulse does).

With a commit pending, the node lowers the request at the edge at which it
takes the ring reset, and the shadow starts to change one ring_clk period
(10 ns) later. The pixel side must see the request fall before then. The
falling request reaches the table set's synchronizer up to 941 ps after
that edge (the constraint on crossings, see `Table set and ring node`_),
and the first synchronizer flop may resolve it one cycle late, so a frame
start can still load the shadow up to the third clk edge after it arrives.
Three clk periods and 941 ps must therefore be shorter than the ring_clk
period, with a margin for the shadow's path to the table copies, which may
be shorter than the request's. At 350 MHz the sum is
3 x 2.857 + 0.941 = 9.5 ns, which leaves 0.5 ns, so in functional use
``clk`` must run at 350 MHz or faster while the ring reset is asserted.

The commit request and the shadow are unknown at power-on until the ring
reset has reached them, and the pixel side reads the request through a
synchronizer without a reset. At power-on ``rst_n`` is therefore released
no earlier than four ring_clk periods after ``ring_rst_n`` falls. The
interface specification, section Both resets together, gives the outcome
of both resets in either order.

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
cnr_level_filter    LANES tap lanes, carry-save trees, accumulation and two
                    dividers
cnr_upsampler       2x2 joint bilateral interpolation, its dividers and the
                    blend
cnr_delay           luma delay (two macros) and chroma buffer, write staging
                    and read pointers
cnr_coarse_store    filtered coarse rows (F1, F2, R1) in their memory
cnr_output          output staging, TUSER and TLAST from the geometry
cnr_ring_node       ring node, shadow tables and ring-side registers
cnr_table_set       the two pixel-side copies and the commit across domains
cnr_sram_*          wrappers of the two macro types
cnr_clock_gate      wrapper of the kit's integrated clock gate
cnr_sync            two-flop synchronizer of a level
cnr_reset_sync      reset synchronizer with the scan-mode bypass
=================== ==========================================================

Every unit of the pixel domain takes ``clk`` and, as its ``rst_n``, its own
registered copy of the pixel reset (see `Clocks, resets and modes`_), and
resets its registers synchronously. The ring node takes ``ring_clk`` and the
ring synchronizer output alike. Datapath registers that never reach a
control decision before they are written have no reset, and neither have
the ``cnr_sync`` synchronizers between the domains.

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
arrives. Both come from registers, never straight from the port. A beat
passes the port register and the counting stage first, so for a first beat
that moves at clk edge F, ``frame_start`` is high from edge F+1 to F+2, the
table set loads the new copy at F+2, and the pixel is on ``pixel_valid``
from F+2.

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
crosses as an 8-bit Gray code, made in a register from the binary count, and
the flag that the pixel side runs on reset values as a level.

The ``cnr_sync`` synchronizers have no reset, so each keeps following the
other domain through a reset of its own. This decides two cases. After a
pixel reset the table set still sees a pending request, and the reset has
cleared ``commit_ack``, so the first frame after release takes the commit.
After a ring reset the node still sees the pixel side's acknowledge, flag
and count. Its pending bit is ``commit_request || ack_seen``, so a new
commit stays busy until an acknowledge from before the reset has fallen,
and status and count reads show the pixel side's values at once.

The shadow's reset is ``!rst_n && !commit_request``, from the registered
request. With a commit pending, the shadow therefore takes its reset values
at the edge after the one at which the request flop took the ring reset
(the fourth ring_clk edge after the pin falls), and it releases with the
rest of the node. The shadow is held still while
the request is high, so the table set samples it without a synchronizer.

Every path from ``clk`` to ``ring_clk`` and back is constrained to one clk
period (941 ps) from launch to capture (``constraints/cnr_interfaces.sdc``).
The bits of the Gray count therefore reach the first synchronizer flops
within one step of the count, and the shadow reaches the table copies before
the request synchronizer can show the request.

Schedule and alignment
----------------------

Times in this section are counted in luma rows of ``W`` cycles, because one
pixel arrives each cycle. Luma row ``y`` of a frame arrives during row time
``y``. A result is ready during a luma row when the last input it needs
arrives during that row. This section derives the timing that the memories
are sized to. How the RTL keeps to it (its streams, passes, deadlines and
input holds) is described in the pixel pipeline micro-architecture, which is
the detailed part of this specification. The two documents state each fact
once.

Arrival of the levels
~~~~~~~~~~~~~~~~~~~~~

Level-0 sites lie on even luma rows, so level-0 row ``r`` arrives during luma
row ``2r``. Level-1 row ``m`` averages level-0 rows ``2m`` and ``2m+1`` and
is complete as the second of them arrives, during luma row ``4m+2``. Level-2
row ``k`` averages level-1 rows ``2k`` and ``2k+1`` and is complete during
luma row ``8k+6``. The 5x5 filter reaches two rows below its centre, so
``F_L(n)`` can be made once level-``L`` row ``n+2`` is complete. In the table
``i`` is ``m >> 1`` for R1 and ``r >> 1`` for R0.

========= ============================== =====================================
Row       Needs                          Ready during luma row
========= ============================== =====================================
F0(r)     level-0 row r+2                ``2r+4``
F1(m)     level-1 row m+2                ``4m+10``
F2(k)     level-2 row k+2                ``8k+22``, filtered within about a
                                         row by its deadline
R1(m)     F1(m), F2(i-1), F2(i)          about ``4m+23``
R0(r)     F0(r), R1(i-1), R1(i)          about ``2r+23``
========= ============================== =====================================

The upsampler's support is the coarse row that contains the fine row and the
row above it, so an R row needs nothing below its own coarse row. F2(i) can
be filtered from luma row ``8i+22`` and is filtered within about a row (see
`Luma row 8k+6`_). For R1(m) we have ``2i <= m``, so F2(i) is ready by about
``4m+23``, and F1(m) comes much earlier. In the same way R1(i) for R0(r) is
ready by about ``4i+23 <= 2r+23``, and F0(r) long before, so R0(r) is ready
by about ``2r+23``. A support that also took the coarse row below would need
R1(i+1), ready by ``2r+27``, and a delay of 28 rows (14,336 pixels at
``W = 512``), which the luma delay cannot hold.

Alignment delay
~~~~~~~~~~~~~~~

Output luma row ``2r`` carries R0(r), which is ready at about luma row
``2r+23``. The output sends each beat once its luma word and, at a chroma
site, its R0 sample are there, so the lag of the output behind the input
settles at what the schedule needs, about 24 rows plus the pipeline at every
width. It falls only while the input is held or idle, so after the width
falls the frames of the smaller width keep the longer lag of the wider
frame. The RTL sets only a floor at a frame start. The first R0 pair
of a frame is read once the luma delay holds 12 row pairs and 20 words, at
most 498 words (the level-0 deadline), or once the input has left that
frame. Back to back the lag stays above the floor. The floor matters for
the first frame after an idle input, whose filter has no bottom rows of a
frame before to do and so delivers R0 early. That early lag would be too
short for the frames after it, which carry those bottom rows. At widths
from 272 to 480 the floor is below the lag that the schedule settles at, so
there the output waits for R0 now and then over the first frames, until the
lag has risen to it (the interface specification, section Pixel stream,
gives the growth). The top-level testbench
measures a lag of 1,957 cycles at ``W = 64`` and 12,425 at ``W = 512`` on
frames 32 rows high. The cycle model measures a lag of
12,358 pixels at ``W = 512`` (24 rows and 70 pixels) and 1,661 pixels at
``W = 64`` (25 rows and 61 pixels). The luma delay holds 512 words of
25 pixels, and every row pair starts a new word, so at ``W = 512`` (41 words
a pair) it holds 12,787 pixels, almost 25 rows. The input is held before it
overflows (see `Memories`_).

Filter load
~~~~~~~~~~~

Levels 1 and 2 are filtered in the front end as their rows arrive. Level 0
is filtered late, in the back end, from the original chroma after it has
passed through the chroma buffer, so the delay memories also even out the
level-0 rate. Every 8 luma rows bring 4 level-0 rows of ``W/2`` samples,
2 level-1 rows of ``W/4`` and one level-2 row of ``W/8``::

    4 x W/2 + 2 x W/4 + W/8 = 2.625W samples      (21/64 of a sample a cycle)

With LANES = 9 a sample takes 3 cycles, so the filter is busy for 7.875W of
the 8W cycles, 98.4%. At ``W = 512`` that is 1,344 samples in 4,032 of 4,096
cycles, which leaves 64 cycles, about 21 slots, in every 8 rows. The
scheduler must therefore start a job in almost every slot, across changes of
row, level and frame.

Luma row 8k+6
~~~~~~~~~~~~~

Level-1 row ``2k+1`` and level-2 row ``k`` are both complete during luma row
``8k+6``. Filtering F1(2k-1), ``W/4`` samples, and F2(k-2), ``W/8`` samples,
within that one row would take 3 x (W/4 + W/8) = 1.125W cycles in W, before
any level-0 job. A coarse row is therefore not tied to a luma row. Every
level-1 row waits in the waiting words of u_coarse_window, where the
decimator writes it, and the level-1 pass of an odd row writes the level-2
row that it makes into the same words. Both wait there until the coarse
stream inserts them, and the coarse jobs go by their deadline against the
level-0 jobs, so the excess of row ``8k+6`` spreads into the rows after it.
A coarse job is due before the decimator writes new pair sums over the
oldest waiting word that the coarse stream has not read, from luma row
``8k+8`` on, and the input is held while that word is unread.

Frame end and deadline order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the bottom of a frame the mirrored rows need nothing newer than the last
row of their level. Filtered together in luma row ``H-2``, the last three
rows of F1 and of F2 would be 3 x W/4 + 3 x W/8 = 1.125W samples, 576 at
``W = 512``, or 1,728 cycles (3.4 rows of filter time), while level-0 rows
of the same frame are due at the output. If levels 1 and 2 always went
first, R0(H/2-12), due at the output in luma row ``H``, would wait at least
704 cycles with only about 500 pixels spare in the luma delay, and the input
would stall on every frame.

Two rules avoid this. First, each stream keeps the bottom two centre rows of
each of its levels as records and lets them ride on the passes that insert
the next frame's rows 0 and 1 of the same level, which carry no jobs of
their own. The work at a frame boundary then has the timing of any other
row. A stream's records run as passes of their own when, before the next
frame starts, the stream has reached the end of its frame and the input has
been idle for ``cnr_pipeline_pkg::IDLE_FLUSH_CYCLES`` (64) cycles, so the
last frame of a stream drains without further input. The level-0 stream, in
the back end, reaches the end of a frame about 16 rows after its last beat
(15.2 rows at ``W = 512`` and 18.8 at ``W = 64``), well after the coarse
streams. A coarse level whose two records have not
yet been taken when the next frame starts puts them back, because their
jobs can wait long for level-1 space while level 0 trails the output, and
the next frame's level-1 row 0 must be read by the end of its luma row 3.
Level-0 records go alone once decided, each with its chroma row slot
reserved at the decision. Records that have not gone when the next
frame starts wait for its passes, so a source that pauses in the first
14 luma rows of a frame holds back the bottom rows of the frame before (the
interface specification, section Pixel stream, gives the rows). A cycle is
idle when no pixel of a frame leaves ``cnr_input`` (``pixel_valid`` low), so
beats discarded between frames count as idle. The scheduler counts these
cycles and restarts at every pixel. Second, the
scheduler orders every job by its deadline:

* A coarse job is due before the decimator overwrites the waiting word that
  it needs.
* A level-0 job is due before the luma writer reaches the word of its output
  pixel, less a margin.

A coarse job close to its deadline goes first whatever the level-0 deadline,
because level 0 waits for the R1 rows that the coarse jobs feed. By deadline
alone both streams could settle late together after a fall of the width and
hold the input in every later frame. Both deadlines, in input pixels, and the
limit of this rule are given in the pixel pipeline micro-architecture,
section Scheduler.

Frames follow back to back at one pixel a cycle, so the back end finishes
frame N while the front end starts frame N+1, and the records of frame N are
filtered after frame N+1 has started. Every job therefore carries the parity
of its frame (see `Tables`_). Frame N+2 loads the copy that frame N uses, so
a frame start is held until the frame two before it has left the output. A
copy is not always free at a frame start. A frame 512 wide leaves the output
about 12,300 cycles after its last input beat. A 64 x 40 frame after it
takes only 2,560 cycles, and the frame after that would load the copy of the
wide frame while the wide frame is still in the back end. With the sink
always ready, a stream of one geometry never meets this hold. A sink slower than
the source can bring it on such a stream too, because the output of the frame before
then ends late. In the testbench's random run (source valid 70% of the
cycles, sink ready 60%, two 64 x 32 frames) it holds the last two beats of
the second frame for 389 cycles, until the first frame has left.

With LANES = 9 the cycle model shows no input hold and no late sample on
back-to-back frames of 512 x 32, 512 x 512 and 64 x 32 (see `Cycle model`_),
so the fallback of LANES = 13 is not needed.

Memories
--------

Six single-port SRAM instances hold the delayed and buffered data. Neither
macro type has a write mask, so every write stores a whole word, and a word
that holds several items is written back whole after a read. The word maps
and layouts are given in the pixel pipeline micro-architecture, sections
Memories and Word layouts. The peak use in the table is the larger of two
figures at LANES = 9, the cycle model's on any of its streams (see `Cycle
model`_) and the RTL's in the pipeline occupancy runs (pixel pipeline
micro-architecture, section Measured in RTL), and the table names the one
that it gives.

====================== ================ ============================= =========== ==================
Instance               Macro            Contents                      Capacity    Peak use
====================== ================ ============================= =========== ==================
u_luma_delay_a and _b  fakeram7_256x256 luma FIFO of 25 Y a word,     512 words   502 words (model,
                                        even words in _a, odd in _b               mixed stream)
u_chroma_buffer        fakeram7_256x256 row slots of raw level-0      256 words,  255 words (model,
                                        U, V and then R0, 12 pairs    3,072 pairs mixed stream)
                                        a word
u_level0_window        fakeram_256x128  level-0 column words, four    256 columns all 256 words
                                        rows of (Yg, U, V)
u_coarse_window        fakeram_256x128  level-1 and level-2 column    128 + 64    all 256 words
                                        words, and 64 waiting words   columns,
                                                                      64 words
u_coarse_rows          fakeram_256x128  level-1 rows (F1, then R1),   192 + 64    160 words (model,
                                        level-2 rows (F2 and anchor)  words       mixed stream) +
                                                                                  49 words (RTL,
                                                                                  commits run)
====================== ================ ============================= =========== ==================

Luma delay. The two macros form one luma FIFO of 25-pixel words in which the
banks alternate. Every row pair starts a new word, so that a reader finds the
even row of any pair at a word boundary. Besides the output, three readers
take from it the level-0 guide Yg0 for the level-0 stream and the level-1
and level-2 anchors, so the chroma buffer holds U and V only. The input is
held from ``cnr_pipeline_pkg::LUMA_HOLD_WORDS`` (510) words in use.

Chroma buffer. The buffer is one circular FIFO of row slots, one slot of
``ceil(W/24)`` words (22 at ``W = 512``) for each level-0 row. The raw row
waits in its slot until the level-0 pass that inserts it reads it. That pass
makes R0 of the row two above, which is written into the same slot after the
raw words it replaces have been read, and the output reads R0 from there.
The bottom two R0 rows of a frame go into the slots of the next frame's
rows 0 and 1, which take the larger of the two frames' slot sizes. A slot
thus lives from the arrival of level-0 row ``r+2`` in luma row ``2r+4`` until
the output of luma row ``2r`` about 20 rows later, 10 slots or 220 words at
``W = 512``. The input is held from ``cnr_pipeline_pkg::CHROMA_HOLD_WORDS``
(254) words in use, and outside an even row when the whole next slot would
not fit below 253. The word kept in hand there matters after a fall of the
width, when this hold shortens the lag of the wider frame. The buffer's
peak then varies by a word from row to row, and without it a later frame
could be held once more.

Level-0 window. The window keeps four level-0 rows, one word a column, so
``W/2 = 256`` words, all of the macro. The fifth row of the 5x5 window is the
row that the pass inserts, from the chroma buffer and the guide reader.

Coarse window. Level 1 has ``W/4 = 128`` column words in words 0 to 127, and
level 2 has ``W/8 = 64`` in words 128 to 191. Words 192 to 255 are the
waiting words. An even level-0 row writes its pair sums there, two a word,
64 words at ``W = 512``. The odd row below reads them back and writes the
level-1 row, four samples a word, and the odd level-1 pass writes the level-2
row made from it, four samples a word. Level-2 pairs need no stored sums,
because the column update reads the previous level-1 row anyway. The input is
held when a pair-sum word about to be written still holds a level-1 or
level-2 row that the coarse stream has not read.

Coarse rows. u_coarse_rows keeps each level-1 row from F1 until its R1 has
been used, with R1 written over F1 in the same words, and each F2 row with
its anchors until the R1 engine has passed it. Level-1 rows take words 0 to
191, six samples of (U, V) a word, and level-2 rows words 192 to 255, four
samples of (anchor, U, V) a word.

u_coarse_rows is a fakeram_256x128, not the fakeram_256x64 first planned.
With 64-bit words, three level-1 or two level-2 samples a word, the cycle
model needs 258 words for level-1 rows and 96 for level-2 rows at
``W = 512``, 354 words against 256, and fails::

    python3 model/cycle_model.py --lanes 9 --coarse-word-bits 64

With 128-bit words it needs 132 of the 192 level-1 words and 48 of the 64
level-2 words on streams of one geometry. The customer's list of memories
has a 256x64 for the filtered coarse rows, so this is a departure from it.
The architecture plan (Sydney-CNR architecture, section Memories) allows
this one change, a fakeram_256x128 in place of the 256x64, if the
cycle model shows the memory overflowing, and the figures above are the
reason for it.

The RTL peaks higher than the model on streams of one geometry. In the
commits run it uses 150 level-1 and 50 level-2 words, which leaves 14
level-2 words, less than one level-2 row at ``W = 512`` (16 words). The
memory cannot overflow, because a coarse job waits while its region has
fewer than five free words, so a fuller region delays F1 or F2 jobs and
loses nothing.

Anchors. Anchors for upsampling into level 0 lie inside the 5x5 window of the
same level-0 sample (level-0 rows ``r-2`` to ``r+1``, columns ``c-2`` to
``c+1``), so R0 is formed from the same pass as F0. A level-1 anchor, at luma
row ``4m+2``, is read from the luma delay when R1(m) is made, about 21 rows
after it arrived. A level-2 anchor is read when F2 is made and is stored with
it. A level-2 job waits until the luma word of its anchor has been written,
in the cycle model as in the RTL, because the word with an anchor of a
frame's last level-2 row is completed only in luma row ``H-1`` (see the pixel
pipeline micro-architecture, section Level-2 anchors). The cycle model also
checks that no anchor is read from a word that the luma delay has freed.

Cycle model
-----------

The cycle model runs the scheduler, the two streams and the six memories
cycle by cycle, with the row timing, deadlines, holds and word layouts
described above and in the pixel pipeline micro-architecture, and the filter
and upsampler as fixed latencies. It streams back-to-back frames at one pixel
a cycle with the sink always ready, each frame on its own table copy. It
fails when a stream of one geometry is held, a sample is late, a memory
region overflows, an anchor or guide read misses its pixel, R0 or pair sums
overwrite unread data, or the output does not drain. It orders jobs by
deadline alone, without the RTL's lag floor or its rule for coarse jobs close
to their deadline, so its figures are estimates of the RTL's. The figures
below were made at commit 27efad3 with::

    python3 model/cycle_model.py

A stream of one geometry has 6 frames of 512 x 32, 3 of 512 x 512 or 12 of
64 x 32. The mixed stream is 512 x 32, 512 x 512, 64 x 32, 64 x 32 and
512 x 32. Peaks are in words of each memory region.

===== ========= ======== ====== ==== ====== ======= ======= ======= ======= ======
LANES Frames    Pixels   Stall  Late Lag    Luma    Chroma  Level-1 Level-2 Filter
                a kcycle cycles      pixels words   words   rows    rows    busy
===== ========= ======== ====== ==== ====== ======= ======= ======= ======= ======
9     512 x 32  1000     0      0    12,358 496/512 224/256 132/192 48/64   87.4%
9     512 x 512 1000     0      0    12,358 496/512 224/256 132/192 48/64   96.9%
9     64 x 32   1000     0      0    1,661  79/512  34/256  18/192  6/64    92.2%
9     mixed     963      11,424 0    12,394 502/512 255/256 160/192 48/64   91.2%
13    512 x 32  1000     0      0    12,043 484/512 220/256 132/192 48/64   58.5%
13    512 x 512 1000     0      0    12,043 484/512 220/256 132/192 48/64   64.6%
13    64 x 32   1000     0      0    1,609  77/512  33/256  18/192  6/64    61.6%
13    mixed     966      10,307 0    12,145 493/512 254/256 160/192 48/64   61.1%
===== ========= ======== ====== ==== ====== ======= ======= ======= ======= ======

Every anchor read found its pixel and every output drained, 12,359 cycles
after the last input at ``W = 512`` and LANES = 9. Nine lanes sustain one
pixel a cycle on streams of one geometry, so LANES = 9 stands.

On the mixed stream at LANES = 9 the input is held for 11,424 cycles, all of
them in the first 64 x 32 frame. The table copy hold takes 9,814 of them at
the end of that frame, because the next frame loads the copy of the
512 x 512 frame and must wait until that frame has left the output. Before
that, the narrow frame waits in the memories behind the wide frame's
24 rows, held by a full chroma buffer (1,609 cycles) and an unread waiting
word (836), several causes in some cycles. The model counts a frame that
starts before the frame two before it has left the output as an error.

The RTL holds the same stream for 11,121 cycles (``sh
tests/unit/run_mixed_holds.sh`` at commit 27efad3), 303 fewer than the
model. We traced the same run with a copy of the testbench that printed
every hold, every output stop and every frame end, which is not kept in the
repository. It puts 8,839 of the RTL's cycles in the table copy hold at the
same frame end. The model's 512 x 512 frame leaves the output 318 cycles
later than the RTL's. While the narrow frame is held, the model's output
stops for 1,110 cycles in row 488 of the wide frame to wait for R0, and the
RTL's for 772 cycles in rows 488 and 492 (stops of more than 8 cycles). The
model also releases the hold two cycles later after the frame has left. The
RTL's output runs about 20 cycles behind the model's, so the RTL is held
for another 17 cycles at the end of the second 64 x 32 frame, where the
model is not. That makes the 303 cycles (318 + 2 - 17). The holds inside
the first 64 x 32 frame (1,610 cycles in the model, 2,265 in the RTL) only
move the start of the table copy hold, not its end. The model's figure is
therefore an estimate of the RTL's and not a bound on it. With the RTL of
41768c6 (the output's lag floor at a frame start and the flush changes)
and with that of 1807051 (coarse jobs close to their deadline first) the
same script gives 11,111 cycles.

The model takes the latencies of ``cnr_pkg``, 20 + SLOT for the filter and
20 for the upsampler, and one cycle from a job's slot to the filter, as the
RTL's registered decision does. It lets a level-0 job go only while one of
the coarse store's ``ceil((FILTER_LATENCY + 5) / SLOT)`` job contexts is
free, 10 at LANES = 9 and 14 at LANES = 13. ``--filter-latency`` and
``--context-limit`` change the filter latency and the number of contexts.
The pixel pipeline micro-architecture, section Job contexts, gives what they
show about the number of entries.

Size
----

The requirements ask for about 50,000 placed cells, and the plan estimated
about 60,000 at nine lanes. The flat synthesis of commit d510d82 has 132,937
cells and 29,869 um2 of cell area, the six SRAM macros included, or 122,862
cells without the buffers that the floorplan stage removes. The frozen RTL of
commit 26f8f5a had 132,426 in the first full pass, and the run record Cells
by unit of d510d82 compares the two by unit. The locked limits plan
135,000 cells, taken from the first synthesis, which leaves 2,063 cells at
synthesis. Placement, the clock tree and hold repair add to the count, to
139,216 cells in the first full pass. The other figures in this section come
from ``make unit-table`` on commit d510d82.

By the parts of the estimate, the synthesis compares as follows:

=========================================== ======== =========== ==============================
Part                                        Estimate Synthesized Instances
=========================================== ======== =========== ==============================
Level filter                                38,000   56,350      u_filter
Upsampler and blend                         6,000    19,846      u_upsampler
Windows and scheduler                       3,000    16,738      u_window, u_scheduler
Three table copies, ring and crossings      7,000    12,600      u_ring_node, u_table_set
Delay and staging                           2,500    12,477      u_delay
Coarse store                                none     11,456      u_coarse_store
Decimator                                   1,500    2,167       u_decimator
Input and output                            1,500    1,256       u_input, u_output
Resets and top level                        none     47          u_reset_sync, u_ring_reset_sync,
                                                                 u_table_reset, u_unit_reset
Total                                       59,500   132,937
=========================================== ======== =========== ==============================

Each of the nine tap lanes has about 4,400 cells (39,784 in all). Most of a
lane is arithmetic in carry-save form, done for one tap every cycle: the
scaled distance (12 by 8 bits), two spatial factors (11 by 8 bits), the
weight (8 by 8 bits) and the two chroma products (19 by 8 bits into 27-bit
rows). The compressors of the two products alone take 10,516 cells over the
nine lanes. The other large part is the exp table lookup. A lane reads 8
bits out of 64 entries that are held in flops, so every bit is a 64-to-1
multiplexer, 9,238 cells over the nine lanes or nearly a quarter of them.
Outside the lanes the filter holds the tap registers that pass a job's 25
taps to the lanes in three groups (750 flops and 4,200 cells with their
multiplexers), the reduction and total trees (4,199 cells) and the two
dividers (3,879). The upsampler repeats the pattern for its four support
samples, with four exp lookups (5,344 cells), eight product compressors
(3,566) and two dividers (1,938).

Each of the three table copies has about 1,000 flops (978 in the ring node's
shadow, 995 in each pixel-side copy), and with their load and read
multiplexers the ring node and the table set take 12,600 cells, about four
cells a flop. The 5x5 window registers of the two levels take 6,188 cells of
u_window, and the coarse store's job contexts 4,047. Nine lanes are the fewest
that the schedule allows, so the count cannot come down through LANES.

.. include:: unit_cells.rst

Floorplan and clocking
----------------------

Outline
~~~~~~~

The core area is the synthesized standard cell area, plus the growth of
each flop into its scan twin, three hold buffers on each SRAM input and
12,592 um2 of macros, divided by the starting utilization of 0.52. The
macros are three fakeram7_256x256 of 33.25 x 84 um (8,379 um2) and three
fakeram_256x128 of 16.72 x 84 um (4,213 um2). There are 1,212 SRAM inputs
(3 x 266 + 3 x 138, clocks aside), so the hold allowance is about 3,600
cells. The die is twice as wide as it is tall, with a margin of four rows
all round. ``flow/floorplan.py`` works it out from each synthesis, so the
outline follows the RTL until it is fixed at RTL freeze.

The outline was first estimated from 6,300 um2 of cells, which gave a core of
(6,300 + 11,890) / 0.52 = 34,980 um2, near 266 x 133 um, with a
fakeram_256x64 in place of the third fakeram_256x128. The first synthesis of
the full RTL at LANES = 9 (commit 2f1c617) gave 141,240 cells, the six
macros included. The outline was fixed at RTL freeze (commit 26f8f5a) at
352.62 x 176.31 um, and ``flow/floorplan.py`` now keeps it and records the
starting utilization that each synthesis gives in it (52.1% for commit
d510d82, 132,937 cells). Section `Size`_ gives the cells by unit.

Macros and channels
~~~~~~~~~~~~~~~~~~~

The macros stand on the south edge in two groups, so that the level filter
has the full height of the core between them. The west group holds
u_luma_delay_a, u_luma_delay_b, u_chroma_buffer and, nearest the centre,
u_coarse_window. The east group holds u_level0_window, nearest the centre,
and u_coarse_rows. Each macro has all its pins on one side, on M4, and that
side faces a channel of its own, at least 10 um wide, where its staging
registers sit. The west group is 116.5 um of macro width and the east group
33.4 um. On the first estimate of 266 x 133 um, six channels of 10 um left
about 56 um of width for the filter at full height and 49 um of height above
the 84 um macros. The outline from synthesis, about 348 x 174 um, is wider
(see `Outline`_).

The input, the decimator and the write staging sit north of the west group,
and the back end and the output north of the east group. The ring node and
the tables sit north of the centre, under their pins and above the tap lanes.

Pins
~~~~

======= ===== ================================================================
Edge    Pins  Ports
======= ===== ================================================================
west    36    s_axis_tvalid, s_axis_tready, s_axis_tdata, s_axis_tuser,
              s_axis_tlast
east    36    m_axis_tvalid, m_axis_tready, m_axis_tdata, m_axis_tuser,
              m_axis_tlast
north   90    clk, rst_n, ring_clk, ring_rst_n, the ring ports (66) and the
              scan ports (20)
south   0
======= ===== ================================================================

The west group covers the lower 84 um of the west edge, so the stream input
pins lie in the upper 49 um, next to the input unit.

Power grid
~~~~~~~~~~

Signals are routed on M2 to M7. The grid has M1 and M2 rails under the
cells, straps on M5 and M6, which also reach the M4 power pins of the
macros, and straps on M7, M8 and M9. The power pins are the M9 straps, which
the top level feeds.

=========== ============ ========== ================================================
Layer       Width (um)   Pitch (um) Role
=========== ============ ========== ================================================
M1, M2      0.018        0.54       rails on every row boundary
M5          0.12         2.7        vertical straps, each reached from the rails by
                                    a V2 to V4 stack on every rail of its net
M6          0.288        5.4        horizontal straps
M7          0.544        10.8       vertical straps
M8, M9      1.6          10.8       horizontal and vertical straps, no signals
=========== ============ ========== ================================================

The static IR drop is held to 3% per rail, shared with the top level, whose
own grid drop adds to the block's. The block therefore aims at well under
half of it. On the first full pass (straps on M5, M8 and M9 at twice the
pitch above) sign-off measured 95.5 mW at TT on its simulated workload and a
drop of 1.15% on VSS and 1.11% on VDD, fed at the M9 pins. The flow's own
analysis of the same layout, with vectorless activity at SS (281 mW), read
4.2% and 4.4%, with the worst drop in a broad bowl over the level filter.
Setting the resistance of one group of layers to a hundredth in that
analysis took the 4.2% to 2.4% (rails), 2.8% (the M2 to M5 stacks), 1.9% (M5
and M6 with their vias) and 2.3% (M7 to M9), so the drop is spread over the
whole stack. Halving the pitch of M5 halves the length of each rail run
between stacks and doubles the stacks, and M8 and M9 carry no signals, so
they went to half the pitch too. These figures are estimates, because the
SRAMs are taken at 3.0 mW for each 256x256 and 1.8 mW for each 256x128 (14.4
mW in all, u_coarse_rows at the 256x128 figure) rather than characterized
values. With the grid at these pitches, sign-off's ir check read 0.55% on
VDD and 0.48% on VSS on the fourth pass, and 0.65% and 0.47% on the release
run (``make signoff`` from a clean checkout of ba22121, 102.1 mW at TT).

The M1 and M2 rails of a row boundary meet through V1 cuts. Up to release
1.0 the cuts filled the whole overlap at their least spacing, 4.9 million in
all, and the detailed router held every one of them in its region query and
in each worker that covers it. The grid now has one cut every 0.54 um along
each rail (325,468 cuts). On the release run's global route, the router's
peak in its first iteration fell from 46.5 to 34.4 GB with the same
violation count, and the flow's own analysis (vectorless, SS, 265 mW) read
1.51% on VDD and 1.67% on VSS against 1.41% and 1.50% with the full arrays
(runs/route_memory_probe_v1_5c13b11.rst). A cell's current runs at most
0.27 um on M1 alone before it reaches a cut, while the stacks up to M5 are
2.7 um apart. On the layout of 0f9a33b with this grid (``make signoff`` on a
clean clone at ffe9b99, 102.6 mW at TT), sign-off's ir check read 0.53%
on VDD and 0.57% on VSS, and the detailed router peaked at 34.8 GB.

Clock tree
~~~~~~~~~~

One clock tree on clk reaches the six macro clock pins and every flop, with
an insertion delay of at most 350 ps at SS and a skew of at most 80 ps. The
SRAM clock pins join the register tree rather than a separate macro tree, so
the skew cap covers them too. The top level balances the block against its
neighbours on the same stream with these two figures.

The tree has two branches from the clk pin, one to the registers and SRAMs
and one to the clock gates, and the cap is shared between their parts as
below. The figures are those of the tree of the second full pass at its
tree stage, at SS, nominal, with the tree builder's own wire model (clock
wires on M5), read on three sinks: the earliest register (a filter lane),
the latest register with an SRAM on the same leaf (u_coarse_store), and the
latest gated flop (a delay unit reader).

========================= ============ ================== ===================
Part                      Budget (ps)  Register branch    Gate branch
========================= ============ ================== ===================
pin, root and delay       110          107                113
buffers
trunk levels              150          113 to 169         86 (one level)
leaf buffer               50           31 to 43           86 to 91
clock gate copy and its   40           none               27 to 43, then up
flops' wires                                              to 15 of wire
total at the sink         350          251 to 320         348
========================= ============ ================== ===================

The skew over all sinks was 96 ps by this model (1st to 100th percentile of
the registers 251 to 320 ps, gated flops 257 to 347 ps), against the cap of
80. The gate branch's leaf nets, each reaching several gate copies, take
most of the excess, and the routed figures of the first full pass were
368.8 ps and 117.2 ps.

The table gives each part an upper bound only, which does not bound the
spread between sinks. The cap asks for every sink, gated flops and SRAM
clock pins included, to arrive within one window of 80 ps that ends at
350 ps at most. We take the window as 270 to 350 ps at SS, nominal, and
give each part a lower bound too, so that the lower bounds add up to
270 ps on each branch:

========================= ================== ==================
Part                      Register branch    Gate branch
                          (ps)               (ps)
========================= ================== ==================
pin, root and delay       100 to 110         100 to 110
buffers
trunk levels and leaf     170 to 200         none
buffer
trunk to the copy, the    none               170 to 240
copy, buffers below it
and wires
at the sink               270 to 310         270 to 350
========================= ================== ==================

A clock gate copy's own clock pin is not a sink of the cap. It runs ahead of
its flops by the copy's delay and the buffers below it, which the tree
builder chooses.

The third pass built every clock net, so that the tree builder also built
each gate copy's net, as much as two buffer levels below a copy, and drove
each copy ahead by that branch's delay. Its tree put the 18,965 register
clock pins, the gated flops among them, between 249.9 and 338.9 ps
(89 ps) by the same model (run record Third pass, 4_cts.odb of d1abf6a).
The latest sinks lie inside the window and the earliest 20.1 ps below it.
The gated flops are the late tail, not early ones, and the parts of the
table above were not read again on that tree. The six SRAM clock pins were
left out of that measurement, and their arrival on the third pass is not
measured yet. The tree does not yet meet the skew cap (signoff/pending,
clock_tree).

Clock buffers and clock gates are SLVT cells, about 2,500 cells. SLVT took
11% off the insertion delay on the first full pass's placement.

Each SRAM takes its clock from the output of its nearest leaf buffer, like
the flops around it. An SRAM input needs 55 ps of hold at FF (the macro's
50 ps, a typical-only figure, derated by 10% as the constraints derate
cells that have only a typical view) plus 8 ps of hold uncertainty, 63 ps in
all, while a staging flop gives about 28 ps at FF, so hold repair pads each
input with about three buffers, which the outline allows for. An SRAM
clock pin therefore takes the share of the window of the flops on its
leaf, with the wire from the leaf buffer to the pin, and the hold
allowance of the outline (about 3,600 cells) is derived for this form.
``flow/clock_tree_sinks.tcl`` makes the connection after the tree builder,
with the early form turned off in ``flow/cts_finish.tcl``. An earlier
form clocked each SRAM one buffer early, from the net that feeds its leaf
buffer. That hook-up lengthened leaf input nets that the tree builder had
already sized, and left 25 sinks up to 90 ps late, and the early clock cost
the same buffer delay of skew and of setup into the SRAM. Both figures are
estimates, because the SRAMs have only typical models.

The clock gates need a branch of their own. The kit's ICG cell, driving a
whole gate's registers, took 170 to 250 ps from CLK to GCLK at SS, so each
gate of the RTL is split into copies of at most 12 flops, grouped by
recursive bisection of their locations, and a copy then takes 27 to 43 ps.
The tree builder builds each copy's own net as well, so it knows the delay
of each gate branch and drives the copies that much ahead of the registers
(their clock pins at 186 to 279 ps, 236 ps at the median, against 250 ps
for the earliest register on the third pass). A gate
enable is launched by a register on the register tree (up to 339 ps on the
third pass) and captured at a copy's clock pin (186 ps at the earliest), so
it keeps about 760 ps of the 941 ps period after the 28 ps of uncertainty,
and each enable
fans out to every copy of its gate, buffered by repair. The trials that led
here are recorded in the run records Clock tree trials, Second full pass and
Third pass.

Cells and scan
~~~~~~~~~~~~~~

Flops use LVT cells. Clock buffers and clock gates use SLVT cells, and other
SLVT cells may be used where timing needs them, up to 32% of all cells. There are nine scan chains, eight on clk
and one on ring_clk, each stitched by location. The reset synchronizers are
not scanned, because in scan mode the resets come from the pins.

Latency of the level filter
---------------------------

The filter latency counts from the cycle in which the window SRAM read of a
job's newest column is started to the cycle in which the normalized sample is
valid. Its bound is 28 cycles. The window reads each column into one of its
two column buffers while the column before it waits in the other, and a
column waits in its buffer until its job has a slot. The stages below are
those of the RTL at commit 0cf6139 at LANES = 9, and the constants are named.
SLOT is ``ceil(25 / LANES)``, 3 at LANES = 9.

============================ ==================================================
Cycles                       Stage
============================ ==================================================
1                            window SRAM read, started in the cycle after the
                             buffer's last column has been shifted out
                             (cnr_window_column)
1                            read data into the column buffer
2 (0 at least)               wait in the column buffer for the job's slot
1                            the scheduler's registered decision, after which
                             the job goes to the filter as the column shifts
                             in (cnr_level_scheduler)
7 (``LANE_STAGE``)           job capture to the first group's weights and
                             carry-save products in the tap lanes, through
                             centre differences, distance, scale, exp table
                             and weight
1                            lane rows reduced to four per sum
SLOT                         accumulation of the SLOT tap groups
2                            dividend and divisor added in two halves,
                             divider inputs registered
10 (``DIVIDER_STAGES``)      two dividers, 10 quotient bits, one a stage
20 + SLOT, 23                job to normalized sample,
                             ``cnr_pkg::FILTER_LATENCY``
28 (26 at least)             window read to normalized sample, in steady
                             state
============================ ==================================================

A job runs in steady state when it shifts in a column of its own, is the
third or a later job of its row, and takes its slot SLOT cycles after the
level-0 job before it, which took its own slot SLOT cycles after the one
before. Its column was then read in the cycle after the shift of the job
two before it, 2 x SLOT - 2 cycles ahead of its own decision, so the
steady-state latency is 2 x SLOT - 1 cycles of window and 20 + SLOT of
filter, 28 cycles at LANES = 9. The bound of 28 holds this figure. The
filter part is fixed, and the unit testbench of the level filter checks that
every result comes exactly ``cnr_pkg::FILTER_LATENCY`` cycles after its job.

Every other job waits longer for a slot, or shorter where its column could
only be read late. At a row start the first two jobs take columns read in
the row's lead-in steps, which go as soon as the columns can be read, often
hundreds of cycles before the row's first job may go. The longest such wait
is that of the stream's first row (9,930 cycles in the workload run). The
two tail jobs of a row shift in no column, so their newest column is the one
read for the job before them, and they come 3 and 6 cycles after it (31 and
34 cycles when that job took 28). A job also waits where a coarse job
takes its slot by deadline order, or where level 0 waits for a job context,
an R0 row slot or its R1 support. These waits are not counted against the
bound, because they add no stage to the pipeline and do not disturb the
alignment. The output waits for its R0 sample and the input is held before a
memory overflows, rather than the memories being sized to a fixed delay, and
every level-0 job is due by a deadline in luma words (see `Frame end and
deadline order`_).

``tests/unit/run_pipeline_occupancy.sh`` (``make filter-latency``) measures
the latency in simulation, with the pipeline occupancy monitor bound into
the top-level testbench. The monitor times every level-0 job, tail jobs
included, and prints the longest steady-state time as the figure, with the
number of jobs in steady state, the most common, shortest and longest times
and a histogram. The runner fails a run when the figure is over 28, when no
job ran in steady state, or when the monitor's line is missing or cannot be
parsed. At commit 0f9a33b (``make unit``) every run passes with the figures
below.

============= ======== =========== ======== ======== =========
Run           Steady   Jobs in     Most     Shortest Longest
              state    steady      common
                       state
============= ======== =========== ======== ======== =========
workload      28       12,046 of   28       26       9,930
                       12,288
commits       28       7,122 of    28       26       9,930
                       7,808
min_geometry  28       829 of      28       26       1,321
                       1,024
source_pause  28       12,048 of   28       26       20,982
                       12,288
============= ======== =========== ======== ======== =========

In the workload run the times spread as follows.

=============== ========
Cycles          Jobs
=============== ========
26              12
27              28
28              12,062
31              50
34              48
40              2
41 to 99        40
100 to 999      44
1,000 or more   2
=============== ========
