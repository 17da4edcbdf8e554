# Clock tree, after the tree builder

# The SRAMs take the clock of their nearest leaf buffer, like their
# neighbours. Hung one buffer early, on the leaf's input net, they stretched
# nets that the tree builder had already sized, and those leaves came out up
# to 90 ps later than the rest. Hold repair pads the SRAM inputs instead.
set ::cnr_sram_clock_early 0
source [file join [file dirname [info script]] clock_tree_sinks.tcl]

# Port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(CNR_FLOW_SDC)
estimate_parasitics -placement

# Slew and capacitance first, since global routing repairs nothing here.
# Repair passes over nets that case analysis holds constant, which left the
# reset bypass nets behind scan_mode (about 50 loads each) at 1.5 ns, so
# scan_mode is free for this step and held again for timing.
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]
repair_timing_helper
source [file join [file dirname [info script]] scan_hold_chains.tcl]
global_connect
detailed_placement
check_placement -verbose
