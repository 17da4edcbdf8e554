Hand-off views of the first full pass
=====================================

The views were written from the routed database of the run record First full
pass (RTL of commit 26f8f5a, flow of commit e4f04e4, ECO stage off), copied
into a build folder of its own, with the scripts of commit a00262a::

    make -j 2 do-views WORK_HOME=build/flow VIEWS_ORIGIN="the first full pass (RTL 26f8f5a, flow e4f04e4)"
    make check-views
    make check-views-bad

The flow stages were not run again. Each session ran on one thread, two at a
time, beside other jobs on the machine.

============== ========================================= ======= ===========
Session        Writes                                    Time    Peak memory
============== ========================================= ======= ===========
views_func     cnr_func.sdc, cnr.v, cnr.lef (both        5.3 min 3.7 GiB
               corners loaded)
views_shift    cnr_shift.sdc (both corners loaded)       4.3 min 3.2 GiB
views_func_ss  cnr_ss.lib, func summary at SS            6.2 min 2.0 GiB
views_func_ff  cnr_ff.lib, func summary at FF            6.1 min 2.0 GiB
views_shift_ss shift summary at SS                       5.6 min 2.0 GiB
views_shift_ff shift summary at FF                       5.9 min 2.0 GiB
============== ========================================= ======= ===========

Times and memory are those that ``/usr/bin/time`` wrote for each session
(``build/flow/logs/asap7/cnr/base/views_*.time``). The two SDC sessions run
side by side and then the four timing sessions two at a time, about 18
minutes in all. Reading the SPEF takes about 50 s of each session, and the
port slacks, found once without and once with the derates, most of the rest.
Each read-back takes a few seconds.

First run and fixes
-------------------

The scripts as they stood (commit d510d82) ran through on this database
without a change, in 16 minutes one after the other, and wrote every view.
Their summary covered the func mode only and gave no port slacks, and its
clock figures came from ``report_clock_latency`` with the derates on and the
clock ports undriven (clk skew 144.8 ps at SS, against 117.2 ps from
check-clock-tree). The summary was rewritten, and four things came up on the
way.

- The slack property of a port is wrong for an unread input.
  ``s_axis_tdata[31]``, which drives nothing, read ``slack_max -696.504``
  while ``report_checks -from`` found no path. Port slacks are now taken from
  the path ends from each input and to each output.
- A path end read after another timing query crashed OpenROAD::

      Signal 11 received
       2# sta::Path::vertex(sta::StaState const*) const in /usr/local/bin/openroad.bin
       3# sta::Properties::getProperty(sta::PathEnd*, ...) in /usr/local/bin/openroad.bin

  The worst endpoint is now read as soon as ``find_timing_paths`` returns.
- With ``scan_en`` held at 1 as the shift SDC holds it, 4,410 register clock
  pins behind the clock gates had no clock arrival, and ``m_axis_tdata[0]``
  had no timed path. The shift sessions hold ``scan_en`` at the 20,019 scan
  flops' SE pins instead and leave the gates' SE pins free. Every register
  clock pin then has an arrival.
- write_timing_model leaves the OCV derates out. The models written with the
  derates in the session and without them are the same, and the model's
  setup arc on ``m_axis_tready`` at SS (103.4 ps) equals the block's path
  without derates (data 364.5 ps / 1.05, setup 19.4 ps, capture clock
  250.0 ps / 0.95). The summary therefore gives the port slacks twice, as
  sign-off takes them and nominal, and the reference arrivals nominal.

The sign-off-like figures of the summary equal those of the sign-off run of
the same database: setup -22.9 ps on 31 endpoints at SS (TNS -305.2 ps),
hold -12.5 ps on 36 endpoints at FF, and clk insertion 368.8 ps with 117.2 ps
of skew at SS.

Read-back
---------

In the first read-back the top's clocks were ideal, and OpenSTA took the
model's clock tree path out of every arc::

     941.00  941.00 ^ u_cnr/clk (cnr)
    -224.38  716.62   macro clock tree delay
    -103.43  613.19   library setup time

With the clocks propagated, and the outputs' reference taken late for setup
and early for hold, as OpenSTA takes a reference pin, the inputs agree:

============== =============== =============== =============== ===============
Group          Setup at SS     Hold at SS      Setup at FF     Hold at FF
============== =============== =============== =============== ===============
s_axis inputs  359.8 / 359.8   59.4 / 59.3     458.0 / 458.0   21.0 / 21.0
m_axis_tready  114.4 / 114.3   88.9 / 88.9     299.4 / 299.4   43.4 / 43.4
ring_in        4833.6 / 4833.6 60.3 / 60.4     4900.1 / 4900.1 26.4 / 26.4
s_axis_tready  66.5 / 77.3     458.0 / 200.7   276.1 / 281.7   252.2 / 105.3
m_axis outputs 124.5 / 134.6   154.8 / 128.0   269.6 / 275.0   76.7 / 63.4
ring_out       4700.8 / 4708.6 125.4 / 104.9   4845.2 / 4849.8 60.4 / 49.6
============== =============== =============== =============== ===============

Each entry is the top's worst slack through the model and then the block's
nominal one, in ps. The scan groups follow the same pattern. The outputs miss
the 1 ps tolerance at both corners, ten items at each, because each output
has one clock-to-output table, taken from its latest path, and because the
tables read 3 to 11 ps later than the block for a reason not yet found. The
read-back stays failing and is listed in signoff/pending as
``views_readback``. With the setup arc of ``s_axis_tvalid`` removed from a
copy of ``cnr_ss.lib``, it also fails on the arcs::

    FAIL s_axis_in/setup_arcs 32 setup arcs, -155.4 to -110.9 ps, 33 ports timed in the block

Not checked
-----------

The GDS, the netlist and the SPEF were copied or written but not read back.
The LEF was read but not placed or routed in a top. No flat timing of a top
with ``cnr.v`` and the SPEF was run, so the advice to sign off port timing
flat rests on the differences above, not on such a run. The shift mode has
no model. These views are those of a database that is not signed off.

Min models and the clock-to-output tables
-----------------------------------------

The views were written again from the same database with the scripts of
commit b6820e9, and read back::

    make build/flow/views/cnr_func.sdc WORK_HOME=build/flow VIEWS_ORIGIN="the first full pass (RTL 26f8f5a, flow e4f04e4)"
    make build/flow/views/cnr_shift.sdc WORK_HOME=build/flow VIEWS_ORIGIN="the first full pass (RTL 26f8f5a, flow e4f04e4)"
    make -j 2 do-views WORK_HOME=build/flow VIEWS_ORIGIN="the first full pass (RTL 26f8f5a, flow e4f04e4)"
    make check-views
    make check-views-bad

The two SDC sessions ran one after the other first, because side by side
they take about 7 GiB (3.7 and 3.2 GiB), more than this run was allowed beside
a detailed route. do-views then ran the four timing sessions two at a time,
each at 2.0 GiB, in 6.9 to 7.2 min for func and about 6 min for shift. The
SDCs, the LEF and the timing summary came out byte for byte as before. A first try stopped in both func sessions with
``m_axis_tlast has a cell_rise table but no rise arrival in the block``,
because the output arrivals were read after write_timing_model, which leaves
them to be found again. They are now read before it.

The setup offset of the output tables was found in an OpenSTA session on the
same database at SS, set up as the func session is (flat SDC without the
clock ports' drivers, SPEF, derates off), whose commands are not kept. The model that it wrote was the
same as ``cnr_ss.lib``. With the 4 fF taken off the outputs and the SPEF read
again (a load changed after the SPEF is timed wrongly until then),
the latest arrival at ``m_axis_tdata[0]`` fell from 465.83 to 453.85 ps, and
every value of its clock-to-output tables fell by the same 12.0 ps (rise
469.48 to 457.50 ps at 1.44 fF). write_timing_model therefore builds each
table from the port's latest arrival, which already holds the SDC's load,
plus the driver's delay from the port wire alone up to the table's load, so
the 4 fF is counted twice. The gap is the output driver's delay for 4 fF,
which is why it was 3 to 11 ps and followed the drive strength. The
unloaded model read 465.5 ps at the top's 4.24 fF, against the block's
465.8 ps.

The session now moves each table, rise and fall, so that it reads the
block's own arrival at 4 fF plus the model's pin capacitance, and writes it
twice: from the latest arrivals as ``cnr_ss.lib`` and from the earliest as
``cnr_ss_min.lib`` (likewise at FF). Its log gives the moves::

    cnr_ss.lib: 152 clock-to-output tables moved by -12.1 to -6.0 ps
    cnr_ss_min.lib: 152 clock-to-output tables moved by -269.6 to -15.2 ps
    cnr_ff.lib: 152 clock-to-output tables moved by -5.6 to -3.0 ps
    cnr_ff_min.lib: 152 clock-to-output tables moved by -146.9 to -7.8 ps

Nothing else in the max models changed (152 values lines at each corner).
The read-back now reads each corner's max model with ``-max`` and its min
model with ``-min``, and passes at both corners:

============== =============== =============== =============== ===============
Group          Setup at SS     Hold at SS      Setup at FF     Hold at FF
============== =============== =============== =============== ===============
s_axis inputs  359.8 / 359.8   59.4 / 59.3     458.0 / 458.0   21.0 / 21.0
m_axis_tready  114.4 / 114.3   88.9 / 88.9     299.4 / 299.4   43.4 / 43.4
ring_in        4833.6 / 4833.6 60.3 / 60.4     4900.1 / 4900.1 26.4 / 26.4
s_axis_tready  77.3 / 77.3     200.7 / 200.7   281.7 / 281.7   105.3 / 105.3
m_axis outputs 134.6 / 134.6   128.0 / 128.0   275.0 / 275.0   63.4 / 63.4
ring_out       4708.6 / 4708.6 105.0 / 104.9   4849.7 / 4849.8 49.6 / 49.6
============== =============== =============== =============== ===============

As in the first table, each entry is the top's worst slack and then the
block's nominal one, in ps. The output groups moved as follows (top less
block, before and now):

============== ================ ================ ================ ================
Output group   Setup at SS      Hold at SS       Setup at FF      Hold at FF
============== ================ ================ ================ ================
s_axis_tready  -10.8 / -0.0     +257.3 / -0.0    -5.6 / -0.0      +146.9 / -0.0
m_axis outputs -10.1 / +0.0     +26.8 / -0.0     -5.4 / -0.0      +13.3 / -0.0
ring_out       -7.8 / +0.0      +20.5 / +0.1     -4.6 / -0.1      +10.8 / -0.0
scan_out[7:0]  -7.2 / -0.0      +26.8 / -0.0     -3.2 / -0.0      +13.0 / -0.0
scan_out[8]    -6.0 / -0.0      +15.6 / +0.0     -3.1 / -0.0      +8.0 / +0.0
============== ================ ================ ================ ================

The input groups and the scan inputs did not change. ``make check-views-bad``
fails as it should on both bad models::

    FAIL model/min_pairing 3865 lines against 3855, 2986 differ outside 152 and 152 clock-to-output tables
    FAIL s_axis_in/setup_arcs 32 setup arcs, -155.4 to -110.9 ps, 33 ports timed in the block
    FAIL s_axis_tready/hold_slack top 230.7 ps, block 200.7 ps nominal, difference +30.0 ps (at most 1.0)

The new order check was run once by hand on a min model with
``s_axis_tready`` 300 ps late, and failed
(``FAIL s_axis_tready/output_order ... -59.7 to -41.2 ps``). A min model
without the clock-to-output arc of ``m_axis_tvalid`` fails only on
``model/min_pairing``, because OpenSTA then takes the max model's arc
(warning STA-1111), so the min arcs are counted by that check.
``views_readback`` is taken off signoff/pending.

Not checked. The tables are exact at 4 fF only. Away from it they keep the
driver's slope and leave out the port wire's resistance. In the same
exploratory session, with 11.28 fF on the outputs and the SPEF read again,
the SS models read 0.3 to 0.4 ps early on ``m_axis_tdata[0]`` and
``s_axis_tready`` and 1.2 to 1.6 ps early on ``ring_out_valid``, which has
4.5 fF of port wire. No other load or port and no FF figure was compared.
The min models keep the output transitions of the latest paths. The copies
in ``views/`` were not rewritten, and sign-off's ``rebuilt`` list
(signoff/cnr.toml) does not yet name the min models, so the next
``make keep-views`` has to be followed by two entries there. Flat timing of
a top was still not run.
