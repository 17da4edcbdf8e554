# Global routing, after the router

# The tree's repair worked on placement estimates. On the global routes'
# parasitics the delay unit's readers showed nets of 50 to 70 fF on small
# buffers, with slews up to 794 ps and setup misses up to 213 ps (second
# pass), so slew, capacitance and setup are repaired here, with scan_mode
# free for the first as in the tree's hook. Incremental routing keeps the
# parasitics of the nets that repair touches up to date.
set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose

# Hold is not repaired here. Repair on these parasitics put buffers on shared
# nets of the delay unit's readers and cost 238 ps of setup and 616 slew
# misses (second pass), so what remains is left to the ECO stage on
# extracted parasitics.

# Only the new and resized cells are legalised, with every other cell locked.
# Legalising everything moved thousands of cells a little, and incremental
# routing of their nets ran over an hour (second pass) or past 25 minutes
# (third pass). Routing everything again from scratch instead read setup
# -150 ps and hold -207 ps, against -3 ps of setup on the first routes (third
# pass).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 941 "[llength $locked] cells locked, the new and resized ones legalised"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
