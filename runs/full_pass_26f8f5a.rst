First full pass
===============

RTL of commit 26f8f5a (frozen). Synthesis, floorplan, placement, clock tree
and global routing ran with the flow of commit 0da81ce. Detailed routing, the
final report, the GDS and ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``
ran on the same build with the project at commit e4f04e4, whose flow files up
to global routing have the same content, so that the content stamps kept
those stages. The ECO stage was off (its default), so the routed database went
to the final report unchanged.

.. image:: layout_26f8f5a.png

Routing layers of the GDS (``flow/layout_picture.py``): M2 blue, M3 green, M4
orange, M5 pink, M6 violet, M7 black. The six SRAMs stand on the south edge,
two in the east group and four in the west.

============================ ======================== ==============================
Stage                        Time                     Result
============================ ======================== ==============================
synthesis                    8 min                    132,426 cells, 20,021 flops
floorplan and grid           3 min                    die 352.62 x 176.31 um, 52%
placement                    19 min                   (12 in global placement)
clock tree and repair        11 min                   8,367 hold buffers
global routing               13 min (14 threads)      no overflow, 19.8% of tracks
detailed routing             2 h 32 min (8 threads)   0 violations, 45.6 GB peak
final report and GDS         12 min                   IR drop 4.21% VDD, 4.36% VSS
signoff run                  78 min (8 cores)         SIGNOFF FAIL, 22 checks pass
============================ ======================== ==============================

Detailed routing left 39,573 violations after its first pass (most of them M2
end-of-line keep-outs), then 4,506, 2,774, 53, 12, 12 and none. It laid
888,839 um of wire and 1,462,160 vias. M2 to M4 carry 89% of the wire and M7
almost none (2,488 um), so the next run should steer long nets upward in
global routing; memory stayed near 44 GB whatever the thread count.

Sign-off
--------

``signoff run signoff/cnr.toml -j 8 --record`` on the routed design, both
modes at every corner::

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 48 pins over; worst u_delay.u_output_word_gate.u_icg_split8/SE 0.4097 ns (at most 0.32)
    FAIL  slack        37 of 42 items passed
          fail setup/func/SS: -0.022896 ns (at least 0), u_reset_sync.stage2$_DFF_P_/QN to u_table_set.tables_odd[797]$_SDFF_PN0_/D; 31 of 41623 endpoints miss, by 0.3052 ns in all
          fail hold/func/FF: -0.012476 ns (at least 0), u_delay.u_anchor2_reader.slots[21]$_DFF_P_/QN to u_delay.u_guide_reader.slots[81]$_DFF_P_/SI; 36 of 41607 endpoints miss, by 0.11 ns in all
    FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 76.964 ps (at most 60), u_delay.u_anchor1_reader.slots[0]$_DFF_P_/CLK; 15 of 20023 pins over
    ERROR power        0 of 1 items passed
          error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
    ERROR ir           0 of 1 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 130 of the die's 648 windows; --seed draws others
    FAIL  rtl          5 of 6 items passed
          fail registers: 1033 of 20911 registers' next states differ from the RTL
    SIGNOFF FAIL cnr (not signed off): 22 passed; failed: rtl, power, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other passing checks are lock, size, design, structure, placement, bench,
grid, crossings, equiv, coverage, gatesim, macros, parasitics, corners,
exceptions, constrained, sdc and goals. The run wrote runs/signoff.csv.

The misses, with their causes:

- Setup. The pixel reset synchronizer's second stage reaches the table
  copies' synchronous reset through six placement buffers (the path ends at
  0.66 ns of data delay), and it is clocked from the register tree 56 ps
  later than the gated capture flops. Five of the 31 endpoints are
  ring_out_data ports.
- Hold. Scan inputs of the delay's reader slots behind the split clock gates,
  at FF (36 endpoints) and TT (2).
- Electrical. scan_en reaches the SE pins of the split clock gates too
  slowly. The tree stage repaired slew before the gates were split.
- Clock slew. 15 flop clock pins of the delay's anchor readers see 77 ps at
  TT against the 60 ps that sign-off allows on this kit.
- Power and ir. The locked power table names fakeram_256x64, which this
  layout does not have: coarse rows use a fakeram_256x128, as the plan
  allows where the cycle model shows the smaller one overflowing. Sign-off
  therefore measures neither. The flow's final report, which feeds the grid
  over every top strap with its own activity, gives 4.21% of drop on VDD and
  4.36% on VSS, over the 3% limit.
- rtl. See the section below.

RTL comparison
--------------

On the global route of the same design, with the [[retimed]] entries of
commit 3465721, ``signoff run --only rtl`` passed (7 of 7 items, 23 compare
points on random runs). In the sign-off run it matched far fewer registers:
571 RTL registers found no partner (u_filter.g_divider, u_upsampler.g_divider
and u_filter.g_lane lead), and 1,033 netlist registers failed through them.
An ECO session with eight threads ran beside the sign-off run for its last
40 minutes. Started again alone on the same final database, the check
passed::

    signoff run signoff/cnr.toml --only rtl -j 2
    PASS  rtl          7 of 7 items passed, 1641 s
            note: not a full proof: 23 of 64149 compare points rest on 20000 random cycles (u_filter.g_total[0].reduced[0], u_filter.g_total[0].reduced[1], u_filter.g_total[0].reduced[23] and 20 more)

The full run's failure therefore stays listed until a full run on a quiet
machine passes it.

Own checks
----------

``make signoff`` ran them beside the sign-off run, on 6_final.odb::

    PASS scan_coverage 20019 of 20019 scan flops shifted
    SCAN SHIFT PASS: 10 passed, 0 failed
    RESET SIM PASS: 5 passed, 0 failed
    FAIL insertion/clk 18945 sinks, insertion 368.8 ps at u_delay.u_guide_reader.slots[102]$_DFF_P_/CLK, earliest 251.6 ps at u_delay.raw_capture[57]$_DFF_P_/CLK, skew 117.2 ps, limit 350.0 ps
    FAIL skew/clk 117.2 ps, limit 80.0 ps
    PASS sram_clock_pins 6 of 6 macro clock pins on clk, 6 expected
    PASS slvt_share 6793 of 139216 cells, 4.9%
    PASS signal_wires 139170 routed nets, 0 of them above M7 []
    (check_floorplan.py --stage final: 54 of 54 pass)
    workload: FIGURE pixels_per_kcycle 1000 FILTER_LATENCY 26 cycles from window SRAM read to normalized sample, bound 28

The clock tree check reads the final report's SPEF, so its figures replace
the estimates of the global route (485.3 ps and 195.7 ps).

ECO trial
---------

The ECO stage (``make eco CNR_ECO=1``) was started on a copy of the routed
database while the sign-off run went on. Its extraction read the same
figures as sign-off (setup -22.9 ps, TNS -305.2 ps, hold -12.5 ps, 57 slew
misses). Its first attempt stopped in repair_design (RSZ-0074), because a
database read after detailed routing has no global routes to estimate
changed nets from; with placement estimates for changed nets it inserted 11
buffers on 8 slew-failing nets, swapped the threshold of 4 cells for setup
(+11.3 ps by its estimate) and added 134 hold buffers (+10.0 ps), changing
or moving 1,099 cells, and took out the wires of 1,089 nets. Its detailed
routing then stopped 27 minutes in::

    [ERROR DRT-1231] Pin u_table_set.tables_even\[623\]$_SDFF_PN0_/SE does not have access point

so the ECO has no routed result yet. flow/eco.tcl now takes out the wires of
each net that DRT-1231 names and routes again, up to twice; that retry has
not run. The ECO stage stays off by default.
