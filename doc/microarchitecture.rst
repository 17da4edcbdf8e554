Pixel pipeline micro-architecture
=================================

The pixel pipeline turns the stream of ``cnr_input`` into the output stream
with one level filter, shared by three levels, and one upsampler. Levels 1 and
2 are filtered in the front end as their rows arrive, and level 0 in the back
end from the delayed chroma, just ahead of the output. Every unit
moves when its data is there, and the output waits for its R0 sample, so the
alignment delay is not fixed: it settles at what the schedule needs, and the
input is held only when a memory would overflow. This note is the detailed
part of the specification. It describes the RTL as built, and the
specification's sections Schedule and alignment, Memories, Cycle model and
Latency of the level filter give the derivations and figures that it rests
on.

Data flow
---------

=================== ==========================================================
Unit                Job in the pipeline
=================== ==========================================================
cnr_delay           the luma FIFO in u_luma_delay_a and _b with its output
                    reader and three subsampling readers (level-0 guide,
                    level-1 and level-2 anchors), the chroma buffer
                    u_chroma_buffer with raw level-0 rows and R0 rows, and
                    the input holds
cnr_decimator       pair sums of even level-0 rows and level-1 rows, both in
                    the waiting words of u_coarse_window
cnr_level_window    u_level0_window, u_coarse_window, a column machine with
                    two column buffers and five column registers for each
                    stream, the 25-tap job multiplexer, the level-2 averages
cnr_level_scheduler two stream sequencers, earliest deadline first between
                    them, one job at most every SLOT cycles
cnr_coarse_store    u_coarse_rows with F1, R1 and F2 rows, the R1 engine, the
                    R0 support fetcher, the level-0 job contexts and the
                    upsampler jobs
cnr_output          the output walk, a 2-beat FIFO and the port register
=================== ==========================================================

Levels 1 and 2 share one stream (the coarse stream) and level 0 has its own.
A stream works in passes. A pass inserts one row into the stream's column
words and issues the jobs of the centre row two rows above it. A step of the
pass reads one column word (four stored rows) into one of the column
machine's two column buffers, adds the inserted sample, writes the four
newest rows back and offers the five rows until the scheduler fires the
step. The scheduler's decision is registered. In the next cycle the column
shifts into the five column registers, and a job, if the step carries one,
goes to the filter in that same cycle. It takes its 25 taps from window
columns 1 to 4 and the column being shifted in, so the left and right
mirrors are a one-hot choice among these five, which the scheduler registers
with its decision. The top and bottom mirrors are applied in the column
buffer. Window column 0 keeps only the luma that the level-0 anchors need.

The coarse stream runs level-1 passes and, after each odd level-1 row, the
level-2 pass of the row made from it: L1(0), L1(1), L2(0), L1(2), L1(3),
L2(1), and so on. The level-1 pass of an odd row also averages each pair of
columns with the row above it into the next level-2 row.

Steps and tails
~~~~~~~~~~~~~~~

Step ``s`` of a pass reads column ``s`` and issues centre column ``s-2``.
The last two centre columns of a pass (its tail) need columns past the edge
and fire as steps without a column. Each shifts in whatever the head column
buffer holds, which the mirror of their jobs never lets reach a job. The
next pass's first two steps carry no job, so a row of ``N`` columns takes ``N``
jobs and ``N+2`` shifts. A pass whose inserted row and centre row come from
frames of different width takes as many steps as the wider of the two.

Frame ends
~~~~~~~~~~

The bottom two centre rows of a level need no newer row. At the end of a frame
each stream keeps them as records (level 0 two, the coarse stream four: two
of level 1 and two of level 2) and lets them ride on the passes that insert
the next frame's rows 0 and 1 of the same level, which carry no jobs of their
own. The work of a frame boundary then has the same timing as the rest of a
frame. When the input has been idle before the next frame starts, the
records run as passes of their own, which lets the last frame of a stream
drain without further input. The specification's section Frame end and
deadline order defines idle, and beats discarded between frames count as
idle, because they never reach ``pixel_valid``.

Scheduler
---------

A step without a job fires as soon as its column is in its column buffer. A step with a job
needs the filter slot, which is free SLOT = ceil(25 / LANES) cycles after the
last job, and its readiness:

* Level 0: the R1 rows ``i-1`` and ``i`` (``i = r >> 1``) are written up to
  column ``min(((c+1) >> 1) + 1, W/4-1)``, one column beyond the support of
  job ``(r, c)``, because the support fetcher loads one column ahead. The
  job's context needs a free entry (see `Job contexts`_), and a job of
  column 0 a free entry in the list of R0 rows.
* Coarse: the F1 or F2 ring has room for another word. A level-2 job also
  needs its anchor in a written luma word (see `Level-2 anchors`_).

When both streams have a job ready, the one with the earlier deadline goes,
compared in input pixels:

* A level-0 job ``(r, c)`` is due when the luma writer would reach the word of
  luma pixel ``(2r, 2c)`` plus 498 words. The slack in words is multiplied
  by 25.
* A coarse job is due before the decimator writes the oldest waiting word
  that the coarse stream has not read yet: the pixel at which the next pair-sum
  row starts, plus 8 times that word's index, plus 6, less 96. With no waiting
  word unread, the coarse stream has no deadline.

A coarse job whose slack is below ``cnr_pipeline_pkg::COARSE_URGENT_PIXELS``
(384) goes first whatever the level-0 deadline. Level 0 waits for the R1 rows
that the coarse jobs feed, so by deadline alone a late level-0 stream delays
the coarse jobs, their late F2 rows keep level 0 late, and both streams can
settle late together, which the waiting words then hold in every frame. The
limit lies a little above the least coarse slack that streams of one
geometry settle at when the filter is busiest, at widths near 512, so it
pulls a late coarse stream back to where such streams keep it.

The deadlines are two or three cycles old when the scheduler compares them.
Its decision is registered and acts on the window and the sequencers in the
next cycle. The sequencers keep the head pass and the next one with their
sizes, and hand out column requests and steps from registers.

Level-2 anchors
~~~~~~~~~~~~~~~

A level-2 job waits until its anchor's luma word has been written.
cnr_delay counts the level-2 anchors in written luma words against the
level-2 jobs issued, and ``cnr.sv`` gates the scheduler's level-2 space with
the result. The word with an anchor of a frame's last level-2 row is
completed only by up to 17 pixels of luma row ``H-1``, which the row's
samples do not need. Without the wait, the bottom rows flushed while the
input was held in row ``H-1`` ran ahead of their anchors and took them from an
empty FIFO. The backpressure run of the top-level testbench showed it as
wrong chroma in output rows 4092 and 4094 of its 4096-row frame. The wait cannot deadlock. No hold stays on in row ``H-1``
once the output has drained the rows above ``H-8``, and those rows do not
need these jobs.

Two assertions in cnr_delay check that a level-2 job never outruns its
anchor and that the anchor reader has the anchor when the F2 result takes
it. Both fire on the RTL without the wait. The ready flag follows a job two
cycles after the decision, so level-2 jobs must be at least two cycles
apart, which SLOT ensures at both lane counts.

Memories
--------

=================== ======================= ====================================
Instance            Words                   Contents
=================== ======================= ====================================
u_luma_delay_a, _b  512 in all, even words  luma FIFO, 25 pixels a word
                    in _a, odd in _b
u_chroma_buffer     0 to 255, circular      row slots: raw level-0 U, V, then
                                            R0 of the row two above
u_level0_window     0 to W/2-1              level-0 column words
u_coarse_window     0 to 127                level-1 column words
u_coarse_window     128 to 191              level-2 column words
u_coarse_window     192 to 255              waiting words: pair sums, level-1
                                            quads, level-2 quads
u_coarse_rows       0 to 191, circular      level-1 rows, F1 then R1 in place
u_coarse_rows       192 to 255, circular    level-2 rows, F2 with its anchor
=================== ======================= ====================================

u_coarse_rows is a fakeram_256x128 (wrapper cnr_sram_256x128). The cycle
model's figures that decided this are in the specification's section
Memories.

Word layouts
~~~~~~~~~~~~

================== ========================================================
Word               Bits
================== ========================================================
luma               pixel ``k`` of the word in [10k+9:10k], k = 0 to 24,
                   and the offset of the word's last pixel in [254:250]
chroma             pair ``k`` in [20k+19:20k] as {V, U}, k = 0 to 11
column word        row ``k`` in [30k+29:30k] as {V, U, Yg}, k = 0 oldest
                   to 3 newest
pair sums          pair ``2q`` in [32:0], ``2q+1`` in [65:33], each
                   {V, U, Yg} of 11 bits
level-1 quad       level-1 sample ``4q+k`` in [30k+29:30k] as {V, U, Yg}
level-2 quad       level-2 sample ``4q+k`` in [30k+29:30k] as {V, U, Yg}
level-1 row word   sample ``6w+k`` in [20k+19:20k] as {V, U}
level-2 row word   sample ``4w+k`` in [30k+29:30k] as {anchor, V, U}
================== ========================================================

Luma delay
~~~~~~~~~~

Each luma row pair starts a new word and takes ``ceil(2W/25)`` words (41 at
``W = 512``, 6 at ``W = 64``), so a reader finds the even row of any pair at a
word boundary. Words alternate between the two banks. The writer stages 25
pixels and writes in the cycle after the last, when it has the bank to
itself. Reads are issued a cycle ahead into a register of each bank, the
output first, then the guide and the anchors, and a write to the bank in
the issued cycle drops the read, which its reader asks for again.

The output reads a word in two halves, pixels 0 to 12 and 13 to 24, so each
of its registers is 130 bits wide rather than a whole word. The next two
halves are read ahead into a queue of two entries, and the current half
shifts one pixel a take. The offset of the word's last pixel, which the
writer stores with the word, tells the output where a short word at a row
pair end stops. That word holds ``2W mod 25`` pixels (3 at ``W = 64``, 1 at
``W = 288``), so its last half can leave in one to three cycles. A half
lands three cycles after its request, and with a single half read ahead the
request could only go once that half had moved up, so the half after a
short one would arrive late. With two halves ahead it is already waiting.
The
guide reader takes every second pixel of each even row, the level-1 anchor
reader every fourth pixel of the even row of every second pair from pair 1,
and the level-2 anchor reader every eighth pixel of the even row of every
fourth pair from pair 3. Each keeps only those pixels of a word and passes
them through a 4-entry FIFO. The captured pixels shift one slot a push. A
reader reads only words the writer has
completed, and waits at a frame boundary until the next frame has started.

Chroma buffer
~~~~~~~~~~~~~

Each level-0 row gets a slot of ``ceil(W/24)`` words (22 at ``W = 512``),
rows 0 and 1 of a frame the larger of that and the previous frame's. The raw
row waits in its slot until the level-0 pass that inserts it reads it. That
pass makes R0 of the row two above, which is written into the same slot after
the raw words it replaces have been read. The bottom two R0 rows of a
frame go into the slots of the next frame's rows 0 and 1, which is why those
slots may be enlarged. Records that run alone get two new slots at the write
pointer, which are reserved together when the level-0 stream decides to run
them alone, and not before the frame's last raw row has been written. Their
passes can be taken after the next frame has started, and that frame's raw
rows then begin behind the reserved slots.

The free pointer is the next R0 word that the output will read, or, with no
R0 row pending, the slot of the row that the level-0 stream is inserting.
Rows 0 and 1 of a frame that follows an idle input carry no R0 and are passed
over by the free pointer. The free pointer holds while the output's list of
R0 rows moves on to the next row.

Chroma reads are issued a cycle ahead into a register, and a write in that
cycle drops the read. The raw reader and the R0 reader take a word in three
groups of four pairs, 80 bits a capture, which then shift one pair a push.
The R0 rows are one list of eight row bases with a pointer for the writer
and one for the output reader, which is never ahead of the writer.

Coarse window
~~~~~~~~~~~~~

An even level-0 row writes its pair sums, two a word, into waiting word
``c >> 2``. The odd row below reads each word back, forms two level-1 samples
and writes them, four a word, into waiting word ``q`` for samples ``4q`` to
``4q+3``. The coarse stream reads those quads, and the odd level-1 pass writes
the level-2 quad ``q`` after it has read level-1 quad ``2q+1``. A pair-sum word
is written only after the quads in it have been read, and the words of the
level-2 row are reserved from the start of the odd level-1 pass, so that a
late pass never writes a quad over new pair sums.

Coarse rows
~~~~~~~~~~~

F1 rows fill the level-1 ring in order, six samples a word, each row starting
a word. The R1 engine reads F1 and writes R1 into the same word. A level-1
row is freed when level 0 has passed the rows that use it as the row above.
F2 rows fill the level-2 ring with their anchors, freed when the R1 engine has
passed them. The R1 engine and the R0 support fetcher keep three columns of
each of their two support rows, read one sample at a time, and load the third
column as soon as an odd column has gone.

Job contexts
~~~~~~~~~~~~

A level-0 job's context (its four anchors, its fine luma and later its F0
result) waits in a queue of ``ceil((cnr_pkg::FILTER_LATENCY + 5) / SLOT)``
entries in cnr_coarse_store, 10 at LANES = 9, from the cycle
after the job leaves the window until its R0 job. The queue is a shift
register whose head is always entry 0, so the R0 job reads its fields
without a select. A level-0 job waits while all entries are taken.

An entry is held from the scheduler's decision for the 24 cycles to F0
(``cnr_pkg::FILTER_LATENCY`` of 23 and the cycle of the decision) and then
until its R0 job goes. With a job every 3 cycles at most, 10 entries cover
30 cycles, which is enough for those 24 cycles to F0. The queue follows the
filter latency, so a longer filter gets a longer queue. The cycle model
shows the need at LANES = 9 on the 512 x 32 stream at commit c7f8a6b. With
10 entries it runs at 1000 pixels a kcycle, with 9 at 999 and with 8 at 956,
and with a filter latency of 24 (25 cycles to F0) it still runs at 1000 with
10 entries.

Input holds
-----------

``input_hold`` goes to ``cnr_input`` and takes effect a few beats later, so
every hold leaves a margin. The hold is registered, and so are the word
count and the free pointer behind it, so the input takes up to two more
pixels before it stops, at most one more word in either memory.

==================== =========================================================
Hold                 Condition
==================== =========================================================
luma delay           510 of the 512 words in use
chroma buffer        254 words in use, or, outside an even row, the next row
                     slot would not fit in 253
waiting words        the pair-sum word written within the next 8 pixels holds
                     an unread level-1 or reserved level-2 quad
table copy           within 8 pixels of a frame's end while the frame two
                     before has not left the output
==================== =========================================================

A frame takes the table copy of the frame two before it, and a narrow frame
after a wide one can start its successor before the wide one has left the
output. The specification's section Frame end and deadline order works an
example. With the sink always ready, a stream of one size never meets this
hold. A slow sink can bring it on such a stream too.

Tags and latencies
------------------

The filter carries the job's level as its tag (TAG_BITS = 2), and the
upsampler carries {last of row, level 1} (TAG_BITS = 2). Results come back in
job order, so everything else a result needs waits in queues: the contexts of
the level-0 jobs with their F0 results (10 entries, see `Job contexts`_), the
level-2 anchors and the R0 row slots.

============================== ====================================================
Cycles                         Path
============================== ====================================================
3 at least                     window read of a column to the job at the filter
                               (read, column buffer, registered decision)
``cnr_pkg::FILTER_LATENCY``    job to normalized sample, 20 + SLOT, 23 at
                               LANES = 9
``cnr_pkg::UPSAMPLER_LATENCY`` upsampler job to R, 20
============================== ====================================================

The window part is a minimum, because a column waits in its buffer until its
job may go. The stages behind the two constants and the measured latency
from window read to normalized sample are given in the specification's
section Latency of the level filter.

Geometry copies
---------------

cnr_delay and its readers, the scheduler (one copy for both sequencers), the
coarse store and the output each register the geometry of both table copies,
or the frame constants made from it, and keep them apart from the other
units' copies. No path then runs from the table set across the block. A copy
lags the table set by a cycle, which is safe because a table copy changes
only at the start of a frame of its parity, and each unit uses it only
later.

Cycle model
-----------

``model/cycle_model.py`` models the scheduler, the streams, the holds and the
six memories as this note describes them, with the filter and upsampler as
fixed latencies. It takes one cycle from a job's slot to the filter for the
registered decision, holds a level-0 job while the 10 job contexts are taken
and a level-2 job until its anchor's word is written. Its command, its
figures and the commit they were made at are in the specification's section
Cycle model.

Measured in RTL
~~~~~~~~~~~~~~~

``tests/unit/run_pipeline_occupancy.sh`` runs cases of the top-level
testbench with ``tests/unit/pipeline_occupancy.sv`` bound into ``cnr``. It
reports the input rate, the peak words in use of each memory region, and the
time from the window read of each level-0 job's newest column to its
result, and fails when the steady-state time (the specification, section
Latency of the level filter) is not measured or exceeds 28 cycles. The
figures below come from ``make unit`` at commit 0f9a33b at LANES = 9, in
which every run passed with every output beat bit-exact.

============= ======= ======== ======= ======= ======= ======= ===============
Case          Commit  Pixels a Luma    Chroma  Level-1 Level-2 Window read to
                      kcycle   words   words   words   words   F0, cycles
============= ======= ======== ======= ======= ======= ======= ===============
workload      0f9a33b 1000     499/512 226/256 113/192 36/64   28
commits       0f9a33b (holds)  499/512 247/256 146/192 49/64   28
min_geometry  0f9a33b 1000     94/512  41/256  18/192  6/64    28
============= ======= ======== ======= ======= ======= ======= ===============

In the commits case the testbench holds the input while it waits for each
commit, so its rate says nothing about the pipeline. In the workload run
12,062 of the 12,288 level-0 jobs take 28 cycles, 12 take 26 and 28 take
27, and the rest wait for their slot behind coarse jobs or at row and frame
ends, the longest 9,930 cycles.
