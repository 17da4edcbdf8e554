run,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,record
flow_trial,stand-in,placed,-22.2,-41.2,-12.7,,,27566,15352,flow_trial.rst
first_synthesis,2f1c617,synthesis,,,,,,141240,29876,first_synthesis.rst
place_2f1c617,2f1c617,placed,-805.1,-1708763.9,-11.0,,,148030,31767,place_2f1c617.rst
place_6ed7dbe,6ed7dbe,placed,-754.2,-1258226.2,-11.2,,,133900,30822,place_6ed7dbe.rst
place_732a639,732a639,placed,-30.0,-336.8,-11.6,,,126983,30306,place_732a639.rst
synth_hierarchical,6ed7dbe,synthesis,,,,,,168747,33294,synth_hierarchical.rst
place_fa071f7,fa071f7,placed,-22.7,-155.3,-11.2,,,125922,30184,place_fa071f7.rst
place_87978d6,87978d6,placed,-39.9,-1164.8,-11.1,,,125443,30048,place_87978d6.rst
ci_aab1736,9e4b9e1,placed,-12.0,-33.6,-11.1,,,125184,30026,ci_and_port_buffers.rst
place_fa071f7_stitch,fa071f7,placed,-23.1,-158.1,-11.1,,,125918,30184,ci_and_port_buffers.rst
place_c7f8a6b,c7f8a6b,placed,48.4,0.0,-11.3,,,128316,31278,place_c7f8a6b.rst
place_15d1af1,15d1af1,placed,48.5,0.0,-11.4,,,128312,31278,place_15d1af1.rst
trial_a1d6453,a1d6453,clock tree,13.1,,10.0,0,,144303,,clock_tree_trials.rst
full_pass_26f8f5a,26f8f5a,global route,-26.8,-446.7,-13.0,0,,139216,32470,full_pass_26f8f5a.rst
full_pass_26f8f5a_routed,26f8f5a,routed (make signoff at e4f04e4),-22.9,-305.2,-12.5,0,0,139216,,full_pass_26f8f5a.rst
unit_cells_d510d82,d510d82,synthesis,,,,,,132937,29869,unit_cells_d510d82.rst
synth_26f8f5a_again,26f8f5a,synthesis,,,,,,132432,29797,unit_cells_d510d82.rst
views_26f8f5a,26f8f5a,hand-off views (make do-views at a00262a),-22.9,-305.2,-12.5,,,,,views_26f8f5a.rst
ci_2aa0df7,d510d82,placed,13.1,0.0,-11.2,,,128151,31273,ci_steps.rst
second_pass_84ea1db,84ea1db,global route (hook off),-32.5,,-73.5,0,,,,second_pass_84ea1db.rst
third_pass_fd72edf,84ea1db,global route (repaired then routed again from scratch),-150.1,-657.0,-207.6,,,150140,,third_pass_84ea1db.rst
third_pass_d1abf6a,84ea1db,global route (hook's repair on first routes),5.6,,,0,,150446,,third_pass_84ea1db.rst
third_pass_28b4fa2,84ea1db,global route (hook legalises only new and resized cells),5.6,0.0,-25.6,0,,150446,,third_pass_84ea1db.rst
third_pass_2ca9f8a,84ea1db,detailed route (from the global route of 28b4fa2; STA on extracted wires),16.4,0.0,-19.2,,0,150446,,third_pass_84ea1db.rst
fourth_pass_3b0186d,84ea1db,make signoff (third pass flow rebuilt; route on 14 threads with jemalloc; ECO off; SIGNOFF FAIL),16.4,0.0,-19.2,,0,150446,,fourth_pass_84ea1db.rst
fifth_pass_rtl_10a7868,84ea1db,signoff run --only rtl on the fourth pass's final database (merged registers listed as retimed),,,,,,,,fifth_pass_84ea1db.rst
fifth_pass_eco_9194848,84ea1db,ECO stage on the fourth pass's routed database (hold repair met at its margin before routing; router not converged: 2016 violations after iteration 1; no routed figures),,,,,2016,,,fifth_pass_84ea1db.rst
sixth_pass_eco_round1,84ea1db,ECO first round on the fourth pass's routed database (stepped router; clock nets without the spacing rule; the stage's own extraction),13.9,0.0,-36.9,,0,,,sixth_pass_84ea1db.rst
sixth_pass_eco_round2_33fa7d1,84ea1db,ECO second round by hand on the first round's database (the stage's own extraction),13.9,0.0,6.0,,0,150779,33789,sixth_pass_84ea1db.rst
sixth_pass_signoff_33fa7d1,84ea1db,signoff run --only slack electrical clocks lvs on the second round's final database (hold -3.1 ps at FF on 23 ring inputs; 14 slew pins),13.9,,-3.1,,,150779,33789,sixth_pass_84ea1db.rst
seventh_pass_a76ef7b,84ea1db,make signoff from a clean checkout of a76ef7b with the ECO stage on (signoff: 27 passed; slack and electrical failed only on stale pending rows),14.5,0.0,5.1,,0,150726,,seventh_pass_a76ef7b.rst
release_b040754,84ea1db,make signoff from a clean checkout of b040754 (release run): final database equal to the seventh pass's (sha256 2a9c5b6c2dc18731); stopped before its sign-off run ended,14.5,0.0,5.1,,0,150726,,release_b040754.rst
release_ba22121,84ea1db,make signoff from a clean checkout of ba22121 (release 1.0): final database equal to the seventh pass's (sha256 2a9c5b6c2dc18731); SIGNOFF PASS with 30 checks passed; own clock tree check failed on skew 119.6 ps,14.5,0.0,5.1,0,0,150726,21005,release_ba22121.rst
route_memory_probe_m6,84ea1db,router memory probe: global route and detailed-route iterations 0 and 1 from the release run's tree database with M6 on top (M3 0.45 and M5 0.1); router peak 46513 MB in iteration 0 against 46499 MB with M7,,,,0,4295,,,route_memory_probe_ba22121.rst
route_memory_probe_v1,84ea1db,router memory probe: the release build's global route with the grid's M1 to M2 cuts at a 0.54 um pitch and detailed routing to its end; router peak 34674 MB against 47046 MB with the same violations at every iteration,,,,0,0,,,route_memory_probe_v1_5c13b11.rst
grt_c619f36,84ea1db,global route (make grt at c619f36: the release RTL with the SRAM hold derate and the grid of 55e73fe),23.2,,-29.0,0,,,,port_faults_41768c6.rst
grt_b9b549d,b9b549d,global route (make grt on the CI placement of a clean clone),17.4,,-16.5,0,,,,port_faults_41768c6.rst
ci_41768c6,41768c6,placed (CI run of a clean clone: 9 passed in 2138 s),97.4,0.0,-16.2,,,,,port_faults_41768c6.rst
grt_41768c6,41768c6,global route (make grt on the CI placement of a clean clone),28.9,,-19.3,0,,,,port_faults_41768c6.rst
signoff_a68d379,41768c6,make signoff from a clean checkout of a68d379 (stages to global route kept by content stamps from the CI rehearsal of 41768c6; SRAM hold derate; grid of 55e73fe): SIGNOFF PASS with 29 checks passed; own clock tree check failed on skew 98.2 ps,36.5,0.0,5.9,0,0,150998,21105,signoff_41768c6.rst
stream_sweeps_c146834,41768c6,RTL simulation (make stream-sweeps on a clean clone of c146834: STREAM SWEEPS PASS in 2558 s on 14 threads; make stream-sweeps-bad failed the script as it must),,,,,,,,stream_sweeps_c146834.rst
scheduler_falls_1807051,1807051,RTL simulation (make unit at 1807051 passed in 325 s with the new run falls; signoff run --only lock design bench coverage mutants: 5 passed; falls fails on the RTL of 41768c6),,,,,,,,scheduler_falls_1807051.rst
stream_sweeps_1807051,1807051,RTL simulation (make stream-sweeps on a clean clone of 1807051: STREAM SWEEPS FAIL in 6814 s on 5 threads with 1 failure (one later frame held one cycle); make stream-sweeps-bad failed the script as it must),,,,,,,,stream_sweeps_1807051.rst
stream_sweeps_0f9a33b,0f9a33b,RTL simulation (make stream-sweeps on a clean clone of 0f9a33b: STREAM SWEEPS PASS in 3564 s on 10 threads; make stream-sweeps-bad failed the script as it must),,,,,,,,stream_sweeps_0f9a33b.rst
layout_1807051,1807051,detailed route (make finish NUM_CORES=8 ROUTE_CORES=10 on a clean clone; routed with 0 violations in 1 h 48 min; stopped in the first ECO round when 0f9a33b changed the RTL),20.9,0.0,-43.9,0,0,,,scheduler_falls_1807051.rst
layout_0f9a33b,0f9a33b,make signoff from a clean checkout of ffe9b99 (make finish on a clean clone of 15e09b8 moved forward; ECO stage of a89c508 in three rounds): SIGNOFF PASS with 28 checks passed; own clock tree check failed on clk insertion 401.4 ps and skew 185.2 ps,17.0,0.0,6.1,0,0,151875,21188,layout_0f9a33b.rst
