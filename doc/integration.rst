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

The outline is a rectangle, twice as wide as it is tall. It is sized from
each synthesis at 52% utilization, with scan and SRAM hold cells allowed
for (see the specification's section Outline), and fixed at RTL freeze. The
latest placement, in the run record Placement of the pipelined scheduler
and windows, has a die of 347.76 x 173.88 um for the RTL of commit 732a639,
against about 266 x 133 um estimated before synthesis. The RTL is not yet
frozen, so the final size may still move by a few um. The six SRAMs stand
along the south edge, so the south edge has no pins.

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
the second after the pin rises. A low pulse on ``ring_rst_n`` of two
ring_clk periods or more is always taken.

* ``rst_n`` empties the pixel pipeline, the delay pointers and the schedule,
  returns both pixel-side table copies to their reset values and sets status
  bit 1 on the ring. No stream handshake completes while it is asserted, and
  it is the reset of both streams (see `Streams`_). Recovery is a pixel
  reset followed by a commit.
* ``ring_rst_n`` returns the shadow tables to their reset values, clears a
  pending commit and drops ring beats while it is asserted. The pixel side
  keeps its tables and its frames. ``clk`` must run at 300 MHz or faster
  while ``ring_rst_n`` is asserted. With ``clk`` stopped, a frame start just
  after it runs again can take the shadow's reset values as a commit.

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
``scan_out[i]``, and the chain lengths are given with the scan-inserted
netlist. The reset synchronizers are not on any chain.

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
SRAMs. Its insertion delay from the clk pin is at most 350 ps at SS and its
skew at most 80 ps. The top level balances this delay against both
neighbours on the same stream, so that the port budgets above hold at both
ends. The measured figures come from the clock-tree run and go into the
table under `Figures`_. The Liberty view carries the insertion delay in its
clock-to-output and setup arcs.

Power
-----

The power pins, VDD and VSS, are on M9, which the top level feeds. M8 and M9
carry power, and signals are routed on M1 to M7 only. Top-level signals
should therefore not be routed across the block. Inside, the grid has M1 and
M2 rails, straps on M5 and M6 that also reach the M4 power pins of the SRAMs,
and straps on M7, M8 and M9.

The static IR drop inside the block is held to 3% per rail, measured from
the M9 pins. The drops of the levels add, so the top level's own drop to
these pins must come out of the chip's budget, and the block's 3% is its
share of it. For the IR analysis the SRAMs are taken at the following
figures, which are estimates, not characterized values.

=================== ====== ============ ==========
Macro               Count  Each         Total
=================== ====== ============ ==========
fakeram7_256x256    3      3.0 mW       9.0 mW
fakeram_256x128     3      1.8 mW       5.4 mW
all SRAMs           6                   14.4 mW
=================== ====== ============ ==========

The power of the standard cells comes from the activity of the testbench's
workload run on the final netlist.

Hand-off views
--------------

``make views`` builds the views after ``make finish``, from a clean checkout
and the installed tools, and writes them to ``views/`` in the flow's work
folder (``build/flow/views`` by default). None of them is kept in the
repository. A view is written again when its database, its script or the
constraints change. Each session takes one thread, so ``make -j 2 views``
runs two at once.

============== ============================== =======================================
File           Contents                       Made by
============== ============================== =======================================
cnr.gds        the routed layout, with the    copy of the flow's 6_final.gds
               SRAMs' own layouts
cnr.lef        outline, the 162 signal pins,  write_abstract_lef -bloat_occupied_layers
               VDD and VSS on M9, and         on 6_final.odb, less the obstruction
               obstructions                   on M9
cnr_ss.lib,    timing model of the func mode  write_timing_model on 6_final.odb, one
cnr_ff.lib     at SS and at FF                session a corner
cnr.v          the scan-inserted final        write_verilog on 6_final.odb, with the
               netlist                        physical-only cells (fill, taps) left out
cnr.spef       parasitics of the final        copy of the flow's 6_final.spef,
               layout                         extracted by OpenRCX with the platform's
                                              rules
cnr_func.sdc,  constraints of each mode       write_sdc on 6_final.odb after the
cnr_shift.sdc                                 mode's SDC is read as sign-off reads it
timing_ss.txt, extracted timing summary of    the sessions that write the Liberty
timing_ff.txt  the func mode
============== ============================== =======================================

The SDC files are flat. The project's constraints source the port budgets'
procedures from the sign-off installation, and each budget counts from the
port register whose clock arrival is nearest the mean, which those
procedures pick on the layout. The flat file names that register's clock pin with
``-reference_pin`` and needs no other file. It is written with both corners
loaded, so the register is the one nearest the mean at both. Times are in ps
and capacitances in fF.

Each Liberty model is written in a session that loads only its own corner's
Liberty. With both corners loaded, the fast model took the slow corner's
clock-to-output, which would hide hold misses at the top. The sessions read
the flat func SDC without the driving cell on ``clk`` and ``ring_clk``,
because the model would count that cell into every arc, while the top drives
the clock pins from its own tree. The data inputs keep their BUFx4 driver,
which gives the scalar input arcs a realistic slew. The models cover the
func mode only, with ``scan_en`` and ``scan_mode`` held at 0, and the
shift mode is timed at the top on ``cnr.v`` with ``cnr.spef`` and
``cnr_shift.sdc``. The models include the block's 5% derates and the SRAMs'
10%, so the top should not derate the ``cnr`` cell again. VDD and VSS appear
in them as inputs without arcs.

The LEF obstructs every layer that the block uses, M1 to M8 and the
threshold-voltage layers, over the bounding box of the block's own shapes.
On this floorplan that leaves a strip of about 1 um free along the south
edge, where the block has nothing. M9 holds only the VDD and
VSS straps, which are the power pins, so it has no obstruction and the top's
M9 straps join them on M9. M8 keeps its obstruction, because the block's own
M8 straps are not pins.

The timing summary gives the worst setup and hold slack, the total negative
slack and the number of failing endpoints at each corner, and the clock
insertion from each clock port as ``report_clock_latency`` reports it. It
uses the flow's extraction at one RC corner and no driving cell on the clock
ports, so its figures can differ by a few ps from sign-off's, which extracts
afresh.

Figures
-------

The table gives each figure that the integrator needs, the run that measures
it and what has been measured so far. The figures are those of the run
record First full pass (RTL of commit 26f8f5a, frozen), routed and extracted,
whose sign-off run failed on the misses below.

========================= ================ ================ ==========================
Figure                    Target           Measured by      Measured
========================= ================ ================ ==========================
die                       2:1              floorplan at RTL 352.62 x 176.31 um
                                           freeze           (62,170 um2), fixed
cells                     about 50,000     synthesis,       132,426 synthesized,
                          placed           clock tree       139,216 after the tree
utilization               52% at start     floorplan        52.0%
clk insertion delay at SS 350 ps at most   check-clock-tree 368.8 ps
clk skew at SS            80 ps at most    check-clock-tree 117.2 ps
setup slack at SS         0 or more        sign-off slack   -22.9 ps (31 endpoints)
hold slack at FF and TT   0 or more        sign-off slack   -12.5 ps at FF, -1.8 ps
                                                            at TT
static IR drop            3% per rail at   sign-off ir      not measured (locked power
                          most                              table); flow estimate
                                                            4.21% VDD, 4.36% VSS
SLVT share of cells       32% at most      check-floorplan  4.9%
sustained input rate      1000 pixels per  workload run     1000
                          1000 cycles
========================= ================ ================ ==========================

The hand-off views have not been written from the routed design yet. The
top level should take the block's clock latency from its Liberty views once
they are written from a routed design that meets timing, not from the
figures above.
