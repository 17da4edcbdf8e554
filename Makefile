# cnr build: the ORFS flow to GDS, hand-off views, checks, sign-off

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK_HOME ?= build/flow
RESULTS = $(WORK_HOME)/results/asap7/cnr/base
REPORTS = $(WORK_HOME)/reports/asap7/cnr/base

# The platform sets DONT_USE_CELLS itself, so the whole list goes on make's command line.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" $(ORFS_ARGS)

OPENROAD = openroad -no_init -no_splash -exit

.PHONY: synth floorplan place cts grt route eco eco2 eco3 finish signoff signoff-run filter-latency stream-sweeps stream-sweeps-bad unit check-place check-place-bad check-floorplan check-floorplan-bad early signoff-design ci clean-place

# Each stage runs again only when the content of its inputs, or the result of
# the stage before it, changes. A new checkout keeps its stages this way, while
# the flow's own rules would go by the files' dates and redo everything.
STAMPS = $(WORK_HOME)/stamps
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS = design.json $(RTL_FILES) flow/config.mk constraints/cnr_flow.sdc constraints/cnr_interfaces.sdc
FLOORPLAN_INPUTS = flow/floorplan.py flow/place_pins.tcl flow/scan_swap.tcl flow/place_macros.tcl flow/pdn.tcl
PLACE_INPUTS = flow/scan_stitch.tcl flow/port_buffers.tcl flow/connect_supplies.tcl
CTS_INPUTS = flow/backend.mk flow/cts_prepare.tcl flow/clock_gate_split.tcl flow/cts_finish.tcl flow/clock_tree_sinks.tcl \
	flow/scan_hold_chains.tcl
ROUTE_INPUTS = flow/backend.mk flow/grt_prepare.tcl flow/grt_finish.tcl
ECO_INPUTS = flow/backend.mk flow/extract.tcl flow/eco_timing.tcl flow/eco.tcl flow/eco_after.tcl flow/port_buffers.tcl
FINISH_INPUTS = flow/backend.mk flow/final_report_prepare.tcl

# $(1) stage, $(2) stamp of the stage before, $(3) inputs, $(4) commands of the stage
define stage
	@mkdir -p $(STAMPS)
	@cat $(2) $(3) | sha256sum > $(STAMPS)/$(1).want
	@if cmp -s $(STAMPS)/$(1).want $(STAMPS)/$(1); then echo "$(1): inputs unchanged, results kept"; \
	else rm -f $(STAMPS)/$(1) && $(4) && mv $(STAMPS)/$(1).want $(STAMPS)/$(1); fi
endef

synth:
	$(call stage,synth,,$(SYNTH_INPUTS),$(ORFS) clean_synth synth)

# Cells and area by RTL unit from the flat netlist, with the flattened RTL
# for the instance that drives each named net. The table names the last
# commit that changed the synthesis inputs. doc/unit_cells.rst is a copy of
# its output.
UNIT_TABLE = $(WORK_HOME)/unit_table
UNIT_TABLE_ARGS = --stat $(REPORTS)/synth_stat.txt --elaborated $(UNIT_TABLE)/cnr_flat.json \
	--liberty $$($(ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')
SYNTH_COMMIT = $$(git log -1 --format=%h -- $(SYNTH_INPUTS))$$(git diff --quiet HEAD -- $(SYNTH_INPUTS) || echo ' with uncommitted changes')

.PHONY: unit-table unit-table-bad unit-table-flat
unit-table-flat: synth
	mkdir -p $(UNIT_TABLE)
	yosys -q -p "read_rtlil $(RESULTS)/1_1_yosys_canonicalize.rtlil; hierarchy -check -top cnr; \
		flatten -scopename; write_json $(UNIT_TABLE)/cnr_flat.json"

unit-table: unit-table-flat
	python3 scripts/unit_table.py $(UNIT_TABLE_ARGS) --netlist $(RESULTS)/1_2_yosys.v \
		--commit "$(SYNTH_COMMIT)" --out $(UNIT_TABLE)/unit_cells.rst

# A netlist with two flops taken out and one gate added that drives nothing,
# which the script must reject on both counts
unit-table-bad: unit-table-flat
	mkdir -p $(UNIT_TABLE)/bad
	python3 tests/cases/unit_table_bad/break_netlist.py --netlist $(RESULTS)/1_2_yosys.v \
		--out $(UNIT_TABLE)/bad/1_2_yosys_broken.v
	! python3 scripts/unit_table.py $(UNIT_TABLE_ARGS) --netlist $(UNIT_TABLE)/bad/1_2_yosys_broken.v \
		--out $(UNIT_TABLE)/bad/unit_cells.rst > $(UNIT_TABLE)/bad/unit_table.txt
	cat $(UNIT_TABLE)/bad/unit_table.txt
	grep -q '^FAIL totals: ' $(UNIT_TABLE)/bad/unit_table.txt
	grep -q '^FAIL cell _9999999_ (INVx1_ASAP7_75t_R) has no unit' $(UNIT_TABLE)/bad/unit_table.txt
	test ! -e $(UNIT_TABLE)/bad/unit_cells.rst

# The outline follows the synthesized area
floorplan: synth
	python3 flow/floorplan.py --stat $(REPORTS)/synth_stat.txt \
		--out $(WORK_HOME)/floorplan.mk --record $(WORK_HOME)/floorplan.json
	$(call stage,floorplan,$(STAMPS)/synth,$(FLOORPLAN_INPUTS) $(WORK_HOME)/floorplan.mk,$(ORFS) clean_floorplan do-floorplan)

place: floorplan
	$(call stage,place,$(STAMPS)/floorplan,$(PLACE_INPUTS),$(ORFS) clean_place do-place)

cts: place
	$(call stage,cts,$(STAMPS)/place,$(CTS_INPUTS),$(ORFS) clean_cts do-cts)

# Global and detailed routing are stages of their own, so that a stopped
# detailed route restarts from the global route. The hook after global
# routing is given here, with the stage whose stamp covers it.
grt: cts
	$(call stage,grt,$(STAMPS)/cts,$(ROUTE_INPUTS),$(ORFS) clean_route do-grt POST_GLOBAL_ROUTE_TCL=$(abspath flow/grt_finish.tcl))

# Detailed routing runs on ROUTE_CORES threads, with jemalloc in place of the
# C library's allocator. The router's memory rises through each group of
# workers and falls when the group ends. With the C library's allocator it
# did not fall, and the router held 46 GB from its first iteration on (third
# pass, 8 threads). With jemalloc it falls to 5 to 11 GB between groups, and
# the first iteration took 38 minutes at 14 threads against 77 at 8, with the
# same 35,062 violations; the peak within a group stays at 46 GB (fourth
# pass). The ECO stage's router runs the same way. The thread count is part
# of the stage's inputs.
ROUTE_CORES ?= 14
JEMALLOC = /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
route: grt
	@test -f $(JEMALLOC) || { echo "route: $(JEMALLOC) not found (Debian package libjemalloc2)"; exit 1; }
	$(call stage,route,$(STAMPS)/grt,<(echo ROUTE_CORES=$(ROUTE_CORES) LD_PRELOAD=$(JEMALLOC)),rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.* \
		&& LD_PRELOAD=$(JEMALLOC) $(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route \
		&& $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc)

# ECO on the routed database: what the extracted wires show of slew,
# capacitance, setup and hold is repaired, and the changed nets are routed
# again, together with clock pins over the clock slew limit and ports without
# a buffer of their own. It is on by default; CNR_ECO=0 passes the routed
# database through unchanged. Its router steps were first run to the end on
# the fourth pass's routed database (sixth pass: 985 violations after the
# incremental step, none after five more, about an hour in all).
CNR_ECO ?= 1
# A second round repairs what the first leaves, on its routed wires: the
# first round's hold repair sees its own new nets only by estimate, and on
# the fourth pass's database it left three endpoints short by up to 36.9 ps
# behind the new clock buffers (sixth pass). A third round does the same for
# the second, whose own clock buffers left three scan inputs of the slot
# registers short by up to 1.6 ps on the layout of 0f9a33b.
ifeq ($(CNR_ECO),1)
# Each extraction, and the figures after a round's routing, run in sessions
# of their own (flow/extract.tcl, flow/eco_after.tcl). A later round starts
# from the extraction that the round before it was timed on. A round's
# session can end with signal 11 once it has written its database: on the
# layout of 0f9a33b the first round's did so in the global router's
# destructor, at exit, after its last line. A round whose report ends with
# the line that follows its writes therefore stands, and the stage says so;
# one that stops before that line fails the stage. The database is then
# extracted and timed in new sessions, and sign-off judges the result.
eco_extract = CNR_EXTRACT_ODB=$(RESULTS)/$(1).odb CNR_EXTRACT_SPEF=$(RESULTS)/$(2).spef \
		$(ORFS) run RUN_SCRIPT=flow/extract.tcl RUN_LOG_NAME_STEM=$(2)_extract > /dev/null \
	&& test -f $(RESULTS)/$(2).spef
eco_round = $(if $(filter 5_route,$(1)),$(call eco_extract,$(1),$(2)_before),cp $(RESULTS)/$(1)_after.spef $(RESULTS)/$(2)_before.spef) \
	&& { CNR_ECO_IN=$(1) CNR_ECO_OUT=$(2) LD_PRELOAD=$(JEMALLOC) \
		$(ORFS) run NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=$(2) > /dev/null \
	|| { test "$$(tail -n 1 $(REPORTS)/$(2).rpt)" = "written: $(2).odb and $(2).sdc" \
		&& echo "$(2): the session failed after writing its database and SDC ($(2).log); the round stands"; }; } \
	&& test -f $(RESULTS)/$(2).odb \
	&& $(call eco_extract,$(2),$(2)_after) \
	&& CNR_ECO_OUT=$(2) $(ORFS) run NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=flow/eco_after.tcl RUN_LOG_NAME_STEM=$(2)_after > /dev/null
else
eco_round = cp $(RESULTS)/$(1).odb $(RESULTS)/$(2).odb && cp $(RESULTS)/$(1).sdc $(RESULTS)/$(2).sdc
endif
ECO_STAMP_TEXT = <(echo CNR_ECO=$(CNR_ECO) ROUTE_CORES=$(ROUTE_CORES) LD_PRELOAD=$(JEMALLOC))
eco: route
	$(call stage,eco,$(STAMPS)/route,$(ECO_INPUTS) $(ECO_STAMP_TEXT),rm -f $(RESULTS)/5_4_eco.odb $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_4_eco_before.spef $(RESULTS)/5_4_eco_after.spef \
		&& $(call eco_round,5_route,5_4_eco) && test -f $(RESULTS)/5_4_eco.odb)
eco2: eco
	$(call stage,eco2,$(STAMPS)/eco,$(ECO_INPUTS) $(ECO_STAMP_TEXT),rm -f $(RESULTS)/5_5_eco2.odb $(RESULTS)/5_5_eco2.sdc $(RESULTS)/5_5_eco2_before.spef $(RESULTS)/5_5_eco2_after.spef \
		&& $(call eco_round,5_4_eco,5_5_eco2) && test -f $(RESULTS)/5_5_eco2.odb)
eco3: eco2
	$(call stage,eco3,$(STAMPS)/eco2,$(ECO_INPUTS) $(ECO_STAMP_TEXT),rm -f $(RESULTS)/5_6_eco3.odb $(RESULTS)/5_6_eco3.sdc $(RESULTS)/5_6_eco3_before.spef $(RESULTS)/5_6_eco3_after.spef \
		&& $(call eco_round,5_5_eco2,5_6_eco3) && test -f $(RESULTS)/5_6_eco3.odb)

# Final report with extraction and drop analysis, then the merged GDS. The
# ECO's database stands in for the flow's density fill, which this kit has not.
finish: eco3
	$(call stage,finish,$(STAMPS)/eco3,$(FINISH_INPUTS),$(ORFS) clean_finish \
		&& cp $(RESULTS)/5_6_eco3.odb $(RESULTS)/6_1_fill.odb && cp $(RESULTS)/5_6_eco3.sdc $(RESULTS)/6_1_fill.sdc \
		&& $(ORFS) do-6_final.sdc do-6_report do-gds)

# Router memory probe: global routing and the first two iterations of
# detailed routing (DETAILED_ROUTE_END_ITERATION = 1 ends after iteration 1)
# from the tree stage's database, with the top routing layer set to
# PROBE_TOP_LAYER, in a work folder of its own. Nothing of the flow reads its
# results. It prints the router's memory lines (DRT-0267) and the process's
# peak, to set beside the route stage (M7 on top). It tested the guess that
# a router worker's size follows the number of routing layers: with M6 on
# top the router's memory was the same within 1% (runs/route_memory_probe_ba22121.rst).
PROBE_TOP_LAYER ?= M6
PROBE_HOME = $(WORK_HOME)-probe-$(PROBE_TOP_LAYER)
PROBE_RESULTS = $(PROBE_HOME)/results/asap7/cnr/base
PROBE_LOGS = $(PROBE_HOME)/logs/asap7/cnr/base
PROBE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(PROBE_HOME) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	MAX_ROUTING_LAYER=$(PROBE_TOP_LAYER) PRE_GLOBAL_ROUTE_TCL=$(abspath flow/probe_grt_prepare.tcl)
.PHONY: route-memory-probe route-memory-probe-grt
# Global routing alone, which can run beside another flow's; the detailed
# route's iterations need the machine's memory to itself. The hook
# flow/probe_grt_prepare.tcl sets the routing layers and lets global routing
# through with overflow, which it reports.
route-memory-probe-grt: cts
	rm -rf $(PROBE_HOME)
	mkdir -p $(PROBE_RESULTS) $(PROBE_LOGS)
	cp $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(PROBE_RESULTS)/
	/usr/bin/time -f "%e s, peak %M kB" -o $(PROBE_LOGS)/5_1_grt.time \
		$(PROBE_ORFS) NUM_CORES=$(NUM_CORES) do-grt POST_GLOBAL_ROUTE_TCL=$(abspath flow/grt_finish.tcl)
	@echo "route-memory-probe, top layer $(PROBE_TOP_LAYER):"
	@grep -E 'GRT-002[01]' $(PROBE_LOGS)/5_1_grt.log
	@sed -n '/Final congestion report/,/Total wirelength/p' $(PROBE_LOGS)/5_1_grt.log
	@echo "global route: $$(cat $(PROBE_LOGS)/5_1_grt.time)"

route-memory-probe:
	@test -f $(JEMALLOC) || { echo "route-memory-probe: $(JEMALLOC) not found (Debian package libjemalloc2)"; exit 1; }
	@test -f $(PROBE_RESULTS)/5_1_grt.odb || { echo "route-memory-probe: run make route-memory-probe-grt first"; exit 1; }
	rm -f $(PROBE_RESULTS)/5_2_route.odb
	LD_PRELOAD=$(JEMALLOC) /usr/bin/time -f "%e s, peak %M kB" -o $(PROBE_LOGS)/5_2_route.time \
		$(PROBE_ORFS) NUM_CORES=$(ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=1 do-5_2_route
	@echo "route-memory-probe, top layer $(PROBE_TOP_LAYER):"
	@grep -E 'Number of violations|DRT-0267|Total wire length on LAYER M[2-7] ' $(PROBE_LOGS)/5_2_route.log
	@echo "detailed route, iterations 0 and 1: $$(cat $(PROBE_LOGS)/5_2_route.time)"

# Router memory probe, second kind: the global route's database with the
# grid's M1 to M2 via arrays at another cut pitch (PROBE_V1_PITCH, um), then
# detailed routing to its end, as the route stage runs it, in a work folder
# of its own. flow/probe_v1_pdn.tcl rebuilds the grid and prints its shapes
# by layer, and the -drop target gives the flow's estimate of the static
# drop of both grids. The guides are the flow's own, so the router's memory
# lines (DRT-0267) set beside the route stage's differ only by the grid.
# Nothing of the flow reads its results.
PROBE_V1_PITCH ?= 0.54
PROBE_V1_HOME = $(WORK_HOME)-probe-v1
PROBE_V1_RESULTS = $(PROBE_V1_HOME)/results/asap7/cnr/base
PROBE_V1_LOGS = $(PROBE_V1_HOME)/logs/asap7/cnr/base
PROBE_V1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(PROBE_V1_HOME) DONT_USE_CELLS="$(DONT_USE_CELLS)"
.PHONY: route-memory-probe-v1 route-memory-probe-v1-grid route-memory-probe-v1-drop
route-memory-probe-v1-grid: grt
	rm -rf $(PROBE_V1_HOME)
	mkdir -p $(PROBE_V1_RESULTS) $(PROBE_V1_LOGS)
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(PROBE_V1_RESULTS)/
	CNR_PROBE_V1_STEP=grid CNR_PROBE_V1_PITCH=$(PROBE_V1_PITCH) $(PROBE_V1_ORFS) run \
		RUN_SCRIPT=$(abspath flow/probe_v1_pdn.tcl) RUN_LOG_NAME_STEM=probe_v1_grid > /dev/null
	@grep -E '^probe-v1' $(PROBE_V1_LOGS)/probe_v1_grid.log
	@grep -q '^probe-v1: grid rebuilt and written' $(PROBE_V1_LOGS)/probe_v1_grid.log

# The flow's estimate of the static drop, of the flow's grid and the probe's,
# with the cells' default activity
route-memory-probe-v1-drop:
	@test -f $(PROBE_V1_LOGS)/probe_v1_grid.log || { echo "route-memory-probe-v1-drop: run make route-memory-probe-v1-grid first"; exit 1; }
	CNR_PROBE_V1_STEP=drop CNR_PROBE_V1_PITCH=$(PROBE_V1_PITCH) $(ORFS) run \
		RUN_SCRIPT=$(abspath flow/probe_v1_pdn.tcl) RUN_LOG_NAME_STEM=probe_v1_drop_flow > /dev/null
	CNR_PROBE_V1_STEP=drop CNR_PROBE_V1_PITCH=$(PROBE_V1_PITCH) $(PROBE_V1_ORFS) run \
		RUN_SCRIPT=$(abspath flow/probe_v1_pdn.tcl) RUN_LOG_NAME_STEM=probe_v1_drop > /dev/null
	@for log in $(WORK_HOME)/logs/asap7/cnr/base/probe_v1_drop_flow.log $(PROBE_V1_LOGS)/probe_v1_drop.log; do \
		grep -E 'Worstcase voltage|Average voltage|Percentage drop|^probe-v1' $$log; \
		grep -q '^probe-v1 drop of' $$log || exit 1; done

route-memory-probe-v1:
	@test -f $(JEMALLOC) || { echo "route-memory-probe-v1: $(JEMALLOC) not found (Debian package libjemalloc2)"; exit 1; }
	@grep -q '^probe-v1: grid rebuilt and written' $(PROBE_V1_LOGS)/probe_v1_grid.log || { echo "route-memory-probe-v1: run make route-memory-probe-v1-grid first"; exit 1; }
	rm -f $(PROBE_V1_RESULTS)/5_2_route.odb
	LD_PRELOAD=$(JEMALLOC) /usr/bin/time -f "%e s, peak %M kB" -o $(PROBE_V1_LOGS)/5_2_route.time \
		$(PROBE_V1_ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	@echo "route-memory-probe-v1, M1 to M2 cut pitch $(PROBE_V1_PITCH) um:"
	@grep -E 'DRT-0033|Number of violations|DRT-0267|Total wire length' $(PROBE_V1_LOGS)/5_2_route.log
	@echo "detailed route: $$(cat $(PROBE_V1_LOGS)/5_2_route.time)"

clean-place:
	$(ORFS) clean_floorplan clean_place
	rm -f $(WORK_HOME)/floorplan.mk $(WORK_HOME)/floorplan.json $(STAMPS)/floorplan $(STAMPS)/place

# CI checks on the placed database, one session for each sign-off mode
CHECKS = $(WORK_HOME)/checks
check-place: check-place-func check-place-shift

check-place-%:
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/place_$*.txt
	-CNR_MODE=$* CNR_CHECKS=$(CHECKS) CNR_PLACED=$(RESULTS)/3_place.odb \
		$(ORFS) run RUN_SCRIPT=flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_$* > /dev/null
	grep -q '^DONE 0 failed' $(CHECKS)/place_$*.txt || { cat $(CHECKS)/place_$*.txt; exit 1; }

# A broken copy of the placed database and broken constraints, which every
# check above must reject
BAD_PLACE = tests/cases/place_bad
check-place-bad:
	mkdir -p $(CHECKS)/bad
	CNR_PLACED=$(RESULTS)/3_place.odb CNR_BROKEN=$(CHECKS)/bad/3_place_bad.odb \
		$(OPENROAD) $(BAD_PLACE)/break_placement.tcl > $(CHECKS)/bad/break.log
	-CNR_MODE=func CNR_CHECKS=$(CHECKS)/bad CNR_PLACED=$(CHECKS)/bad/3_place_bad.odb CNR_SDC=$(BAD_PLACE)/cnr_bad.sdc \
		$(ORFS) run RUN_SCRIPT=flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_bad > /dev/null
	cat $(CHECKS)/bad/place_func.txt
	for check in sdc_matches unconstrained_endpoints macros supply_pins; do \
		grep -q "^FAIL $$check" $(CHECKS)/bad/place_func.txt || { echo "check $$check passed a bad input"; exit 1; }; \
	done

# Floorplan and scan targets on the placed database
check-floorplan:
	openroad -python -no_splash -exit scripts/check_floorplan.py --db $(RESULTS)/3_place.odb \
		--record $(WORK_HOME)/floorplan.json --stage placed

# A hand-made bad floorplan that the check must reject
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
check-floorplan-bad:
	! openroad -python -no_splash -exit scripts/check_floorplan.py --stage floorplan \
		--def tests/cases/floorplan_bad/cnr_bad.def \
		--lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/fakeram7_256x256.lef $(PLATFORM_LEF)/fakeram_256x128.lef

# Sign-off's constraint and tap checks on the placed database
early:
	signoff run signoff/cnr.toml --early $(RESULTS)/3_place.odb --out build/signoff/cnr-early -j $(NUM_CORES)

# Full sign-off from a clean checkout: the flow to GDS, the hand-off views, the
# sign-off command in both modes at every corner, the project's own checks of
# the routed design and of the views, and the filter latency. Every step runs,
# and the target fails if any step failed. The steps run side by side, each
# logged under build/signoff/steps. The sign-off configuration reads the flow's
# results and the views under build/flow, so the views are written first.
# SIGNOFF_ARGS=--record writes runs/signoff.csv from the run.
SIGNOFF_LOGS = build/signoff/steps
SIGNOFF_STEPS = signoff-run check-scan-shift check-reset-sim check-clock-tree check-floorplan-final check-views filter-latency
signoff: finish
	$(MAKE) --no-print-directory -j 2 do-views
	$(MAKE) --no-print-directory $(FINAL_NETLIST)
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		( $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$$step.status ) & \
	done; wait; \
	for step in $(SIGNOFF_STEPS); do \
		tail -n 40 $(SIGNOFF_LOGS)/$$step.log; \
		if [ "$$(cat $(SIGNOFF_LOGS)/$$step.status)" = 0 ]; then echo "SIGNOFF STEP $$step passed"; \
		else failed=$$((failed + 1)); echo "SIGNOFF STEP $$step failed"; fi; \
	done; test $$failed -eq 0

signoff-run:
	signoff run signoff/cnr.toml -j $(NUM_CORES) $(SIGNOFF_ARGS)

filter-latency:
	sh tests/unit/run_pipeline_occupancy.sh

# Holds after a fall of the width, lag growth and drain times on streams of
# every width, outside CI (about 40 min on 14 threads)
stream-sweeps:
	python3 tests/unit/run_stream_sweeps.py --jobs $(NUM_CORES)

# A held-cycle limit below the measured one that the sweeps must reject
stream-sweeps-bad:
	! python3 tests/unit/run_stream_sweeps.py --jobs $(NUM_CORES) --build build/stream_sweeps_bad \
		--only fall --widths 200,512 --random-streams 0 --late-hold-limit 50

# The bench passes, so its mutants run too, and since the RTL freeze its coverage
signoff-design:
	signoff run signoff/cnr.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES)

# Model checks and unit testbenches: ring and input, filter and upsampler,
# and the pipeline's occupancy and filter latency inside the whole design
unit:
	python3 model/test_model.py
	sh tests/unit/run_ring_input.sh
	sh tests/unit/run_datapath.sh
	sh tests/unit/run_pipeline_occupancy.sh
	sh tests/unit/run_alternating_holds.sh
	sh tests/unit/run_port_faults.sh

# Everything CI runs, each step counted and timed, its log under $(CI_LOGS). The
# RTL's steps need no layout, so they start beside synthesis. They run at a lower
# priority, because the flow is the longer lane and should keep its cores. The
# checks of the placed database run side by side once placement has passed. A
# step that did not run fails.
CI_LOGS = $(WORK_HOME)/ci
CI_RTL = signoff-design unit
CI_FLOW = synth floorplan place
CI_PLACED = check-place-func check-place-shift check-floorplan early
CI_STEP = env MAKE=$(MAKE) .ci/step $(CI_LOGS)
ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); start=$$(date +%s); \
	for step in $(CI_RTL); do \
		nice -n 10 $(CI_STEP) $$step & \
	done; \
	for step in $(CI_FLOW); do \
		$(CI_STEP) $$step || break; \
	done; \
	if [ "$$(cut -d ' ' -f 1 $(CI_LOGS)/$(lastword $(CI_FLOW)).status 2> /dev/null)" = 0 ]; then \
		for step in $(CI_PLACED); do \
			$(CI_STEP) $$step & \
		done; \
	fi; \
	wait; \
	passed=0; failed=0; \
	echo "CI steps, start, end and duration"; \
	for step in $(CI_RTL) $(CI_FLOW) $(CI_PLACED); do \
		if ! read -r status begin end 2> /dev/null < $(CI_LOGS)/$$step.status; then \
			echo "CI step $$step did not run"; failed=$$((failed + 1)); continue; \
		fi; \
		if [ "$$status" = 0 ]; then verdict=passed; passed=$$((passed + 1)); else verdict=failed; failed=$$((failed + 1)); fi; \
		printf '%-18s %-7s %s %s %6d s\n' $$step $$verdict $$(date -d @$$begin +%T) $$(date -d @$$end +%T) $$((end - begin)); \
	done; \
	echo "CI took $$(($$(date +%s) - start)) s"; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Hand-off views

# Each session takes one thread, so that make -j 2 writes two views at once.
# VIEWS_SOURCE names the database that the sessions read. A placed one
# (3_place) gives every view but the GDS and the SPEF, with estimated wires.
# The first line of each view names the database with its checksum, and
# VIEWS_ORIGIN may add the run that made it.
VIEWS = $(WORK_HOME)/views
VIEWS_SOURCE ?= 6_final
VIEWS_DATABASE = $(RESULTS)/$(VIEWS_SOURCE).odb
VIEWS_ORIGIN ?=
VIEWS_LOGS = $(WORK_HOME)/logs/asap7/cnr/base
VIEWS_CONSTRAINTS = constraints/cnr_func.sdc constraints/cnr_shift.sdc constraints/cnr_interfaces.sdc
VIEWS_NAME = $(VIEWS_SOURCE).odb$(if $(VIEWS_ORIGIN), of $(VIEWS_ORIGIN)), sha256 $$(sha256sum $(VIEWS_DATABASE) | cut -c 1-16)
VIEWS_SESSION = CNR_VIEWS=$(abspath $(VIEWS)) CNR_VIEWS_SOURCE=$(VIEWS_SOURCE) CNR_VIEWS_ORIGIN="$(VIEWS_NAME)" \
	/usr/bin/time -f "%e s, peak %M kB" -o $(VIEWS_LOGS)/$(1).time $(ORFS) run NUM_CORES=1 RUN_LOG_NAME_STEM=$(1)
VIEW_CORNER_ss = slow
VIEW_CORNER_ff = fast
VIEWS_PARTS = $(foreach mode,func shift,$(foreach tag,ss ff,$(VIEWS)/timing_$(mode)_$(tag).txt))

.PHONY: views do-views keep-views
views: finish
	$(MAKE) --no-print-directory do-views

do-views: $(VIEWS)/cnr_func.sdc $(VIEWS)/cnr_shift.sdc $(VIEWS)/cnr_ss.lib $(VIEWS)/cnr_ff.lib \
		$(VIEWS)/cnr_ss_min.lib $(VIEWS)/cnr_ff_min.lib $(VIEWS)/cnr_timing.txt \
		$(VIEWS)/cnr.gds $(VIEWS)/cnr_slow.spef $(VIEWS)/cnr_fast.spef
	@for log in $(VIEWS_LOGS)/views_*.time; do echo "$$(basename $$log .time): $$(cat $$log)"; done

# The views that the repository keeps, copied after a run that changed them
keep-views: do-views
	mkdir -p views
	cp $(VIEWS)/cnr.lef $(VIEWS)/cnr_ss.lib $(VIEWS)/cnr_ff.lib $(VIEWS)/cnr_ss_min.lib $(VIEWS)/cnr_ff_min.lib \
		$(VIEWS)/cnr_timing.txt views/

$(VIEWS)/cnr.gds: $(RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# The kit has one set of extraction rules, so the slow and the fast corner
# share one extraction
$(VIEWS)/cnr_slow.spef: $(RESULTS)/6_final.spef
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/cnr_fast.spef: $(VIEWS)/cnr_slow.spef
	ln -f $< $@

# The func session writes the netlist and the LEF too
$(VIEWS)/cnr_%.sdc: $(VIEWS_DATABASE) flow/write_views.tcl $(VIEWS_CONSTRAINTS)
	@mkdir -p $(VIEWS) $(VIEWS_LOGS)
	rm -f $@ $(if $(filter func,$*),$(VIEWS)/cnr.v $(VIEWS)/cnr.lef)
	CNR_MODE=$* $(call VIEWS_SESSION,views_$*) RUN_SCRIPT=flow/write_views.tcl > /dev/null \
		|| { tail -n 20 $(VIEWS_LOGS)/views_$*.log; exit 1; }
	test -s $@ $(if $(filter func,$*),-a -s $(VIEWS)/cnr.v -a -s $(VIEWS)/cnr.lef)

# Timing summary of one mode at one corner, each in a session that loads only
# that corner. The func sessions write the Liberty models too, the max model
# from the latest paths and the min model from the earliest.
$(VIEWS)/timing_func_%.txt: $(VIEWS)/cnr_func.sdc flow/write_timing_views.tcl
	rm -f $@ $(VIEWS)/cnr_$*.lib $(VIEWS)/cnr_$*_min.lib
	CNR_MODE=func CNR_CORNER=$(VIEW_CORNER_$*) $(call VIEWS_SESSION,views_func_$*) RUN_SCRIPT=flow/write_timing_views.tcl > /dev/null \
		|| { tail -n 20 $(VIEWS_LOGS)/views_func_$*.log; exit 1; }
	test -s $@ -a -s $(VIEWS)/cnr_$*.lib -a -s $(VIEWS)/cnr_$*_min.lib

$(VIEWS)/timing_shift_%.txt: $(VIEWS)/cnr_shift.sdc flow/write_timing_views.tcl
	rm -f $@
	CNR_MODE=shift CNR_CORNER=$(VIEW_CORNER_$*) $(call VIEWS_SESSION,views_shift_$*) RUN_SCRIPT=flow/write_timing_views.tcl > /dev/null \
		|| { tail -n 20 $(VIEWS_LOGS)/views_shift_$*.log; exit 1; }
	test -s $@

$(VIEWS)/cnr_%.lib: $(VIEWS)/timing_func_%.txt
	test -s $@

$(VIEWS)/cnr_%_min.lib: $(VIEWS)/timing_func_%.txt
	test -s $@

$(VIEWS)/cnr_timing.txt: $(VIEWS_PARTS)
	{ echo "cnr timing summary. Generated by make do-views (flow/write_timing_views.tcl) from $(VIEWS_NAME). Do not edit."; \
	  echo "Times in ps. Port slack is against the budget or bound of the flat SDC. Setup and Hold are taken as sign-off"; \
	  echo "takes them, with the OCV derates and every port driven by BUFx4_ASAP7_75t_L and loaded with 4 fF. Setup n"; \
	  echo "and Hold n are nominal, without the derates and with the clock ports undriven, as the Liberty models see them,"; \
	  echo "and so is the arrival on each reference line at the register that a budget counts from. Timed counts the"; \
	  echo "ports with a setup and with a hold path. Insertion and skew are without the derates, the clock ports driven."; \
	  for part in $^; do echo; cat $$part; done; } > $@.tmp
	mv $@.tmp $@

# The LEF and each corner's pair of Liberty models read back as a top level
# reads them, the max model for setup and the min model for hold, and their
# port timing held to the timing summary
VIEW_LABEL_ss = SS
VIEW_LABEL_ff = FF
READ_VIEWS = CNR_VIEW_LEF=$(VIEWS)/cnr.lef CNR_VIEW_SUMMARY=$(VIEWS)/cnr_timing.txt \
	CNR_TOP_NETLIST=tests/cases/views_top/cnr_top.v FLOW_HOME=$(FLOW_HOME) $(OPENROAD) scripts/read_views.tcl

.PHONY: check-views check-views-ss check-views-ff check-views-bad

# Both corners run, whatever the first gives
check-views:
	status=0; for tag in ss ff; do $(MAKE) --no-print-directory check-views-$$tag || status=1; done; exit $$status

check-views-ss check-views-ff: check-views-%:
	CNR_VIEW_CORNER=$(VIEW_LABEL_$*) CNR_VIEW_LIB=$(VIEWS)/cnr_$*.lib CNR_VIEW_MIN_LIB=$(VIEWS)/cnr_$*_min.lib \
		$(READ_VIEWS) > $(VIEWS)/read_views_$*.txt; \
		status=$$?; cat $(VIEWS)/read_views_$*.txt; test $$status -eq 0
	grep -q '^VIEWS READ BACK PASS' $(VIEWS)/read_views_$*.txt

# Two bad models at SS, which the read-back must reject: a max model without
# the setup arc of s_axis_tvalid, and a min model whose clock-to-output arc
# of s_axis_tready is 30 ps late, which must fail on that port's hold alone
check-views-bad:
	mkdir -p $(VIEWS)/bad
	python3 tests/cases/views_bad/drop_arc.py --lib $(VIEWS)/cnr_ss.lib --pin s_axis_tvalid --type setup_rising \
		--out $(VIEWS)/bad/cnr_ss.lib
	! CNR_VIEW_CORNER=SS CNR_VIEW_LIB=$(VIEWS)/bad/cnr_ss.lib CNR_VIEW_MIN_LIB=$(VIEWS)/cnr_ss_min.lib \
		$(READ_VIEWS) > $(VIEWS)/bad/read_views.txt
	cat $(VIEWS)/bad/read_views.txt
	grep -q '^FAIL s_axis_in/setup_arcs ' $(VIEWS)/bad/read_views.txt
	python3 tests/cases/views_bad/shift_arc.py --lib $(VIEWS)/cnr_ss_min.lib --pin s_axis_tready --type rising_edge \
		--delay 30 --out $(VIEWS)/bad/cnr_ss_min.lib
	! CNR_VIEW_CORNER=SS CNR_VIEW_LIB=$(VIEWS)/cnr_ss.lib CNR_VIEW_MIN_LIB=$(VIEWS)/bad/cnr_ss_min.lib \
		$(READ_VIEWS) > $(VIEWS)/bad/read_views_min.txt
	cat $(VIEWS)/bad/read_views_min.txt
	grep -q '^FAIL s_axis_tready/hold_slack ' $(VIEWS)/bad/read_views_min.txt
	grep -q '^PASS s_axis_tready/setup_slack ' $(VIEWS)/bad/read_views_min.txt

# Own sign-off scripts, on the routed database: scan shift through every
# chain, four-state reset, clock insertion and skew, final floorplan. Each
# -bad target shows its script rejecting a bad input.
OWN_CHECKS ?= $(WORK_HOME)/own_checks
FINAL_ODB ?= $(RESULTS)/6_final.odb
FINAL_SDC ?= $(RESULTS)/6_final.sdc
FINAL_NETLIST = $(OWN_CHECKS)/$(basename $(notdir $(FINAL_ODB))).v
OWN_BAD = $(OWN_CHECKS)/bad

.PHONY: own-checks own-checks-bad check-scan-shift check-scan-shift-bad check-reset-sim check-reset-sim-bad \
	check-clock-tree check-clock-tree-bad check-floorplan-final check-floorplan-final-bad

own-checks: check-scan-shift check-reset-sim check-clock-tree check-floorplan-final
own-checks-bad: check-scan-shift-bad check-reset-sim-bad check-clock-tree-bad check-floorplan-final-bad

$(FINAL_NETLIST): $(FINAL_ODB)
	mkdir -p $(OWN_CHECKS)
	CNR_ODB=$< CNR_NETLIST=$@ $(OPENROAD) scripts/write_netlist.tcl > $(OWN_CHECKS)/write_netlist.log

check-scan-shift: $(FINAL_NETLIST)
	python3 scripts/scan_shift.py --netlist $< --build $(OWN_CHECKS)/scan_shift

check-scan-shift-bad: $(FINAL_NETLIST)
	mkdir -p $(OWN_BAD)
	python3 tests/cases/scan_shift_bad/break_chain.py --netlist $< --chain 3 --out $(OWN_BAD)/cnr_chain_broken.v
	! python3 scripts/scan_shift.py --netlist $(OWN_BAD)/cnr_chain_broken.v --build $(OWN_BAD)/scan_shift \
		> $(OWN_BAD)/scan_shift.txt
	cat $(OWN_BAD)/scan_shift.txt
	grep -q '^FAIL scan_chain/3 ' $(OWN_BAD)/scan_shift.txt
	! grep -q '^FAIL scan_chain/[012456789] ' $(OWN_BAD)/scan_shift.txt

check-reset-sim: $(FINAL_NETLIST)
	python3 scripts/reset_sim.py --netlist $< --build $(OWN_CHECKS)/reset_sim

check-reset-sim-bad: $(FINAL_NETLIST)
	mkdir -p $(OWN_BAD)
	python3 tests/cases/reset_sim_bad/break_reset.py --netlist $< --port ring_out_valid --out $(OWN_BAD)/cnr_reset_broken.v
	! python3 scripts/reset_sim.py --netlist $(OWN_BAD)/cnr_reset_broken.v --build $(OWN_BAD)/reset_sim \
		> $(OWN_BAD)/reset_sim.txt
	cat $(OWN_BAD)/reset_sim.txt
	grep -q '^FAIL reset/ring_out_valid ' $(OWN_BAD)/reset_sim.txt

check-clock-tree:
	mkdir -p $(OWN_CHECKS)
	CNR_TREE_ODB=$(FINAL_ODB) CNR_TREE_SDC=$(FINAL_SDC) $(OPENROAD) scripts/clock_tree.tcl > $(OWN_CHECKS)/clock_tree.txt; \
		status=$$?; cat $(OWN_CHECKS)/clock_tree.txt; test $$status -eq 0
	grep -q '^CLOCK TREE PASS' $(OWN_CHECKS)/clock_tree.txt

# The placed database has no tree
check-clock-tree-bad:
	mkdir -p $(OWN_BAD)
	! CNR_TREE_ODB=$(RESULTS)/3_place.odb CNR_TREE_SDC=$(RESULTS)/3_place.sdc $(OPENROAD) scripts/clock_tree.tcl \
		> $(OWN_BAD)/clock_tree.txt
	cat $(OWN_BAD)/clock_tree.txt
	grep -q '^FAIL clock_tree_built/clk ' $(OWN_BAD)/clock_tree.txt

check-floorplan-final:
	openroad -python -no_splash -exit scripts/check_floorplan.py --db $(FINAL_ODB) \
		--record $(WORK_HOME)/floorplan.json --stage final

# A hand-made routed layout and floorplan record that the final stage must reject
check-floorplan-final-bad:
	mkdir -p $(OWN_BAD)
	! openroad -python -no_splash -exit scripts/check_floorplan.py --stage final \
		--def tests/cases/floorplan_final_bad/cnr_final_bad.def --record tests/cases/floorplan_final_bad/floorplan_bad.json \
		--lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
		$(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef > $(OWN_BAD)/floorplan_final.txt
	cat $(OWN_BAD)/floorplan_final.txt
	for check in starting_utilization slvt_share pin_sides signal_wires scan_chain/0; do \
		grep -q "^FAIL $$check " $(OWN_BAD)/floorplan_final.txt || { echo "check $$check passed a bad input"; exit 1; }; \
	done
