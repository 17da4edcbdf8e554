# Global routing, after the router

# Hold is not repaired here. Repair on these parasitics put buffers on shared
# nets of the delay unit's readers and cost 238 ps of setup and 616 slew
# misses (second pass). Scan inputs that miss hold between gate copies, by up
# to 118 ps, only get a chain of buffers in front of the pin, one for every
# 12 ps missing (a BUFx2 at FF), which no functional path passes. The rest is
# left to the ECO stage on extracted parasitics.
set ::hold_block [ord::get_db_block]
set ::hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set ::hold_chained 0
proc chain_buffers {name count} {
  set slash [string last / $name]
  set inst [$::hold_block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    incr ::hold_chained
    set buffer [odb::dbInst_create $::hold_block $::hold_master "hold_chain_$::hold_chained"]
    set chain_net [odb::dbNet_create $::hold_block "hold_chain_net_$::hold_chained"]
    [$buffer findITerm A] connect $net
    $iterm disconnect
    $iterm connect $chain_net
    [$buffer findITerm Y] connect $chain_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $chain_net
  }
}

set scan_inputs {}
foreach path [find_timing_paths -path_delay min -slack_max 10 -group_path_count 20000 -endpoint_path_count 1] {
  set name [get_full_name [get_property $path endpoint]]
  if {[string match */SI $name]} {
    lappend scan_inputs $name [get_property $path slack]
  }
}
foreach {name slack} $scan_inputs {
  chain_buffers $name [expr {int(ceil((10.0 - $slack) / 12.0))}]
}
utl::info FLW 940 "hold: $::hold_chained buffers chained in front of [expr {[llength $scan_inputs] / 2}] scan inputs"
global_connect
detailed_placement
check_placement -verbose

# Legalisation moves thousands of cells a little, and incremental routing of
# their nets ran over an hour without finishing (second pass), so everything
# is routed again from scratch (7 minutes).
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_chains.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The tree's repair worked on placement estimates. On the global routes'
# parasitics the delay unit's readers showed nets of 50 to 70 fF on small
# buffers, with slews up to 794 ps and setup misses up to 213 ps (second
# pass), so slew, capacitance and setup are repaired here, with scan_mode
# free for the first as in the tree's hook. This comes after the new routes,
# which read 150 ps worse for setup than the first ones that an earlier
# repair had been judged on (third pass). Incremental routing keeps the
# parasitics of the nets that repair touches up to date, and once the new
# buffers are legalised everything is routed from scratch again.
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
global_route -end_incremental
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
