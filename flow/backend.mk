# ORFS settings for cnr from the clock tree on, included by config.mk

# Clock tree. Timing is repaired in the hook, after the constraints are read
# again with the tree built, because the port budgets follow the tree.
export CNR_FLOW_SDC = $(PROJECT_DIR)/constraints/cnr_flow.sdc
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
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
