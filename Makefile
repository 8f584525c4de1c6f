SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW := flow/talca_wfs
include $(FLOW)/config.mk
include $(FLOW)/route.mk
include mk/verification.mk
include mk/checks.mk
include mk/views.mk
include mk/pair.mk
include mk/timing.mk
include mk/pictures.mk

BUILD_DIR ?= build/talca_wfs
RESULTS := $(BUILD_DIR)/results
LOGS := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports
export BUILD_DIR RESULTS REPORTS
export FLOW_SCRIPTS := $(abspath $(FLOW))

PYTHON_EXE ?= python3

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW)/config.mk) \
	WORK_HOME=$(abspath $(BUILD_DIR)) \
	RESULTS_DIR=$(abspath $(RESULTS)) \
	LOG_DIR=$(abspath $(LOGS)) \
	REPORTS_DIR=$(abspath $(REPORTS)) \
	OBJECTS_DIR=$(abspath $(BUILD_DIR)/objects)
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
STAGE = scripts/run_stage.sh $(BUILD_DIR)/stamps
COMMON = $(FLOW)/config.mk $(FLOW)/load.tcl $(SDC_FILE)
ROUTED = $(FLOW)/route.mk $(FLOW)/routed_load.tcl

# run an own stage: name, script, input database, output database
define own_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@$(STAGE) $(1) $(RESULTS)/$(4) $(COMMON) $(FLOW)/$(2) $(RESULTS)/$(3) $(5) -- \
	  "INPUT_DB=$(RESULTS)/$(3) OUTPUT_DB=$(RESULTS)/$(4) $(OPENROAD) $(FLOW)/$(2) 2>&1 | tee $(LOGS)/$(1).log"
endef

.PHONY: cts global_route detail_route fill eco eco-wires-test final gds route signoff signoff-block signoff-pair checks
.PHONY: ci ci-verify synth floorplan scan_swap macros pins tapcell pdn global_place scan_stitch repair detail_place place place_report pair-synth slvt-share ci-flow check-floorplan check-floorplan-test clean

synth:
	@mkdir -p $(LOGS) $(REPORTS)
	@$(STAGE) synth $(RESULTS)/1_synth.odb $(VERILOG_FILES) $(FLOW)/config.mk $(SDC_FILE) -- \
	  "$(ORFS) clean_synth && $(ORFS) synth"

floorplan: synth
	$(call own_stage,2_1_floorplan,floorplan.tcl,1_synth.odb,2_1_floorplan.odb)

scan_swap: floorplan
	$(call own_stage,2_2_scan_swap,scan_swap.tcl,2_1_floorplan.odb,2_2_scan_swap.odb)

macros: scan_swap
	$(call own_stage,2_3_macros,macros.tcl,2_2_scan_swap.odb,2_3_macros.odb)

pins: macros
	$(call own_stage,2_4_pins,pins.tcl,2_3_macros.odb,2_4_pins.odb)

tapcell: pins
	$(call own_stage,2_5_tapcell,tapcell.tcl,2_4_pins.odb,2_5_tapcell.odb)

pdn: tapcell
	$(call own_stage,2_6_pdn,pdn.tcl,2_5_tapcell.odb,2_6_pdn.odb)

global_place: pdn
	$(call own_stage,3_1_global_place,global_place.tcl,2_6_pdn.odb,3_1_global_place.odb)

scan_stitch: global_place
	$(call own_stage,3_2_scan_stitch,scan_stitch.tcl,3_1_global_place.odb,3_2_scan_stitch.odb,$(FLOW)/synchronizers.tcl $(RESULTS)/1_2_yosys.v)

repair: scan_stitch
	$(call own_stage,3_3_repair,repair.tcl,3_2_scan_stitch.odb,3_3_repair.odb)

detail_place: repair
	$(call own_stage,3_4_detail_place,detail_place.tcl,3_3_repair.odb,3_4_detail_place.odb)

place_report: detail_place
	@$(STAGE) 3_5_place_report $(REPORTS)/3_5_place_report.txt $(COMMON) $(FLOW)/place_report.tcl scripts/slvt_share.tcl scripts/layout_image.py $(RESULTS)/3_4_detail_place.odb -- \
	  "INPUT_DB=$(RESULTS)/3_4_detail_place.odb $(OPENROAD) $(FLOW)/place_report.tcl 2>&1 | tee $(LOGS)/3_5_place_report.log && \
	   klayout -zz -r scripts/layout_image.py -rd boxes=$(REPORTS)/place_boxes.txt -rd png=$(REPORTS)/place.png"

place: place_report

cts: detail_place
	$(call own_stage,4_1_cts,cts.tcl,3_4_detail_place.odb,4_1_cts.odb,$(ROUTED) $(FLOW)/scan_reorder.tcl $(FLOW)/synchronizers.tcl $(RESULTS)/1_2_yosys.v)

global_route: cts
	$(call own_stage,5_1_global_route,global_route.tcl,4_1_cts.odb,5_1_global_route.odb,$(ROUTED))

detail_route: global_route
	$(call own_stage,5_2_detail_route,detail_route.tcl,5_1_global_route.odb,5_2_detail_route.odb,$(ROUTED))

fill: detail_route
	$(call own_stage,5_3_fill,fill.tcl,5_2_detail_route.odb,5_3_fill.odb,$(ROUTED))

# ECO on the routed block, in two passes each on a fresh extraction: the repair pass
# (flavour swaps, resized cells, hold buffers and a route of the changed nets with
# every other net held), then the final pass (flavour swaps only). Every net's wires
# and pins are then compared with the stage's input. Between them come the marker
# rounds (eco_markers.sh) and the class rounds (eco_classes.sh). The class rounds are
# set to none: a round frees about 1,400 nets around the 45 markers outside the stock
# block's classes, and every route of the router that frees nets has added corner
# spacings between nets (run 13: 36 to 137 for 192 nets rerouted; release 1.1 build:
# 40 to 47 to 67 in two marker rounds; stock gcd: 1 to 2), which the round's choice
# refuses. ECO_CLASS_ROUNDS=1 or more runs them.
# The repair pass swaps flavours only (ECO_ROUTE_REPAIR=0). Its resized cells and hold
# buffers need a route of their nets with the other nets held as special wires, and in
# run 14 that route left four corner-to-corner spacings under 20 nm between its nets
# and held ones (sign-off's drc: M2.S.6 and M3.S.6; routing: Corner Spacing), which the
# router does not see against held wires. The swaps alone gave setup +5.7 ps and hold
# +3.5 ps at sign-off on the same route (run 11).
eco: fill
	@$(STAGE) 5_4_eco $(RESULTS)/5_4_eco.odb $(COMMON) $(ROUTED) $(FLOW)/extract.tcl $(FLOW)/eco.tcl $(FLOW)/route_hold.tcl $(FLOW)/eco_reroute.tcl $(FLOW)/eco_markers.sh $(FLOW)/eco_classes.sh scripts/route_check.tcl scripts/route_classes.py $(FLOW)/route_classes.txt scripts/eco_wires.py $(RESULTS)/5_3_fill.odb -- \
	  "INPUT_DB=$(RESULTS)/5_3_fill.odb OUTPUT_SPEF=$(RESULTS)/5_4_eco_before.spef $(OPENROAD) $(FLOW)/extract.tcl 2>&1 | tee $(LOGS)/5_4_extract.log && \
	   ECO_ROUTE_REPAIR=0 ECO_PASS=repair INPUT_DB=$(RESULTS)/5_3_fill.odb OUTPUT_DB=$(RESULTS)/5_4_eco_repair.odb ECO_SPEF=$(RESULTS)/5_4_eco_before.spef $(OPENROAD) $(FLOW)/eco.tcl 2>&1 | tee $(LOGS)/5_4_eco.log && \
	   LOGS=$(LOGS) $(FLOW)/eco_markers.sh '$(OPENROAD)' && \
	   ECO_CLASS_ROUNDS=0 LOGS=$(LOGS) $(FLOW)/eco_classes.sh '$(OPENROAD)' && \
	   INPUT_DB=$(RESULTS)/5_4_eco_routed.odb OUTPUT_SPEF=$(RESULTS)/5_4_eco_repaired.spef $(OPENROAD) $(FLOW)/extract.tcl 2>&1 | tee $(LOGS)/5_4_extract_repaired.log && \
	   ECO_PASS=final INPUT_DB=$(RESULTS)/5_4_eco_routed.odb OUTPUT_DB=$(RESULTS)/5_4_eco.odb ECO_SPEF=$(RESULTS)/5_4_eco_repaired.spef $(OPENROAD) $(FLOW)/eco.tcl 2>&1 | tee $(LOGS)/5_4_eco_final.log && \
	   openroad -python -exit scripts/eco_wires.py $(RESULTS)/5_3_fill.odb $(RESULTS)/5_4_eco.odb $(REPORTS)/5_4_eco_nets.txt $(REPORTS)/5_4_eco_neighbours.txt 2>&1 | tee $(LOGS)/5_4_eco_wires.log"

# the wire comparison must fail on a result with one clock net's wire taken off
eco-wires-test: eco
	@if openroad -python -exit scripts/eco_wires.py $(RESULTS)/5_3_fill.odb $(RESULTS)/5_4_eco.odb $(REPORTS)/5_4_eco_nets.txt $(REPORTS)/5_4_eco_neighbours.txt --damage > $(LOGS)/5_4_eco_wires_test.log 2>&1; then \
	  echo "eco-wires-test: a damaged clock net passed the comparison"; exit 1; \
	elif ! grep -q 'eco_wires: FAIL .* clock nets' $(LOGS)/5_4_eco_wires_test.log; then \
	  echo "eco-wires-test: the comparison stopped without a finding, see $(LOGS)/5_4_eco_wires_test.log"; exit 1; \
	else \
	  grep 'eco_wires: FAIL' $(LOGS)/5_4_eco_wires_test.log; \
	fi

final: eco
	@$(STAGE) 6_1_final $(RESULTS)/6_final.odb $(COMMON) $(ROUTED) $(FLOW)/final.tcl $(RESULTS)/5_4_eco.odb -- \
	  "INPUT_DB=$(RESULTS)/5_4_eco.odb $(OPENROAD) $(FLOW)/final.tcl 2>&1 | tee $(LOGS)/6_1_final.log"

# GDS: the flow's own stream-out merges the cells' and memories' layouts into the routed DEF
gds: final
	@$(STAGE) 6_2_gds $(RESULTS)/6_final.gds $(RESULTS)/6_final.def $(RESULTS)/6_final.odb scripts/wire_shapes.py scripts/gds_wire_patch.py -- \
	  "rm -f $(RESULTS)/6_1_merged.gds $(RESULTS)/6_final.gds && $(ORFS) do-gds 2>&1 | tee $(LOGS)/6_2_gds.log && \
	   openroad -python -exit scripts/wire_shapes.py $(RESULTS)/6_final.odb $(RESULTS)/6_final_wires.txt 2>&1 | tee -a $(LOGS)/6_2_gds.log && \
	   $(PYTHON_EXE) scripts/gds_wire_patch.py $(RESULTS)/6_1_merged.gds $(RESULTS)/6_final_wires.txt $(RESULTS)/6_final.gds 2>&1 | tee -a $(LOGS)/6_2_gds.log"

route: gds

slvt-share: detail_place
	SLVT_DB=$(RESULTS)/3_4_detail_place.odb openroad -exit -no_init -threads 1 scripts/slvt_share.tcl

check-floorplan: detail_place
	openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

check-floorplan-test: detail_place
	LOGS=$(LOGS) scripts/check_floorplan_test.sh

# the pair level, synthesized around the block's ports
PAIR_RESULTS := build/talca_wfs_pair/results

pair-synth:
	@mkdir -p $(PAIR_RESULTS)
	@$(STAGE) pair_synth $(PAIR_RESULTS)/1_synth.v $(VERILOG_FILES) flow/talca_wfs_pair/synth.tcl -- \
	  "PAIR_RESULTS=$(PAIR_RESULTS) yosys -c flow/talca_wfs_pair/synth.tcl > $(PAIR_RESULTS)/1_synth.log 2>&1"

# one mode's constraints on a database: every name matched, every endpoint constrained
define check_mode
	INPUT_DB=$(1) MODE_SDC=$(2) $(OPENROAD) $(FLOW)/check_constraints.tcl 2>&1 | tee $(LOGS)/check_$(notdir $(2)).log
endef

# CI: the flow through global placement and scan stitching, its constraints in both
# modes, the early sign-off of both levels, and the floorplan rules with their own test
ci-flow: scan_stitch pair-synth
	$(call check_mode,$(RESULTS)/3_2_scan_stitch.odb,$(SDC_FILE))
	$(call check_mode,$(RESULTS)/3_2_scan_stitch.odb,$(SHIFT_SDC_FILE))
	signoff run signoff/talca_wfs.toml --early $(RESULTS)/3_2_scan_stitch.odb
	signoff run signoff/talca_wfs_pair.toml --early $(PAIR_RESULTS)/1_synth.v
	CHECK_DB=$(RESULTS)/3_2_scan_stitch.odb openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	CHECK_DB=$(RESULTS)/3_2_scan_stitch.odb LOGS=$(LOGS) scripts/check_floorplan_test.sh

# the README's test command: model and cases, own benches, bench and mutants of both levels, then the flow
# the bench runs and the flow go side by side, seven and eight threads
ci:
	$(MAKE) -j 2 --output-sync=target ci-verify ci-flow

ci-verify:
	python3 -m pytest -q model scripts/test_route_classes.py
	python3 tests/gen_cases.py --check
	$(MAKE) reset-xcheck reset-xcheck-test stream-recovery reset-partial
	signoff run signoff/talca_wfs.toml --only lock,design,bench,coverage,mutants -j 7 --out build/signoff/ci_talca_wfs
	signoff run signoff/talca_wfs_pair.toml --only lock,design,bench,coverage,mutants -j 7 --out build/signoff/ci_talca_wfs_pair

# Sign-off of both levels from the committed files: the block to GDS and its views,
# the pair to GDS, the sign-off command on each, then the project's own checks and
# their bad-input tests. Every step runs, and the target fails if any failed.
signoff-block: gds
	signoff run signoff/talca_wfs.toml -j 6

# The pair's levels check reads the block's own run, which is made only when it is missing.
signoff-pair: pair
	@test -f build/signoff/talca_wfs/report.json || $(MAKE) --no-print-directory signoff-block
	signoff run signoff/talca_wfs_pair.toml -j 6

checks: gds views pair
	@failed=0; \
	for target in check-scan check-clock check-outline check-pins check-slvt check-route-stock check-route liberty-check flat-timing reset-xcheck pair-ir pair-config \
	              check-scan-test check-clock-test check-outline-test check-pins-test check-slvt-test check-route-test \
	              liberty-check-test flat-timing-test reset-xcheck-test pair-ir-test pair-power-test eco-wires-test; do \
	  $(MAKE) --no-print-directory $$target || { echo "checks: $$target failed"; failed=1; }; \
	done; \
	exit $$failed

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-block || status=1; \
	$(MAKE) --no-print-directory signoff-pair || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)
