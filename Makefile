# cnr build: synthesis and placement through ORFS, checks, sign-off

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

.PHONY: synth floorplan place unit check-place check-place-bad check-floorplan check-floorplan-bad early signoff-design ci clean-place

synth:
	$(ORFS) synth

# The outline follows the synthesized area, and a new outline restarts the floorplan
floorplan: synth
	python3 flow/floorplan.py --stat $(REPORTS)/synth_stat.txt \
		--out $(WORK_HOME)/floorplan.mk --record $(WORK_HOME)/floorplan.json
	if [ $(WORK_HOME)/floorplan.mk -nt $(RESULTS)/2_1_floorplan.odb ]; then $(ORFS) clean_floorplan; fi
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

clean-place:
	$(ORFS) clean_floorplan clean_place
	rm -f $(WORK_HOME)/floorplan.mk $(WORK_HOME)/floorplan.json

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

# The bench passes, so its mutants run too
signoff-design:
	signoff run signoff/cnr.toml --only lock,design,bench,mutants -j $(NUM_CORES)

# Model checks and unit testbenches: ring and input, filter and upsampler,
# and the pipeline's occupancy and filter latency inside the whole design
unit:
	python3 model/test_model.py
	sh tests/unit/run_ring_input.sh
	sh tests/unit/run_datapath.sh
	sh tests/unit/run_pipeline_occupancy.sh

# Everything CI runs, each step counted. The checks of the placed database run side by side.
CI_CHECKS = check-place-func check-place-shift check-floorplan early signoff-design unit
ci:
	@mkdir -p $(WORK_HOME)/ci; passed=0; failed=0; \
	if $(MAKE) --no-print-directory place; then passed=1; echo "CI step place passed"; \
	else failed=1; echo "CI step place failed"; fi; \
	for step in $(CI_CHECKS); do \
		( $(MAKE) --no-print-directory $$step > $(WORK_HOME)/ci/$$step.log 2>&1; echo $$? > $(WORK_HOME)/ci/$$step.status ) & \
	done; wait; \
	for step in $(CI_CHECKS); do \
		tail -n 20 $(WORK_HOME)/ci/$$step.log; \
		if [ "$$(cat $(WORK_HOME)/ci/$$step.status)" = 0 ]; then passed=$$((passed + 1)); echo "CI step $$step passed"; \
		else failed=$$((failed + 1)); echo "CI step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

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
