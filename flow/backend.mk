# ORFS settings for cnr from the clock tree on, included by config.mk

# Clock tree. Timing is repaired in the hook, after the constraints are read
# again with the tree built, because the port budgets follow the tree.
export CNR_FLOW_SDC = $(PROJECT_DIR)/constraints/cnr_flow.sdc
# The tree builder would put the clock gates on a tree of their own with their
# subtrees' delay, and failed to balance it against the registers by up to
# 270 ps. Here every gate is a plain sink (no insertion delay), gated nets get
# no subtree (only clk and ring_clk are built), and the hooks split each gate
# into groups of at most CNR_GATE_SINKS sinks and move it up one tree level.
# Buffers every 150 um took a level off the tree.
export CNR_GATE_SINKS = 12
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list "BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L" \
	-no_insertion_delay -clk_nets "clk ring_clk" -distance_between_buffers 150
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl

# Repair margins in ps. Sign-off's extraction was kinder to setup than the
# flow's estimates on this kit, and hold at the top reads a few ps worse than
# in the block alone.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_prepare.tcl
