# Clock tree, after the tree builder

# The SRAMs are clocked one buffer ahead of their neighbours, which takes
# most of the SRAM inputs' hold time off the data paths
set ::cnr_sram_clock_early 1
source [file join [file dirname [info script]] clock_tree_sinks.tcl]

# Port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(CNR_FLOW_SDC)
estimate_parasitics -placement

# Slew and capacitance first, since global routing repairs nothing here
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
