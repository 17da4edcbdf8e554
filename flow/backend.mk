# ORFS settings for cnr from the clock tree on, included by config.mk

# Clock tree. Timing is repaired in the hook, after the constraints are read
# again with the tree built, because the port budgets follow the tree.
export CNR_FLOW_SDC = $(PROJECT_DIR)/constraints/cnr_flow.sdc
# The ICG cells take 170 to 250 ps at SS. The hooks split each gate into
# copies of at most CNR_GATE_SINKS sinks by location, and the tree builder
# builds every clock net, the copies' too. It then knows each gate's own
# delay and drives the gates that much earlier. With only clk and ring_clk
# built (second pass), the gated registers came out about 100 ps after the
# rest. With the RTL's gates whole, the tree missed the registers' by up to
# 270 ps. Buffers every 150 um took a level off the tree. Clock buffers and
# gates are SLVT, which took 11% off the insertion delay on the first full
# pass's placement (about 2,500 cells against the 32% share).
export CNR_GATE_SINKS = 12
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list "BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL" \
	-distance_between_buffers 150
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl

# Slew is repaired against a limit 30% tighter, and capacitance 20%, because
# routed wires came out slower than the placement's estimate (first full
# pass: scan_en at a split gate 288 ps estimated after the tree, 410 ps
# routed at SS, against 320).
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# Repair margins in ps. Sign-off's extraction was kinder to setup than the
# flow's estimates on this kit. Hold on scan paths between split gates read
# 22 ps worse at FF after routing than the tree's estimate (first full pass:
# -12.5 ps at sign-off after a 10 ps margin), and hold at the top reads a few
# ps worse than in the block alone.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 20

# Global routing, with layer adjustments set before the router
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_prepare.tcl

# Its repair after routing took over half an hour at this
# size, mostly in incremental routing, so the tree's hook repairs slew,
# capacitance, setup and hold, and what routing leaves is for the ECO stage.
export SKIP_INCREMENTAL_REPAIR = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_prepare.tcl
