# ORFS settings for cnr, read from the project root

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = cnr
export DESIGN_NICKNAME = cnr
export PLATFORM = asap7

# Sources
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SDC_FILE = $(PROJECT_DIR)/constraints/cnr_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
MACRO_NAMES = fakeram7_256x256 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# Libraries: LVT first gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The stock report after each stage took minutes at 140,000 cells; make check-place
# reports the placed timing instead
export SKIP_REPORT_METRICS = 1

# Synthesis
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_MEMORY_MAX_BITS = 8192

# Floorplan. Timing repair on wire-load models took minutes an iteration at
# 140,000 cells and gained little, so the buffers from synthesis are removed here
# and placement buffers and sizes by wire.
export REMOVE_ABC_BUFFERS = 1
-include $(WORK_HOME)/floorplan.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/place_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/place_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement. The routability mode of global placement inflated no cell on this
# design and took a fifth of its time, with the same placement without it.
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/connect_supplies.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree, routing and final report
include $(FLOW_DIR)/backend.mk
