Sydney-CNR design review
========================

The architecture was reviewed against the requirements before any design
work. The reviewers had no part in the plan and worked concrete cases through
it, in ordinary operation, at limits and mode changes, and against the area,
timing and hold budgets. They found the eleven faults below. Each was fixed in
the plan, and the specification carries the fix as it was built. No
requirement was eased.

The last column says what the covering test or run has shown so far. The
testbench runs are named by their ``+test=`` argument. All eleven runs of
the top-level testbench pass on the RTL of commit 87978d6, every output beat
bit-exact against the reference model, as recorded with that commit, and the
workload run prints ``FIGURE pixels_per_kcycle 1000``. We ran the workload,
commits and min_geometry runs again at 87978d6 with the pipeline occupancy
monitor bound in, and all three pass. The backpressure run
has passed since commit fa071f7, which makes a level-2 job wait for its
anchor. The cycle model's figures are those of the specification's section
Cycle model, made at commit 87978d6 with ``python3 model/cycle_model.py``.
The latest layout is the first full pass (run record First full pass, RTL
of commit 26f8f5a, frozen). From 132,426 synthesized cells it has 139,216
after the clock tree and hold repair, at 52% starting utilization in a die of
352.62 x 176.31 um, with 4.9% SLVT cells. It has been routed to GDS with no
router violation, and its sign-off run failed on setup (-22.9 ps), hold
(-12.5 ps), slew, clock slew, rtl matching, and power and IR drop, which the
locked power table stops; signoff/pending gives each miss its cause.

The implementation changed the fixes of findings 2, 4, 6 and 7, as their
rows say. The changed fixes of findings 2, 4 and 7 were read again, with
the later changes to the resets, in section `Review of the architecture
changes`_. The changed fix of finding 6 was read in section `Second review
of the architecture changes`_, which worked luma row 8k+6 and a waiting word
about to be overwritten through it and found no fault.

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 27 20 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Upsampler top edge. Level-1 fine row 0 is even, so it takes the coarse
       row above it at weight 1/4. The mirror rule made that row 1, and F2(1)
       needs level-2 row 3, which is complete in luma row 30. R0(0) to R0(2)
       were then ready in luma row 30, while their output was due in luma
       rows 24 to 28.
     - serious
     - The upsampler repeats the edge coarse sample, so the row above coarse
       row 0 is row 0. No support row lies below the fine row, so the
       alignment delay stays at 24 rows.
     - Top-edge case of the cycle model. The workload run, compared bit-exact
       from the first row of every frame.
     - The workload run passes bit-exact at 87978d6. The cycle model has no
       case of its own for the top edge, but every frame in it starts with
       one, and no sample was late.
   * - 2
     - Table copies. With H = 512 and a commit between frames N and N+1, the
       last three rows of F1 and F2 of frame N are ready in luma row H-2 and
       take 3.4 rows of filter time. About 700 cycles of frame N then ran
       after the input frame start of N+1, with the tables of N+1. R0(0) of a
       frame was also made before the single back copy switched at the
       output frame start.
     - serious
     - Every job carries the parity of its frame, which selects one of two
       pixel-side copies. The copy of a frame's parity is loaded at that
       frame's input frame start. The plan held that the copy is always free
       then, because its previous user left the output 24 rows after its own
       end and a frame is at least 32 rows. That fails when a narrow frame
       follows a wide one. A 64 x 40 frame after a 512-wide one takes 2,560
       cycles, while the wide frame leaves the output about 12,300 cycles
       after its last input beat. The RTL therefore holds a frame start until
       the frame two before it has left the output.
     - The commits run, which commits different tables and geometries
       between back-to-back frames and compares bit-exact. The min_geometry
       run, with 32-row frames. The cycle model's mixed stream.
     - The commits and min_geometry runs pass bit-exact at 87978d6. The
       cycle model first raised this hold too late to stop a frame start
       (2 cycles on the mixed stream). Corrected at 27efad3, it holds the
       input 9,814 cycles on the mixed stream for this reason, and never on
       streams of one geometry. The RTL holds the mixed stream 11,121 cycles
       in all (tests/unit/run_mixed_holds.sh at 3e024c4).
   * - 3
     - Level-1 anchors. Every anchor was read from the luma delay, which keeps
       a pixel 25 rows. For R0(4k) the anchors of R1(2k-1) lie in luma row
       8k-2 and are overwritten during luma row 8k+23, before level 0 gets a
       slot after the coarse work of luma row 8k+22.
     - serious
     - Anchors for upsampling into level 0 come from the 5x5 window of the
       same level-0 sample. A level-1 anchor is read when R1 is made, at most
       21 rows after it arrived. A level-2 anchor is stored with F2.
     - The cycle model, which asserts that every anchor read finds its pixel
       still stored. The workload run.
     - Every anchor read of the cycle model found its pixel, in all eight of
       its runs. The workload and backpressure runs pass bit-exact at
       87978d6. The backpressure run found that a level-2 job could outrun
       its anchor's luma word at the bottom of a tall frame. Since commit
       fa071f7 such a job waits for the word, and two assertions check the
       anchor.
   * - 4
     - Frame-end burst. The last three rows of F1 and F2 are ready together in
       luma row H-2, 576 samples or 1,728 cycles at W = 512. With levels 1
       and 2 always first, R0(H/2-12), due at the output in luma row H, waits
       at least 704 cycles while the luma delay has 512 pixels spare. The
       input stalled on every frame.
     - serious
     - The scheduler orders jobs by deadline. A coarse job is due before the
       decimator overwrites the waiting word that it needs, and a level-0 job
       before its sample leaves the output. In the RTL the bottom rows of a
       frame also ride on the passes of the next frame's first rows, or run
       alone after 64 idle input cycles, so they never come as one burst.
       The fallback is 13 lanes.
     - The cycle model with back-to-back frames of 512 x 32, 512 x 512 and
       64 x 32. The workload run, which must print pixels_per_kcycle 1000.
       The min_geometry run.
     - The cycle model shows no input hold and no late sample on the three
       streams at 9 lanes, so 13 lanes are not needed. The workload run
       prints 1000 at 87978d6. The min_geometry run passes at 87978d6, and
       it fails on any input hold.
   * - 5
     - Pixel reset alone. After a commit of W = 256 and H = 64, a pixel reset
       returned both pixel-side copies to their reset values while the shadow
       still read back the committed set. Every later frame ran on reset
       values, and nothing on the ring showed it.
     - serious
     - Status bit 1 is set by a pixel reset and cleared when a commit is
       taken. Recovery is a pixel reset followed by a commit.
     - The pixel_reset run, which resets the pixel domain alone in
       mid-traffic and reads the status.
     - The pixel_reset run passes at 87978d6.
   * - 6
     - Coarse arrivals in luma row 8k+6. Level-1 row 2k+1 and level-2 row k
       arrive together and ask for 1.125 filter slots a cycle. The window had
       no room for the excess of about 21 samples at W = 512.
     - moderate
     - The plan let level-2 row k wait in the pair-sum words that level-1
       row 2k+1 frees and filtered it in luma row 8k+7. In the RTL every
       level-1 row and every level-2 row waits in those words until the
       coarse stream inserts it, and the coarse jobs go by deadline, so the
       excess of row 8k+6 spreads over the following rows.
     - Occupancy of u_coarse_window in the cycle model. The workload run.
     - In the cycle model the input is never held for a waiting word on
       streams of one geometry, and for 836 cycles on the mixed stream at
       9 lanes (cycle model of 27efad3). The workload run passes bit-exact at 87978d6.
   * - 7
     - Handshake during reset. rst_n falls just after an edge with tvalid and
       tready high. tready, a register with a synchronous reset, stays high to
       the next edge, so the source retires a beat that the block drops.
     - moderate
     - s_axis_tready and m_axis_tvalid are gated by the reset synchronizer
       output, which asserts together with rst_n.
     - The pixel_reset and ring_reset runs. They check that no handshake
       completes while a reset is asserted and that a beat offered in the
       first cycle after release is taken.
     - Both runs passed at 87978d6. The fix was changed after the second
       reading (row 14): the synchronizer output now asserts on the second
       clk edge after rst_n falls, so a beat retired at those two edges is an
       ordinary transfer that the reset then drops, while the logic behind
       the port is not yet in reset. The pixel_reset run checks this form and
       passes at 8656ef9.
   * - 8
     - Upsampler zero weight sum. With an exp table that reaches 0 at index
       36, a fine sample on a thin bright line (Y 800, anchors near 100) gets
       four zero weights, and the upsampler divides 0 by 0.
     - moderate
     - A zero weight sum gives Up_L = F_L.
     - The zero_weight run, with such a table and image. The model's own
       check ``test_upsample_zero_weight_sum_gives_filtered``.
     - The zero_weight run passes bit-exact at 87978d6. The model check
       passes. Of the 19 checks of ``model/test_model.py`` at 87978d6, only
       the one that counts the case folders fails, on the folders that the
       floorplan and placement checks added.
   * - 9
     - Ring response. Pipe 0 takes a beat with hop count 0 and returns it
       with the count still 0, so pipe 1 takes it as well and both pipes are
       written alike.
     - moderate
     - The node that takes a beat sets its response bit, and no node takes a
       beat whose response bit is set.
     - The ring run, which sends a beat with the response bit set and checks
       that it passes unchanged.
     - The ring run passes at 87978d6.
   * - 10
     - Pair sums. Level-1 pair sums (128) and level-2 pair sums (64), three
       33-bit sums a word, need 43 + 22 = 65 words against the 64 left in
       u_coarse_window.
     - moderate
     - Level-2 pairs take the previous level-1 row from the column update, so
       only level-1 sums are stored, two a word in 64 words.
     - Occupancy of u_coarse_window in the cycle model.
     - At W = 512 the pair sums of a row take all 64 waiting words. In its
       eight runs the cycle model never wrote pair sums over an unread
       word.
   * - 11
     - Estimate and outline. The itemized estimate was 57.5k cells at the
       smallest lane count, before about 3,400 hold cells on the 1,148 SRAM
       inputs (55 ps plus 8 ps needed, about 28 ps from a staging flop at
       FF). The core was sized from 5,500 um2 of cells.
     - moderate
     - The estimate is about 60k cells with three table copies. The outline
       is sized from the first synthesis plus scan and the hold allowance.
       The first clock-tree run decides between an early SRAM clock and
       delay cells at the SRAM pins.
     - The cell count of the first synthesis. The placement and clock-tree
       run records in ``runs/``.
     - Open for the cell count. The first synthesis of the full RTL at 9
       lanes gave 141,240 cells, the six macros included, and the frozen RTL
       of 26f8f5a gives 132,426, against about 50,000 placed cells in the
       requirements. The outline follows from the synthesis, 352.62 x
       176.31 um at 52%. With u_coarse_rows a fakeram_256x128 there are
       1,212 SRAM inputs, so the hold allowance is about 3,600 cells. The
       clock-tree trials and the first full pass clocked each SRAM one
       buffer ahead of its neighbours. From the second full pass on, each
       SRAM takes its clock from the output of its nearest leaf buffer,
       like the flops around it, and hold repair pads every SRAM input,
       which is the form that the allowance is derived for (specification,
       section Clock tree). The first full pass added 8,367 hold buffers in
       all, many of them on scan paths (run records Clock tree trials,
       First full pass and Second full pass).

Any later change to the architecture is reviewed in the same way, and its
findings are added to this table.

Second reading of the plan
--------------------------

A second reading of the plan against the requirements raised five further
cases, worked by hand and not run at the time. Each was then given a
testbench run and run on the RTL. Two showed real faults, which were fixed at
their cause. The other three were already handled by the RTL, and the runs
now show it. The runs named below pass at commit f9b22b8.

.. list-table::
   :header-rows: 1
   :widths: 3 30 27 20 12

   * - No.
     - Failing case
     - Fix or reason
     - Covered by
     - Status
   * - 12
     - A frame of 512 x 32 followed by two of 64 x 32, sink ready. The third
       frame has the first one's parity and would load its table copy while
       about 10,000 of the first frame's pixels are still to leave. A stalled
       sink does the same with frames of one size.
     - The input is held near the end of a frame while the frame two before
       it has not left the output (the input frame hold of the luma delay),
       so a copy is loaded only once its previous frame has left.
     - The table_copies run: 512 x 32, 64 x 32, 64 x 32 on three table sets,
       then 64 x 32 frames behind a 20,000-cycle sink stall, every beat
       compared. The third frame took its first beat at cycle 31,037, three
       cycles after the first frame's last output beat.
     - Already handled.
   * - 13
     - The source keeps streaming through a pixel reset, and the first beat
       after release is in the middle of a frame. Counting from it as pixel
       (0, 0) would displace every later frame. A lost beat does the same.
     - A frame starts only at a beat with TUSER, and beats between frames
       without it are discarded. The specification and the model follow.
     - The resync run: two lost beats, then three pixel resets in mid-frame
       with the source streaming on, every later frame compared.
     - Fixed.
   * - 14
     - rst_n falls just before a clk edge. The synchronizer output asserted
       with the pin and gated s_axis_tready and m_axis_tvalid, so both changed
       inside the neighbours' setup window.
     - The pixel reset synchronizer asserts on the second clk edge after the
       pin falls, so the ports change only after a clk edge. Handshakes at the
       two edges before are ordinary transfers.
     - The pixel_reset and resync runs, which fail any change of the two
       ports away from a rising clk edge, with rst_n falling at 5%, 50% and
       95% of the period.
     - Fixed.
   * - 15
     - A ring reset while a commit is pending. If the shadow took its reset
       values on the edge that drops the request, a frame start within the
       pixel side's synchronizer delay would load them.
     - The shadow keeps the committed values for one ring_clk edge after the
       request falls, so a frame start either takes the whole committed set
       or keeps the previous copy.
     - The ring_commit run, with the frame's first beat from three ring_clk
       edges before to four clk cycles after the reset edge. Each frame ran
       on one of the two allowed sets.
     - Already handled.
   * - 16
     - At 512 wide, R0 rows 4k and 4k+1 wait for F2(k), filtered in luma row
       8k+23, and the filter owes 2,112 cycles in the four rows before they
       are due. A fixed delay of 24 rows would be 64 cycles short.
     - The RTL sets no delay. The output sends a beat once its R0 sample is
       there, so the lag settles at what the schedule needs, and the luma
       delay holds 12,787 pixels at 512 wide.
     - The workload run, back-to-back 512-wide frames with the sink ready,
       fails if the input is ever held. Its largest lag is 12,378 beats, and
       it prints 1000 pixels per kcycle.
     - Already handled.

Review of the architecture changes
----------------------------------

The changes since the second reading (the pixel reset asserting on a clk
edge through 25 registered copies, the commit handshake across either reset,
the fakeram_256x128 for the coarse rows and the split clock gates) were
reviewed independently of the work that made them. The review read only the
requirements, the specification, the interface specification and the pixel
pipeline micro-architecture, with no RTL, run or model, and reported 18
findings: 4 faults, 8 ambiguities and 6 remarks. The numbers below are the
review's own. Each finding was then decided against the frozen RTL of
commit d510d82, which was not changed. Where the documents misstated the
RTL they were corrected, where the RTL breaks a requirement the fault is
left open, and where the RTL already handles the case the row says why.

The runs named below were made on the RTL of d510d82. Top-level testbench
runs are named by their ``+test=`` argument and were built as
``tests/unit/run_pipeline_occupancy.sh`` builds them. The workload, commits,
min_geometry, ring, ring_reset, ring_commit and framing runs pass. The
pixel_reset and resync runs fail, because the bench still expects the pixel
reset at the second clk edge. They fail the handshake at edge 3 and expect
the first beat after release at edge 3' instead of 4'. Four measurements were made once with a throwaway
testbench that drives ``cnr`` directly and is not kept in the repository,
so they cannot be repeated from it. The rows call these the window,
pending, idle and edges runs. Every other decision rests on reading the RTL
only.

.. list-table::
   :header-rows: 1
   :widths: 3 26 9 32 20

   * - No.
     - Finding and case
     - Outcome
     - Fix or reason
     - Covered by
   * - 1
     - Port gates and unit resets were stated three ways. rst_n falls just
       before clk edge 1 and rises just before edge 1', and the source
       offers a beat every cycle.
     - documents fixed
     - ``s_axis_tready`` is gated by u_input's copy and ``m_axis_tvalid``
       by u_output's, and every pixel unit takes a copy. The synchronizer
       output drives only the copies. Handshakes at edges 1 to 3 complete,
       the ports fall just after edge 3, the flops reset at edge 4 and the
       first beat after release moves at edge 4'. The interface (Ports,
       Pixel reset during a transfer) and the specification (Clocks, resets
       and modes, Units) now say so, with the edge table given once in the
       interface.
     - pixel_reset and resync, which fail at d510d82 on their two-edge
       expectation. The edges run: three handshakes after the fall and the
       first at edge 4', at five phases of the fall.
   * - 2
     - The ring reset asserts asynchronously into synchronously reset
       flops. ring_rst_n falls just before ring_clk edge E1 with a commit
       pending and a frame start due.
     - fault fixed in the RTL (commit 84ea1db), documents fixed
     - The stated case does not fail. The shadow's reset is
       ``!rst_n && !commit_request``, from the registered request, so with
       a commit pending the shadow resets one edge after the request fell,
       whichever edge that was. ``ring_out_data`` has no reset, so no
       partly cleared beat leaves. A related case did fail: the pin falls
       within the reset net's skew before E1 while the node takes a commit
       write (captured at E0, nothing pending). The request flop could miss
       the reset at E1 while the shadow's clock gate and data inputs, whose
       reset is then ``!rst_n`` alone, took it in whole or in part, and a
       frame start could load the mix. The ring reset now asserts through
       its synchronizer on a ring_clk edge, so every ring flop takes it at
       the same edge (E3), and the interface gives the ring edges anew.
     - ring_commit for the pending case, which passes at d510d82, and
       ring_reset. An RTL simulation could not show the old fault, since
       its reset net has no delay; with the synchronous assertion there is
       no such net left.
   * - 3
     - Status and count after a ring reset alone contradicted the Reset
       column. Bit 1 clear and a count of 17, then a ring reset, then reads
       of 0x081 and 0x082 in the first cycle after release.
     - documents fixed
     - ``cnr_sync`` has no reset, so the ring side keeps following the
       pixel side and the reads return bit 1 clear and 17. The register map
       now gives bit 1 and the count after each kind of reset, and when a
       change on the pixel side shows.
     - ring_reset, which reads every register after a ring reset and
       expects the pixel side's flag and count. It passes at d510d82.
   * - 4
     - A ring reset while clk is stopped lets a new request meet an old
       acknowledge. Also a frame start just after clk restarts, with the
       old request still in the synchronizer.
     - documents fixed
     - The first case does not fail. The pending bit is
       ``commit_request || ack_seen`` and the acknowledge's synchronizer has
       no reset, so after release every write returns busy until the old
       acknowledge has fallen. The second case holds, so the interface and
       the specification now require clk at 350 MHz or faster while the
       ring reset is asserted (the specification, section Clocks, resets
       and modes, derives the floor) and give what happens otherwise.
     - None. No run stops clk.
   * - 5
     - The shadow's delayed reset might release one edge late. A write in
       the first ring_clk cycle after a ring reset and a read of it on the
       next cycle.
     - does not hold
     - The shadow's reset is ``!rst_n && !commit_request``, delayed only
       while the request is high, and it releases with ``rst_n`` on the
       same edge as the rest of the node. The interface now says so.
     - ring_reset, which writes in the first cycle after release and reads
       every register back. It passes at d510d82.
   * - 6
     - Status bit 1 may lag bit 0. A pixel reset clears the acknowledge and
       sets the flag on one clk edge, and software polls bit 0.
     - documents fixed
     - The two levels cross through separate synchronizers, so they can
       show one ring_clk cycle apart. The RTL was not changed. The
       interface gives the lag and tells software to read the status once
       more before it trusts bit 1.
     - None. Reading of the RTL only.
   * - 7
     - A commit pending through a pixel reset, with a beat with TUSER in
       the first cycle after release.
     - documents fixed
     - The request synchronizer has no reset, so the pixel side sees the
       request throughout, and the reset clears ``commit_ack``. The first
       frame after release takes the commit. The interface gives the
       outcome and an example, and the specification the edges from the
       first beat to the load (F+1 and F+2).
     - None in the repository. The pending run: the beat moved at edge 4',
       the committed set was loaded at edge 6', status bit 1 read 0 and the
       output kept the committed 64-pixel rows.
   * - 8
     - The window in which a commit and a frame start are free had no
       number. The commit beat is captured at ring_clk edge E, and a
       frame's first beat moves on clk near E.
     - documents fixed
     - The request rises at E+1, the edge of the response. The table set
       loads at F+2 and takes the commit if the synchronized request was
       high after F+1. A frame whose first beat moves at or before E+1
       keeps the previous set, one more than three clk periods after E+1
       takes the commit, and either may happen in between. The interface
       gives this as a table.
     - None in the repository. The window run: of 54 frames with F from
       2.8 periods before to 5.8 periods after E+1, the 18 before E+1 kept
       the previous set and the 36 after it took the commit.
   * - 9
     - The pixel reset edge count ignored the synchronizer's uncertainty,
       and no pulse that is always taken was given. rst_n changes within
       the setup and hold window of edge 1.
     - documents fixed
     - Every step moves one edge later when the first flop resolves late.
       A low pulse of two clk periods or more is always taken, one that
       spans no clk edge is missed, and one taken at a single edge resets
       every pixel flop. The interface gives all three.
     - pixel_reset and resync (failing, see row 1). The edges run: a pulse
       of 0.6 periods was missed without an edge and taken across one. An
       RTL simulation cannot show the late resolution.
   * - 10
     - The output withdraws TVALID at a pixel reset. The sink holds
       ``m_axis_tready`` low with a beat waiting, and rst_n falls.
     - documents fixed
     - ``m_axis_tvalid`` is ``port_valid`` AND u_output's copy, so it falls
       just after edge 3 without a transfer. The interface names
       ``rst_n`` as the reset of both streams and this as the one exception
       to a source holding its beat. The integration notes, section
       Streams, state what tone mapping must accept when it is not reset
       with the block.
     - None. pixel_reset and resync check that no output beat moves during
       the reset, not what the sink sees.
   * - 11
     - The Gray count jumps at a pixel reset, and its bus skew was not
       bounded. The count is 90 when a pixel reset clears it during a read.
     - documents fixed
     - The clear changes several Gray bits on one clk edge, so the one read
       captured at the second ring_clk edge after it may return any value.
       The constraints already bound every crossing to one clk period
       (``constraints/cnr_interfaces.sdc``), which is one step of the
       count. The interface and the specification now state both.
     - None for the read across the clear. resync reads the count after a
       pixel reset, outside that cycle.
   * - 12
     - Idle was not defined for discarded beats. A frame's last beat is
       lost, the frame ends on the next frame's first beat, and the rest of
       that frame is discarded.
     - documents fixed
     - The scheduler counts idle cycles from ``pixel_valid``, which a
       discarded beat never raises, so discarded beats count as idle. Both
       documents now say so.
     - None in the repository. The idle run: a 64 x 32 frame ended that way
       left its last output beat 1,770 cycles after the ending beat, both
       with 6,000 discarded beats following and with the source stopped.
   * - 13
     - At power-up the stream ports are unknown until the third clk edge.
       rst_n is low as clk starts, and a neighbour is out of reset.
     - documents fixed
     - The copies are unknown until edge 3, so the two gated ports are too.
       The integration notes, section Streams, now require the color stage
       to keep its valid and tone mapping its ready low until that edge
       has passed, or both to be held in reset.
     - None. The four-state reset simulation (``make check-reset-sim``)
       starts its check after reset.
   * - 14
     - Status bit 1 describes new frames, not the output. Frames F0 and F1
       run on reset values and F2 takes a commit.
     - documents fixed
     - Bit 1 clears at F2's frame start, while F1 still leaves the output
       for about 24 rows. The interface now says that bit 1 describes the
       frames that start and gives the lag to the output.
     - None. Reading of the RTL only.
   * - 15
     - The coarse-row memory departs from the customer's list, and its
       Peak use was not the peak.
     - documents fixed
     - The specification's section Memories names the departure, cites
       the architecture plan's section Memories for the allowance, and
       gives the peak as the larger of the cycle model (160 level-1 words,
       mixed stream) and the RTL (50 level-2 words, commits run), with why
       the memory cannot overflow. The README and the integration notes
       are not changed here and do not yet list the departure.
     - The pipeline occupancy runs (workload, commits, min_geometry), with
       the figures of c7f8a6b again at d510d82.
   * - 16
     - The budget of the clock-gate branch and of the gate enables was not
       derived. The slowest ICG, at 250 ps, on the far side of the die.
     - open
     - The section Floorplan and clocking is not edited here. The review's
       figures agree with the specification: 350 - 250 = 100 ps for the
       branch to the slowest ICG, and 941 - 250 - 28 = 663 ps for an
       enable, less the ICG's setup. The first full pass already misses the
       caps at 368.8 ps and 117.2 ps (signoff/pending, clock_tree).
     - ``make check-clock-tree``, which fails at the first full pass.
   * - 17
     - The early SRAM clock was derived with figures from two corners. An
       SRAM input hold check at FF and a flop-to-SRAM setup check at SS.
     - open
     - The section Floorplan and clocking is not edited here. The 10%
       derate on the SRAMs comes from the constraints, which give the
       fakeram macros twice the 5% derate because they have a typical view
       only. How early the SRAM clock is at each corner against the hold
       shortfall there, and the skew left to the register tree, are not
       derived yet.
     - Sign-off hold at SS and FF, which fails at the first full pass on
       scan inputs, not on SRAM inputs.
   * - 18
     - The count of reset copies did not match the units. Match each copy
       to the flops it drives.
     - documents fixed
     - u_table_reset has 16 copies, the first also resetting the table
       set's control, and u_unit_reset has nine, one for each other pixel
       unit. The specification's section Clocks, resets and modes now
       lists every copy with what it resets, the two port gates included.
     - None. Reading of ``rtl/cnr.sv`` and ``rtl/cnr_table_set.sv``.

Second review of the architecture changes
-----------------------------------------

The architecture as it stood after the first review of the changes was
reviewed again, independently of the work that made it. The review read the
requirements, the plan, the specification and the interface specification of
commit 5894539, and this document only for its format and the findings
already made. It did not read the RTL, the testbenches, the models, the
flow, the run records, the pixel pipeline micro-architecture or the
integration notes, and it ran nothing. It worked concrete cases by hand and
reported seven findings: 2 faults, 2 ambiguities and 3 remarks, by its own
count. The numbers below are the review's own. It also worked luma row 8k+6
at W = 512 and 64, a waiting word about to be overwritten, a wide frame
draining behind a narrow one, the framing outcomes, each reset alone at the
ports and the 300 MHz condition of a ring reset, and found no fault in them.

Each finding was then decided against the RTL of main at commit 5894539,
which is the RTL of 84ea1db and was not changed, because it is frozen for
the layout in progress. Where the documents misstated or left open what the
RTL does they were corrected, and where the RTL breaks a requirement the
fault is left open. The testbench of the commit that added the run
source_pause was built with ``verilator --binary --timing -O3`` from the
files of design.json and ``tests/unit/pipeline_kit_models.sv``, and every
run took ``+period_ns=0.941``. The twelve runs of the sign-off list pass on
it with the held cycles of tb/README.rst's table at 4a22dd8, and so does
source_pause. The new ring cases are those of the ring unit testbench, which
passes in ``sh tests/unit/run_ring_input.sh``, and its ``--faults`` form
passes as well. The runs on faulty copies of the RTL are recorded in
tb/README.rst and tests/cases/README.rst.

.. list-table::
   :header-rows: 1
   :widths: 3 24 9 40 20

   * - No.
     - Finding and case
     - Outcome
     - Decision
     - Covered by
   * - 1
     - No bound on the input hold on mixed geometries. Frames of 512 x 32
       and 64 x 32 in turn, sink always ready, run at about 620 pixels per
       kcycle, and the interface gave held cycles for one sequence only.
     - documents corrected (remark)
     - By its hold conditions (read in cnr_delay and cnr_decimator, not
       checked by a run), the RTL holds the input only while an earlier
       frame is still in the block: in the last beats of a frame until the
       frame before it has left the output (the table copy hold), and inside
       a frame while an earlier frame of another width fills the luma delay,
       the chroma buffer or the waiting words. The requirement's workload is
       one geometry, where the input is never held, so the rate on
       alternating frames breaks no requirement. The interface, section
       Pixel stream, now gives both holds, that neither needs further input
       to end, and the figures of the alternating stream. It does not take
       up the review's rule that frames with more beats than the lag before
       them run at one pixel a cycle, because the holds inside a narrower
       frame do not depend on its height and no run has shown the rule.
     - ``sh tests/unit/run_alternating_holds.sh``, new: four pairs of 512 x
       32 and 64 x 32 frames, bit-exact, input held 44,416 cycles on the RTL
       for 73,728 beats (at most 624 per kcycle), 45,696 cycles and 617 per
       kcycle in the cycle model. It fails on a copy patched with
       no_frame_start_hold. The workload run holds 0 cycles.
   * - 2
     - A source pause early in a frame keeps the last 16 rows of the frame
       before. Frames of 512 x 512, the source stops after row 2 of frame
       N+1 for 20,000 cycles, and the output of N stops at its row 496.
     - documents corrected (ambiguity)
     - The RTL takes the second reading. The stream sequencers let the
       records go alone only while the next frame has not started
       (``frame_wait`` in cnr_stream_sequencer), so once it has they wait
       for its passes. No beat is lost or reordered, and no requirement asks
       the output to drain during a pause inside a frame. The interface,
       section Pixel stream, no longer says that the output needs no further
       input. It gives the two stops, at the start of row H-16 until luma
       row 6 of the next frame has arrived and at row H-8 until its row 14,
       and the specification, section Frame end and deadline order, points
       to it.
     - ``+test=source_pause``, new and outside the sign-off list: pauses
       from rows 3 and 8 of 512 x 32 frames leave the frame before at
       exactly 8,192 and 12,288 of its 16,384 beats. On a copy whose records
       go alone in a started frame it fails with 16,384.
   * - 3
     - The mismatch count cannot show a dropped frame. A frame whose first
       beat lost TUSER is discarded whole and counts nothing, and a beat
       lost in row 0 of a 512 x 4096 frame adds 8,192, 0 modulo 256.
     - documents corrected (remark), status bit left open
     - The RTL counts only beats taken into a frame (``take`` in cnr_input),
       modulo 256, as the specification says, and both cases come out as the
       review worked them. The plan asks for mismatches to be counted, which
       the RTL does, not for lost frames to be shown. A sticky status bit or
       a saturating count needs an RTL change and is left for the next one.
       The interface, section Framing flags against the geometry, now gives
       both cases, the count of ``2(H - y)`` for a beat lost in row ``y``,
       and that lost frames are seen by counting frames on the two streams.
     - The framing run (a frame without TUSER discarded whole, count 5) and
       the resync run (a beat lost in row 10 of a 32-row frame adds 44). No
       run shows the count wrapping to the same value.
   * - 4
     - A ring reset taken at a single edge clears a pending commit but
       leaves the shadow. ``ring_rst_n`` low for 12 ns around one ring_clk
       edge with a commit pending.
     - documents corrected (fault)
     - The case holds in the RTL. The shadow's reset is ``!rst_n &&
       !commit_request``, so when the node takes the reset at one edge with
       the request still high, the request is cleared and the shadow is
       never reset. The documents allowed such a pulse, since two periods
       were said to be always taken. The interface, the specification and
       the integration notes now require ``ring_rst_n`` low for three
       ring_clk periods, which reaches the node at two edges even when both
       ends fall within a setup and hold window, and the interface gives
       what a shorter pulse does. The stretched node reset of the review's
       other fix needs an RTL change and was not made.
     - Ring unit testbench, new case: a pulse across one edge clears the
       request at E3, the shadow keeps the committed set, status bit 0 and
       every table register read accordingly, and a three-period pulse then
       returns the shadow. ``run_ring_input.sh --faults`` fails it on
       early_shadow_reset.
   * - 5
     - The two resets are not ordered. At power-on ``rst_n`` released at 10
       ns and ``ring_rst_n`` at 200 ns, and the first frame loads the shadow
       while the request synchronizer still shows the request flop's
       power-up value.
     - documents corrected (fault)
     - The case holds in the RTL. ``commit_request`` has only a synchronous
       reset and the table set's synchronizer of it has none, so a frame
       that starts before the ring reset has reached the node can take an
       unknown shadow as a commit. The integration notes, section Resets,
       now require ``rst_n`` at power-on to stay low until ``ring_rst_n``
       has been low for four ring_clk periods (40 ns), which covers E3, or
       E4 after a late resolution, and the crossing. The interface gives the outcome in
       either order, and its register map names the order for the power-on
       row. The review's milder case, with ``rst_n`` released first and a
       commit pending, is a pixel reset alone followed by a ring reset
       alone, and the interface now gives it.
     - Ring unit testbench, two new cases: ``rst_n`` released two clk
       periods after the fall takes the commit and clears status bit 1, and
       released 40 ns after it runs on reset values with bit 1 set. The
       four-state reset simulation (``scripts/reset_sim_tb.v``) releases
       ``rst_n`` 40.2 ns after both pins fall, which keeps the order, since
       on this RTL the ring reset reaches the node at 25 ns there. It passed
       on the first full pass, whose RTL still asserted the ring reset with
       the pin, and no run record has it on this RTL. No run shows the unknown
       power-up value, since the Verilator testbenches have two states.
   * - 6
     - The skew budget cannot meet the 80 ps cap, and the third pass's
       figure leaves out the gated flops. Parts with upper bounds only, and
       gated flops taken at 213 to 244 ps against registers up to 338.9 ps.
     - fault left open, documents corrected
     - The budget point holds. The section Clock tree now takes the window
       as 270 to 350 ps at SS and gives each part a lower bound, 100 ps for
       the root and at least 170 ps below it on either branch. The second
       point does not. The gate branch figures of the table (a copy and up
       to 15 ps of wire) are the second pass's. On the third pass the tree
       builder built each copy's net, with as much as two buffer levels
       below it, and the 18,965 register clock pins of its figure (249.9 to
       338.9 ps) include the gated flops, which form the late tail (run
       record Third pass). The worked skew of 94.9 to 125.9 ps and the hold
       of 133.9 ps rest on the other reading. The six SRAM pins were left
       out of that figure, and their arrival on the third pass is not
       measured yet. The tree misses the cap at 89.0 ps over the registers,
       with the earliest 20.1 ps below the window, so the fault stays open.
     - ``make check-clock-tree``, which fails on the first full pass (117.2
       ps routed). signoff/pending, clock_tree. No new run.
   * - 7
     - The SRAM clock is stated two ways. The specification takes it from
       the leaf buffer's output, and finding 11's status from one buffer
       ahead.
     - documents corrected (ambiguity)
     - The flow connects each SRAM clock pin to the output of its nearest
       leaf buffer of the register tree (``flow/clock_tree_sinks.tcl``, with
       the early form turned off in ``flow/cts_finish.tcl``), as the
       specification says. Finding 11's status gave the early form of the
       clock-tree trials and the first full pass, and now gives the leaf
       connection from the second full pass on. The hold allowance of about
       three buffers on each of the 1,212 inputs is that of the leaf form,
       and the specification now says that the SRAM pins share the window of
       the flops on their leaf. No setup time into the SRAMs is derived
       here.
     - Third pass at global routing: 31 of the chroma buffer SRAM's write
       data inputs still short of hold by about 20 to 25 ps after the tree's
       repair (run record Third pass), left to the ECO stage.
