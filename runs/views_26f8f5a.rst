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
