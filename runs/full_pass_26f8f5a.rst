First full pass
===============

RTL of commit 26f8f5a (frozen), flow of commit 0da81ce, built with
``make finish`` in a clean worktree on eight threads. Global routing ran on
14 threads. Detailed routing started on 14 threads, neared the machine's
48 GB at 70% of its first pass (45 GB resident), and was stopped and
restarted from the global route on eight, which needed 44 GB all the same.
Its first pass took 50 minutes and left 26,399 violations, and its second
pass was half done after another 36 minutes when this record was written.
The routed figures, the GDS and the sign-off run (``make signoff``) of this
pass are therefore not here yet.

============================ ======================== =========================
Stage                        Time                     Result
============================ ======================== =========================
synthesis                    8 min                    132,426 cells, 20,021 flops
floorplan and grid           3 min                    die 352.62 x 176.31 um, 52%
placement                    19 min                   (12 in global placement)
clock tree and repair        11 min                   8,367 hold buffers
global routing               13 min (14 threads)      no overflow, 19.8% of tracks
detailed routing             over 90 min (8 threads)  not finished
============================ ======================== =========================

Figures before detailed routing
-------------------------------

``scripts/check_floorplan.py --stage final`` on the globally routed database
passes 53 of 54 checks. The one failure, signal_wires, only says that the
database has no detailed wires yet::

    PASS starting_utilization 52.0% of the core in the floorplan record, target 52%; the cells and macros now fill 53.2%
    PASS slvt_share 6793 of 139216 cells, 4.9%
    PASS scan_coverage 20019 of 20019 scan flops on one chain each, lengths [2367, 2367, 2367, 2367, 2367, 2367, 2367, 2368, 1082]
    FAIL signal_wires 0 routed nets, 0 of them above M7 []

The scan shift simulation and the four-state reset simulation ran on the
netlist of the same database (``make check-scan-shift check-reset-sim``)::

    PASS scan_chain/8 1082 flops, non-inverting, 1486 of 1486 bits out as shifted in, first known output in cycle 1082
    PASS scan_coverage 20019 of 20019 scan flops shifted
    SCAN SHIFT PASS: 10 passed, 0 failed
    PASS reset/m_axis_tuser 0 unknown and 0 high of 800 reads after release, last unknown at 2352 ps
    RESET SIM PASS: 5 passed, 0 failed

Timing with global-route parasitics, both corners in one OpenSTA session
(a script of the run, not the sign-off)::

    worst slack max -26.80
    worst slack min -13.02
    tns max -446.68
    u_filter.g_lane[1].u_lane.exp_value[5]$_DFF_P_/D           -26.80 (VIOLATED)
    u_table_set.u_even_gate.u_icg_split80/ENA                  -26.77 (VIOLATED)
    u_delay.u_guide_reader.slots[81]$_DFF_P_/SI                -13.02 (VIOLATED)
    u_delay.u_output_word_gate.u_icg_split8/SE   320.00  386.57  -66.57 (VIOLATED)

The flow repaired setup, hold, slew and capacitance after the clock tree with
placement parasitics (setup +11.2 ps, hold +10 ps there) and, to save the half
hour that repair took in global routing on the trial run, not again. The
misses above are what routing estimates added: 27 ps of setup at the table
copies' clock gate enables and one filter lane, hold on scan paths behind the
split gates, and the slew of scan_en at the new gate copies' SE pins. They
are for an ECO stage on the routed database.

The clock tree at SS, clk's latency as the mean of early and late arrival with
M5's resistance for clock wires (the estimate of the run record Clock tree
trials), spreads from 292 to 380 ps over the 18,945 flop and SRAM clock pins.
``make check-clock-tree`` on the same database, which estimates the wires
with the platform's clock resistance (51 ohm/um, against 19 for M5) and takes
the early minimum against the late maximum, gives 485.3 ps insertion and
195.7 ps skew, against 350 and 80 ps. The routed figure decides.

Not run
-------

Detailed routing to the end, the final report with extraction and the drop
analysis, the GDS, the hand-off views and ``make signoff`` of this pass.
