# Global routing, after the router

# The tree's repair worked on placement estimates. On the global routes'
# parasitics the delay unit's readers showed nets of 50 to 70 fF on small
# buffers, with slews up to 794 ps and setup misses up to 213 ps (second
# pass), so slew, capacitance and setup are repaired here, with scan_mode
# free for the first as in the tree's hook. Incremental routing keeps the
# parasitics of the nets that repair touches up to date.
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose

# Hold is not repaired here. Repair on these parasitics put buffers on shared
# nets of the delay unit's readers and cost 238 ps of setup and 616 slew
# misses (second pass), so what remains is left to the ECO stage on
# extracted parasitics. Legalisation moves only the cells beside the new
# buffers. With a thousand scan chain buffers placed here as well, it moved
# so many that incremental routing ran over an hour (second pass). With the
# chains legalised and everything routed again from scratch, setup read
# -150 ps and hold -207 ps, against -3 ps of setup on the first routes (third
# pass), so the chains now come after the tree's repair.
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
