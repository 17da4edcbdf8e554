# Global routing, after the router

# The tree's hold repair worked on placement estimates, and the routed clock
# put the split gates further apart: at global route 578 endpoints missed
# hold by up to 74 ps (scan inputs between gate copies), and 7 missed setup
# by up to 33 ps. Both are repaired here on the global routes' parasitics,
# and only the nets that change are routed again.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
