Sydney-CNR integration notes
============================

``cnr`` is one flat ASAP7 macro that removes chroma noise from the 4:2:0
pixel stream between the color stage (west) and tone mapping (east), which
share its pixel clock. The ISP has two pipes and places the block once in
each, from the same views. The two copies are identical and are told apart
only by their place on the register ring.

Ports and registers are specified in the interface specification, and the
floorplan is derived in the specification's section Floorplan and clocking.

Outline and pins
----------------

The outline is a rectangle of 352.62 x 176.31 um, twice as wide as it is
tall, sized from the synthesis at RTL freeze (commit 26f8f5a) at 52%
utilization with scan and SRAM hold cells allowed for (see the
specification's section Outline), and fixed since. The six SRAMs stand along
the south edge, so the south edge has no pins.

======= ===== ===================================================================
Edge    Pins  Ports
======= ===== ===================================================================
west    36    s_axis_tvalid, s_axis_tready, s_axis_tdata (32), s_axis_tuser,
              s_axis_tlast, in the upper part of the edge
east    36    m_axis_tvalid, m_axis_tready, m_axis_tdata (32), m_axis_tuser,
              m_axis_tlast
north   90    clk (near the centre), rst_n, ring_clk, ring_rst_n,
              ring_in_valid, ring_in_data (32), ring_out_valid,
              ring_out_data (32), scan_en, scan_mode, scan_in (9),
              scan_out (9)
south   0
======= ===== ===================================================================

Pin positions and layers are those of the LEF. Every port is registered
inside the block, next to its pins. ``s_axis_tready`` and ``m_axis_tvalid``
are each the AND of a register and the registered copy of the pixel reset
that resets the unit behind the port (u_input and u_output).

Clocks and budgets
------------------

================ ============= ============= =====================================
Clock            func          shift         Notes
================ ============= ============= =====================================
clk              941 ps        10 ns         also clocks both stream neighbours
ring_clk         10 ns         10 ns         asynchronous to clk
================ ============= ============= =====================================

Uncertainty is 28 ps for setup and 8 ps for hold on both clocks in both
modes, with 5% on-chip variation. Setup is closed at SS (0.63 V, 100 C), and
hold at SS and FF.

The port budgets below are the time that the outside path may use. They
count from the mean clock arrival at the block's port registers, so they
hold only when the top level balances the clock of the block against that of
its neighbours (see `Clock insertion delay and skew`_). Each ready signal
takes the budget of its own stream. The minimum delay is 0 on every port.

=================== ========== ========= =========================================
Ports               Direction  Budget    Left inside the block at 941 ps
=================== ========== ========= =========================================
s_axis_* inputs     in         380 ps    533 ps, less the setup time
s_axis_tready       out        380 ps    533 ps
m_axis_* outputs    out        420 ps    493 ps
m_axis_tready       in         420 ps    493 ps, less the setup time
ring_in_*           in         5 ns      5 ns of the 10 ns ring_clk period
ring_out_*          out        5 ns      5 ns
=================== ========== ========= =========================================

The inside figures are the period less the budget and the 28 ps of setup
uncertainty (941 - 380 - 28 = 533 ps). Because every port is registered,
the block needs much less than that, and the extracted timing summary gives
the actual figures.

Resets
------

Each clock domain has its own reset, asserted low, and each may be used
alone. Each passes a two-flop synchronizer of its own clock, and every other
flop is reset synchronously, so a domain's clock must run while its reset is
asserted. ``rst_n`` also passes a third stage of registered copies. It
asserts and releases on the third rising edge of ``clk`` after the pin
changes, or the fourth when the pin changes close to the first, so that
``s_axis_tready`` and ``m_axis_tvalid`` change only after a clock edge and
the neighbours never sample them in transition. A low pulse on ``rst_n`` of
two clk periods or more is always taken. ``ring_rst_n`` passes a two-flop
synchronizer without a bypass of the assertion, so the ring node takes it at
the third rising edge of ``ring_clk`` after the pin falls and leaves it at
the second after the pin rises. A low pulse on ``ring_rst_n`` must last
three ring_clk periods or more (30 ns in func mode). A shorter one can
reach the node at a single edge, and with a commit pending it then clears
the commit but leaves the shadow on the committed values.

At power-on ``rst_n`` must stay low until ``ring_rst_n`` has been low for
four ring_clk periods (40 ns in func mode), with both clocks running. The
commit request is unknown at power-up until the ring reset reaches it, and
the pixel side samples it through a synchronizer without a reset, so a
frame that starts earlier can load the unknown shadow as a commit. The
reset generator of the top level can meet this by releasing ``rst_n`` no
earlier than ``ring_rst_n``, with both held low for 40 ns. When both resets
are asserted together later, the order is free. Released the other way
round with a commit pending, the first frame then takes the commit as after
a pixel reset alone. The interface specification, sections Ring reset
during a transfer and Both resets together, gives the outcomes.

* ``rst_n`` empties the pixel pipeline, the delay pointers and the schedule,
  returns both pixel-side table copies to their reset values and sets status
  bit 1 on the ring. No stream handshake completes while it is asserted, and
  it is the reset of both streams (see `Streams`_). Recovery is a pixel
  reset followed by a commit.
* ``ring_rst_n`` returns the shadow tables to their reset values, clears a
  pending commit and drops ring beats while it is asserted. The pixel side
  keeps its tables and its frames. ``clk`` must run at 350 MHz or faster
  while ``ring_rst_n`` is asserted (the floor of the specification, section
  Clocks, resets and modes). If ``clk`` stops during a ring reset, a frame
  that starts just before it stops or just after it runs again can take the
  shadow's reset values as a commit.

In scan mode the synchronizers are bypassed and the resets come straight
from the pins. The interface specification gives the outcome of each reset
in mid-traffic.

Streams
-------

Both streams follow AXI4-Stream on ``clk`` and take ``rst_n`` as their
reset. At a pixel reset ``m_axis_tvalid`` falls just after the third clk
edge even when a beat is waiting for ``m_axis_tready``, and the output frame
in progress stops without its remaining beats and without TLAST on its last
row. The next frame starts with TUSER. A neighbour that is reset together
with ``cnr`` sees nothing unusual. Tone mapping, when it is not reset with
``cnr``, must accept a withdrawn TVALID at a pixel reset of ``cnr`` and drop
the cut frame. ``s_axis_tready`` may fall at any time, as the protocol
allows.

At power-up the synchronizer, the copies and the registers behind the two
gated ports are unknown until the reset has reached them. With ``rst_n`` low
and ``clk`` running, ``s_axis_tready`` and ``m_axis_tvalid`` are low from
just after the third rising edge of ``clk``, and unknown before it. Until
that third edge has passed, the color stage must keep ``s_axis_tvalid`` low
and tone mapping must keep ``m_axis_tready`` low, or both must be held in
reset, so that neither sees a transfer.

Modes and case analysis
-----------------------

======= ==================================== =================================
Mode    Case analysis                        Use
======= ==================================== =================================
func    scan_en = 0, scan_mode = 0           normal operation
shift   scan_en = 1, scan_mode = 1           scan shift at 100 MHz
======= ==================================== =================================

In functional use both scan inputs are tied to 0 or driven low by the chip's
test controller. There are nine scan chains. Chains 0 to 7 are clocked by
clk and chain 8 by ring_clk. Each chain runs from ``scan_in[i]`` to
``scan_out[i]``. The placement stage stitches them by location: the 18,963
clk flops are cut into eight chains of 2,370 or 2,371 flops, and chain 8
holds the 1,082 ring_clk flops, 20,045 in all (FLW-0922 in the placement
log; make check-scan-shift shifts through every one). The reset
synchronizers are not on any chain.

Register ring between the two copies
------------------------------------

The ring is a daisy chain on ``ring_clk``. The ring master's output goes to
``ring_in_*`` of the first copy, the first copy's ``ring_out_*`` goes to
``ring_in_*`` of the second, and the second copy's ``ring_out_*`` returns
to the master. There is no back-pressure and no strap. A request is taken by
the copy at which its hop count reaches zero, as the specification's section
Register ring defines.

======================= ============= =====================================
Request hop count       Taken by      Round trip through the block copies
======================= ============= =====================================
0                       first copy    4 ring_clk cycles
1                       second copy   4 ring_clk cycles
2 or 3                  no copy       4 ring_clk cycles, response bit clear
======================= ============= =====================================

Each copy delays every beat by two ring_clk edges, so the round trip through
both is four cycles plus the top level's own wiring and registers. With pipe
0's copy placed first, hop count 0 addresses pipe 0 and hop count 1 pipe 1.
A response has its response bit set and passes the other copy unchanged.
The link from one copy's ``ring_out_*`` to the other's ``ring_in_*`` is a
register-to-register path on ring_clk. The two 5 ns budgets together make
up the period, so the top level times that link with its wire delay and the
ring_clk skew between the two copies.

Clock insertion delay and skew
------------------------------

One clock tree on clk reaches every flop and the clock pins of the six
SRAMs. The specification caps its insertion delay from the clk pin at
350 ps at SS and its skew at 80 ps; the current layout misses both
(401.4 ps and 185.2 ps, table under `Figures`_). The top level balances
this delay against both neighbours on the same stream, so that the port
budgets above hold at both ends. The measured figures come from the
clock-tree run and go into the table under `Figures`_. The Liberty models carry the insertion delay as clock
tree path arcs, and in their clock-to-output, setup and hold arcs.

Power
-----

The power pins, VDD and VSS, are on M9, which the top level feeds. M8 and M9
carry power, and signals are routed on M1 to M7 only. Top-level signals
should therefore not be routed across the block. Inside, the grid has M1 and
M2 rails, straps on M5 and M6 that also reach the M4 power pins of the SRAMs,
and straps on M7, M8 and M9.

The static IR drop is limited to 3% per rail, and the limit is shared
between the levels, because the block's drop from its M9 pins adds to the
top level's drop to those pins. On the layout of 0f9a33b (``make
signoff`` on a clean clone at ffe9b99), with sign-off's workload at TT
(102.6 mW), the block's own drop was 0.53% on VDD (3.7 mV) and 0.57% on
VSS (4.0 mV) by sign-off's ir check, which leaves the top about 2.43% to
the pins of each copy (specification, section Power grid). The release run
read 0.65% and 0.47% with the grid's M1 to M2 cuts at their least
spacing. For the IR
analysis the SRAMs are taken at the following figures, which are
estimates from abstract, typical-only models, not characterized values. Their timing comes from the same typical-only models,
derated by 10% at every corner.

=================== ====== ============ ==========
Macro               Count  Each         Total
=================== ====== ============ ==========
fakeram7_256x256    3      3.0 mW       9.0 mW
fakeram_256x128     3      1.8 mW       5.4 mW
all SRAMs           6                   14.4 mW
=================== ====== ============ ==========

The power of the standard cells comes from the activity of the testbench's
workload run on the final netlist.

Macros and placing two copies
-----------------------------

The block holds three fakeram7_256x256 (the luma delay banks and the level-0
window) and three fakeram_256x128 (the chroma buffer, the coarse window and
the coarse rows). The coarse rows were planned as a 256x64, and the plan
allowed a larger memory where the cycle model showed it overflowing. With
64-bit words the coarse rows need 354 words at a width of 512, so
u_coarse_rows is a 256x128 (specification, section Memories).

The two copies of ``cnr`` are placed side by side, one per pixel pipe, each
with its stream pins facing its own neighbours. A mirrored copy (MY) keeps
its pins on their layers and its tracks on the top's grid if it is placed
with place_macro at a legal origin. The ring daisy chain runs from the
first copy's north-edge ring pins to the second's. Hold inside a block reads
a few ps worse in flat timing of a top than in the block alone. The flow
repairs hold with a margin of 20 ps on its estimates before routing, and the
ECO stage with 6 ps on the routed and extracted wires at SS, TT and FF, which leaves the
worst endpoint at +6.1 ps at FF by sign-off, and the ring inputs at +4.8 ps
at FF in shift mode and the s_axis inputs at +7.7 ps at FF by the timing
summary (run record Layout of 0f9a33b, sign-off and timing summary). A top that reads more than that in flat
timing has to repair it at the block's ports. Flat timing of a top over both
copies has not been run.

Hand-off views
--------------

``make views`` builds the views after ``make finish``, and ``make -j 2
do-views`` builds them from the database already in the flow's work folder,
without running the flow again. They are written to ``build/flow/views``.
Each session reads the routed database on one thread, and the first line of
every view that a session writes names that database with its checksum
(``VIEWS_ORIGIN`` adds the run that made it). The LEF, the Liberty models
and the timing summary are also kept in ``views/``. Sign-off's ``rebuilt``
check compares these copies with the built ones, so ``make signoff`` writes
the views before its steps, and ``make keep-views`` copies them after a run
that changed them.

=============== ======= ================================= ==========================================
File            Kept    Contents                          Made by
=============== ======= ================================= ==========================================
cnr.gds         no      the routed layout, with the       copy of the flow's 6_final.gds
                        SRAMs' own layouts
cnr.lef         views/  outline, 162 signal pins (M4 on   write_abstract_lef -bloat_occupied_layers,
                        the west and east edges, M5 on    less the obstruction on M9
                        the north edge), VDD and VSS on
                        M9, obstructions
cnr.v           no      the scan-inserted final netlist,  write_verilog, with the physical-only
                        139,222 instances with the six    cells (216,472 fill, tap and decap) left
                        SRAMs                             out
cnr_slow.spef,  no      parasitics of the routed layout   copy of the flow's 6_final.spef (OpenRCX
cnr_fast.spef                                             with the platform's rules)
cnr_func.sdc,   no      flat constraints of each mode     write_sdc after the mode's SDC is read as
cnr_shift.sdc                                             sign-off reads it
cnr_ss.lib,     views/  max timing model of the func      write_timing_model, one session a corner,
cnr_ff.lib              mode, for setup                   with the clock-to-output tables moved to
                                                          the block's latest arrivals
cnr_ss_min.lib, views/  min timing model of the func      the same session, the max model with the
cnr_ff_min.lib          mode, for hold                    clock-to-output tables moved to the
                                                          earliest arrivals
cnr_timing.txt  views/  timing summary of both modes at   one session for each mode and corner
                        SS and FF
=============== ======= ================================= ==========================================

The kit has one set of extraction rules, so an extraction at slow RC and one
at fast RC are the same file. ``cnr_fast.spef`` is a link to
``cnr_slow.spef``, so that a top's scripts can name one file for each corner.

The SDC files are flat. The project's constraints source the port budgets'
procedures from the sign-off installation, and each budget counts from the
port register whose clock arrival is nearest the mean, which those
procedures pick on the layout. The flat file names that register's clock pin with
``-reference_pin`` and needs no other file. It is written with both corners
loaded, so the register is the one nearest the mean at both. Times are in ps
and capacitances in fF.

In shift mode the flat SDC holds ``scan_en`` at 1. OpenSTA passes no rising
edge through an ICG whose SE pin is held at 1, and on this layout 4,410
register clock pins behind the clock gates then have no clock arrival. A top
that times shift mode on ``cnr.v`` should hold ``scan_en`` at the scan flops'
SE pins and leave the gates' SE pins free, as the timing summary does.

The LEF obstructs every layer that the block uses, M1 to M8 and the
threshold-voltage layers, over the bounding box of the block's own shapes.
On this floorplan that leaves a strip of about 0.1 um free along the south
edge, where the block has nothing. M9 holds only the VDD and VSS straps,
which are the power pins, so it has no obstruction and the top's M9 straps
join them on M9. M8 keeps its obstruction, because the block's own M8
straps are not pins.

Liberty models
~~~~~~~~~~~~~~

Each model is written in a session that loads only its own corner's
Liberty. With both corners loaded, the fast model took the slow corner's
clock-to-output, which would hide hold misses at the top. The sessions read
the flat func SDC without the driving cell on ``clk`` and ``ring_clk``,
because the model would count that cell into every arc, while the top drives
the clock pins from its own tree. The models cover the func mode only, with
``scan_en`` and ``scan_mode`` held at 0. The shift mode is timed at the top
on ``cnr.v`` with the SPEF and ``cnr_shift.sdc``.

The models are nominal. write_timing_model leaves the OCV derates out: a
model written with the block's 5% derates and the SRAMs' 10% in the session
came out the same as one written without them, and the read-back below
matches every input to the block's timing without derates. Each model holds:

* the insertion of ``clk`` and ``ring_clk`` as minimum and maximum clock tree
  path arcs (``clk`` 224.4 and 340.9 ps rising at SS, 139.2 and 236.7 ps at
  FF),
* a scalar setup and hold arc on each timed input (the data inputs keep their
  BUFx4 driver, which sets the slew behind these arcs),
* a clock-to-output table over the load on each timed output, which reads
  the block's own arrival at the 4 fF of the SDC (see below),
* no arc on ``s_axis_tdata[31:30]`` and ``m_axis_tdata[31:30]``, which are
  unread and constant,
* a setup arc alone on ``rst_n`` and ``ring_rst_n``, although the block
  bounds these asynchronous inputs by a maximum delay of one period instead,
  so the read-back compares only their arcs,
* VDD and VSS as inputs without arcs, and an area of 32,264 um2, which is
  that of the cells and macros, not of the outline.

Each corner has two models, which differ only in their clock-to-output
tables. In the max model (``cnr_ss.lib``, ``cnr_ff.lib``) they come from
each output's latest path and serve setup. In the min model
(``cnr_ss_min.lib``, ``cnr_ff_min.lib``) they come from the earliest path
and serve hold. The input arcs, the clock tree path arcs and the output
transition tables are the same in both, so the min model keeps the
transitions of the latest path. On ``s_axis_tready`` the two differ most,
by 240 to 259 ps at SS, because its latest path starts at the pixel reset
synchronizer and its earliest at ``u_input.ready``.

The clock-to-output tables are not the ones that write_timing_model writes.
It builds each table from the port's latest arrival, which already holds the
4 fF that the SDC puts on the port, and adds the output driver's delay at the
table's load less its delay at the port net's own wire, so the load is
counted twice and the tables read late by the driver's delay for 4 fF (3 to
6 ps at FF, 6 to 12 ps at SS, 12.0 ps on ``m_axis_tdata[0]`` at SS, which a
BUFx2 drives). Each session therefore moves every table, rise and fall, so
that it reads the block's own arrival at 4 fF plus the model's pin
capacitance (the port net's wire), the latest for the max model and the
earliest for the min model. The slope over the load stays the driver's. A top
that loads a port with much more than 4 fF reads it a little early, because
the slope leaves out the port wire's resistance. At 11.28 fF on the SS
models, ``m_axis_tdata[0]`` and ``s_axis_tready`` read 0.3 to 0.4 ps early,
and ``ring_out_valid``, whose port net has 4.5 fF of wire, 1.2 to 1.6 ps.

A top reads both models of a corner into that corner, the max model with
``-max`` and the min model with ``-min``, and times each corner in a
session of its own. In OpenSTA, at SS::

    read_liberty -max cnr_ss.lib
    read_liberty -min cnr_ss_min.lib

and at FF the same with ``cnr_ff.lib`` and ``cnr_ff_min.lib``. A top that
reads the max model alone times hold at the outputs on the latest paths,
which reads up to 257 ps too good (``s_axis_tready`` at SS).

A top must time the models with its clocks propagated. With ideal clocks
OpenSTA takes the clock tree path out of every arc, so that the
clock-to-output of ``m_axis_tvalid`` reads 282.5 ps instead of 623.5 ps at
SS without a load.

Each port budget counts from the clock arrival at a reference register
inside the block, which the models leave inside. The reference lines of the
timing summary give that arrival as the models see it. At the top an
input's external delay is the budget plus the arrival (the late one for
setup, the early one for hold), and an output's is the budget less it. For
``m_axis_tready`` at SS, for example, the top sets 420 + 275.2 = 695.2 ps for
setup and 263.4 ps for hold against the ``cnr`` clock pin.

Because the models are nominal, their port slacks read better than
sign-off's by the share of OCV in each path, 4 to 47 ps at SS (the summary's
Setup and Hold columns against Setup n and Hold n). Port timing at the top
should therefore be signed off flat, on ``cnr.v`` with the SPEF and the flat
SDC, and the models serve for planning with those differences as margin.

Timing summary
~~~~~~~~~~~~~~

``cnr_timing.txt`` gives, for each mode at SS and at FF, the worst setup and
hold slack with its total, the number of failing endpoints and the worst
endpoint, and the worst setup and hold slack of each port group against its
budget, the number of ports timed and the reference arrivals. Port slack is
given twice, once as sign-off takes it (OCV derates on, every port driven by
BUFx4 and loaded with 4 fF) and once nominal with the clock ports undriven,
as the models see it. The insertion delay and skew of ``clk`` and
``ring_clk`` are taken over every register and SRAM clock pin without the
derates, with the clock ports driven, as the clock tree limits are measured.
The parasitics are the flow's extraction, which sign-off repeats, so its
figures can differ by a few ps from sign-off's.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` reads ``cnr.lef`` and each corner's pair of models into
a top that holds one ``cnr`` and nothing else
(``tests/cases/views_top/cnr_top.v``), with the kit's technology and cell
LEFs, the max model with ``-max`` and the min model with ``-min``. It first
checks that the min model is the max model with only the clock-to-output
values changed. It sets the budgets as above, reports each model arc and a
port-to-register check of one port of each group, and holds every port group
to the func lines of the summary at the model's corner: the arcs against the
ports that the block times, each output's min arc no later than its max arc,
and the worst setup slack through the max model and the worst hold slack
through the min model against the nominal ones within 1 ps.

``make check-views-bad`` reads two bad models at SS. A copy of ``cnr_ss.lib``
without the setup arc of ``s_axis_tvalid`` fails on ``s_axis_in/setup_arcs``
(32 arcs for 33 timed ports) and on ``model/min_pairing``. A copy of
``cnr_ss_min.lib`` whose clock-to-output arc on ``s_axis_tready`` is 30 ps
late fails on ``s_axis_tready/hold_slack`` alone, and setup on that port
still passes.

On the views of the first full pass, written with the scripts of commit
b6820e9 (runs/views_26f8f5a.rst), the LEF reads as a block of 352.62 x
176.31 um with the model's 162 signal pins, power on M9 alone and no
obstruction on M9. Every group has one arc for each port that the block
times (78 setup, 76 hold, and 76 clock-to-output arcs in each model), and
every group's setup and hold slack at the top equals the block's nominal one
within 0.1 ps at SS and FF, so the read-back passes at both corners. Before
the tables were moved and the min models added, the outputs failed ten items
at each corner, setup by up to 10.8 ps and hold by up to 257.3 ps. The views of the fourth pass were read back the same way in its ``make
signoff`` (check-views at 3b0186d) and passed at SS and FF, and so did those
of the seventh pass (check-views in ``make signoff`` at a76ef7b), those
of the layout of 41768c6 (at a68d379), and those of the layout of
0f9a33b, which views/ now holds (check-views in ``make signoff`` at
ffe9b99).

Figures
-------

The table gives each figure that the integrator needs, the run that measures
it and what has been measured. The figures are those of the run record
Layout of 0f9a33b (``make signoff`` on a clean clone at ffe9b99, RTL of
0f9a33b, ECO stage on; final database 6_final.odb, sha256
1f94d133d96aaf1e), routed and extracted, where no other run is named. The
clk insertion delay and skew miss their caps, so the top should balance
its tree to the insertion delays below and take the block's skew as
measured, not as specified.

========================= ================ ================ ==========================
Figure                    Target           Measured by      Measured
========================= ================ ================ ==========================
die                       2:1              floorplan at RTL 352.62 x 176.31 um
                                           freeze           (62,170 um2), fixed
cells                     about 50,000     synthesis,       133,768 synthesized,
                          placed           routed database  151,875 placed
utilization               52% at start     floorplan        52.3%
clk insertion delay at SS 350 ps at most   check-clock-tree 401.4 ps, missed
clk skew at SS            80 ps at most    check-clock-tree 185.2 ps, missed
setup slack at SS         0 or more        sign-off slack   +17.0 ps
hold slack at every       0 or more        sign-off slack   no failing endpoint;
corner                                                      +6.1 ps at FF
power at TT, workload     no limit         sign-off power   102.6 mW
static IR drop            3% per rail at   sign-off ir      0.53% VDD, 0.57% VSS
                          most, shared
                          with the top
SLVT share of cells       32% at most      check-floorplan  8.0% (12,158 of 151,875)
sustained input rate      1000 pixels per  workload run     1000
                          1000 cycles
========================= ================ ================ ==========================

The timing summary of the same database follows, written by ``make -j 6
do-views`` in the same run (``views/cnr_timing.txt``). Its clk figures at SS
equal those of check-clock-tree above.

====== ====== ====================== ====================== ============== ==============
Mode   Corner Setup (failing)        Hold (failing)         clk insertion, ring_clk
                                                            skew           insertion, skew
====== ====== ====================== ====================== ============== ==============
func   SS     17.0 ps                26.3 ps                401.4, 185.2   206.7, 25.4
func   FF     274.1 ps               6.1 ps                 277.4, 145.3   134.6, 21.5
shift  SS     536.7 ps               26.3 ps                401.4, 185.2   206.7, 25.4
shift  FF     740.4 ps               4.8 ps                 277.4, 145.3   134.6, 21.5
====== ====== ====================== ====================== ============== ==============

The worst setup endpoint at SS is ``u_delay.output_queue_remaining[2]``,
from the luma delay SRAM's read data, and the worst hold endpoint at FF in
func mode is the chip enable of the coarse row SRAM
(``u_coarse_store.u_coarse_rows.u_macro/ce_in``); in shift mode at FF it
is ``u_ring_node.beat[4]`` at 4.8 ps, where sign-off's worst hold in
shift mode at FF is 6.1 ps; the difference was not traced (run record
Layout of 0f9a33b). The latest clk sinks at both corners are the
anchor reader slots ``u_delay.u_anchor1_reader.slots[60]``, ``[64]`` and
``[66]``, behind three clock buffers that the ECO stage added for clock
pin slew. Clock figures are in ps.

============== ======== ============ ========== ============ ==========
Port group     Budget   Setup, SS    Hold, SS   Setup, FF    Hold, FF
============== ======== ============ ========== ============ ==========
s_axis inputs  380 ps   339.6        37.7       424.3        7.7
s_axis_tready  380 ps   292.2        149.9      415.6        70.7
m_axis outputs 420 ps   130.1        119.0      291.7        63.9
m_axis_tready  420 ps   79.8         70.9       274.1        25.3
ring_in        5 ns     4793.0       40.8       4876.6       11.4
ring_out       5 ns     4664.8       88.0       4826.6       38.8
scan_in[7:0]   376.4 ps 312.9        53.9       429.6        13.8
scan_in[8]     4 ns     5786.6       84.8       5870.2       37.6
scan_out[7:0]  376.4 ps 306.4        119.3      413.2        65.4
scan_out[8]    4 ns     5865.5       84.3       5920.8       37.6
============== ======== ============ ========== ============ ==========

The port slacks are those of the func mode in ps, as sign-off takes them
(with the OCV derates, each port driven by BUFx4_ASAP7_75t_L and loaded with
4 fF). Every group meets its budget at both corners. The scan budgets are
40% of their clock's period.
