# the pair level, from its synthesized netlist and the block's views
PAIR_FLOW := flow/talca_wfs_pair
include $(PAIR_FLOW)/config.mk

PAIR_BUILD ?= build/talca_wfs_pair
PAIR_OUT = $(PAIR_BUILD)/results
PAIR_LOGS = $(PAIR_BUILD)/logs
PAIR_REPORTS = $(PAIR_BUILD)/reports
PAIR_VIEWS_TARGET ?= views
PAIR_COMMON = $(PAIR_FLOW)/config.mk $(PAIR_FLOW)/load.tcl $(BLOCK_VIEWS)/talca_wfs.lef \
              $(BLOCK_VIEWS)/talca_wfs_slow.lib $(BLOCK_VIEWS)/talca_wfs_slow_early.lib \
              $(BLOCK_VIEWS)/talca_wfs_fast.lib $(BLOCK_VIEWS)/talca_wfs_fast_early.lib
# the functional constraints source the port latency table
PAIR_CONSTRAINTS = $(PAIR_SDC) $(PAIR_FLOW)/constraints/port_latency.tcl
PAIR_OPENROAD = PAIR_RESULTS=$(PAIR_OUT) PAIR_REPORTS=$(PAIR_REPORTS) openroad -exit -no_init -threads $(PAIR_THREADS)
PAIR_STAGE = scripts/run_stage.sh $(PAIR_BUILD)/stamps

# run a stage of the pair: name, script, input database, output database, more inputs
define pair_stage
	@mkdir -p $(PAIR_LOGS) $(PAIR_REPORTS)
	@$(PAIR_STAGE) pair_$(1) $(PAIR_OUT)/$(4) $(PAIR_COMMON) $(PAIR_FLOW)/$(2) $(PAIR_OUT)/$(3) $(5) -- \
	  "INPUT_DB=$(PAIR_OUT)/$(3) OUTPUT_DB=$(PAIR_OUT)/$(4) $(PAIR_OPENROAD) $(PAIR_FLOW)/$(2) 2>&1 | tee $(PAIR_LOGS)/$(1).log"
endef

.PHONY: pair pair-floorplan pair-pdn pair-clock-tap pair-place pair-route pair-final pair-gds pair-config pair-power-test pair-ir pair-ir-test

pair-floorplan: pair-synth $(PAIR_VIEWS_TARGET)
	@mkdir -p $(PAIR_OUT) $(PAIR_LOGS)
	@$(PAIR_STAGE) pair_floorplan $(PAIR_OUT)/2_1_floorplan.odb $(PAIR_COMMON) $(PAIR_FLOW)/floorplan.tcl $(PAIR_NETLIST) -- \
	  "INPUT_NETLIST=$(PAIR_NETLIST) OUTPUT_DB=$(PAIR_OUT)/2_1_floorplan.odb $(PAIR_OPENROAD) $(PAIR_FLOW)/floorplan.tcl 2>&1 | tee $(PAIR_LOGS)/floorplan.log"

pair-pdn: pair-floorplan
	$(call pair_stage,pdn,pdn.tcl,2_1_floorplan.odb,2_2_pdn.odb)

pair-clock-tap: pair-pdn
	$(call pair_stage,clock_tap,clock_tap.tcl,2_2_pdn.odb,3_1_clock_tap.odb)

pair-place: pair-clock-tap
	$(call pair_stage,place,place.tcl,3_1_clock_tap.odb,3_2_place.odb,$(PAIR_CONSTRAINTS))

pair-route: pair-place
	$(call pair_stage,route,route.tcl,3_2_place.odb,4_route.odb)

# The final database, its parasitics and reports, then the clock taps' balance at
# each corner, in a session of its own with that corner's views alone.
pair-final: pair-route
	@$(PAIR_STAGE) pair_final $(PAIR_OUT)/6_final.odb $(PAIR_COMMON) $(PAIR_FLOW)/final.tcl $(PAIR_CONSTRAINTS) $(PAIR_OUT)/4_route.odb -- \
	  "INPUT_DB=$(PAIR_OUT)/4_route.odb $(PAIR_OPENROAD) $(PAIR_FLOW)/final.tcl 2>&1 | tee $(PAIR_LOGS)/final.log"
	@for corner in slow fast; do \
	  $(PAIR_STAGE) pair_tap_$$corner $(PAIR_REPORTS)/tap_$$corner.txt $(PAIR_COMMON) $(PAIR_FLOW)/tap_report.tcl $(PAIR_OUT)/6_final.odb $(PAIR_OUT)/6_final.spef -- \
	    "PAIR_CORNER=$$corner INPUT_DB=$(PAIR_OUT)/6_final.odb $(PAIR_OPENROAD) $(PAIR_FLOW)/tap_report.tcl 2>&1 | tee $(PAIR_LOGS)/tap_$$corner.log && \
	     grep '^tap ' $(PAIR_LOGS)/tap_$$corner.log > $(PAIR_REPORTS)/tap_$$corner.txt" || exit 1; \
	done

# The cells' layouts and the block's GDS are merged into the routed DEF, each cell from
# one file (scripts/pair_gds.py). KLayout finds the LEFs from the DEF's folder, so the
# technology file is written for that folder.
PAIR_PLATFORM = $(FLOW_HOME)/platforms/asap7
PAIR_GDS_FILES = $(PAIR_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(BLOCK_VIEWS)/talca_wfs.gds

pair-gds: pair-final
	@$(PAIR_STAGE) pair_gds $(PAIR_OUT)/6_final.gds $(PAIR_OUT)/6_final.def $(PAIR_GDS_FILES) $(BLOCK_VIEWS)/talca_wfs.lef scripts/pair_gds.py -- \
	  "mkdir -p $(PAIR_BUILD)/objects && \
	   cp $(PAIR_PLATFORM)/lef/asap7_tech_1x_201209.lef $(PAIR_BUILD)/objects/klayout_tech.lef && \
	   $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	     --template $(PAIR_PLATFORM)/KLayout/asap7.lyt --output $(PAIR_BUILD)/objects/klayout.lyt \
	     --lef-files $(abspath $(PAIR_BUILD))/objects/klayout_tech.lef $(PAIR_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(abspath $(BLOCK_VIEWS))/talca_wfs.lef \
	     --reference-dir $(PAIR_OUT) && \
	   klayout -zz -rd design_name=talca_wfs_pair -rd in_def=$(PAIR_OUT)/6_final.def \
	     -rd in_files='$(PAIR_GDS_FILES)' -rd out_file=$(PAIR_OUT)/6_final.gds -rd allow_empty='fake.*' \
	     -rd tech_file=$(PAIR_BUILD)/objects/klayout.lyt -r scripts/pair_gds.py 2>&1 | tee $(PAIR_LOGS)/gds.log"

pair: pair-gds

# The pair's power configuration is taken from the builds: the bump points follow the
# M9 straps of the final database, and each instance draws the block's sign-off power.
# Both must equal the committed configuration's.
pair-config: pair-final
	INPUT_DB=$(PAIR_OUT)/6_final.odb openroad -exit -no_init $(PAIR_FLOW)/bumps.tcl | grep '^sources' > $(PAIR_REPORTS)/bumps.toml
	grep '^sources' signoff/talca_wfs_pair.toml | diff - $(PAIR_REPORTS)/bumps.toml
	scripts/pair_power.py --config signoff/talca_wfs_pair.toml --report build/signoff/talca_wfs/report.json

pair-power-test:
	scripts/pair_power_test.sh build/signoff/talca_wfs/report.json build/checks/pair_power_test

# The pair's drop with each instance's current drawn at its own M8-to-M9 via arrays, in
# the shares of the block's sign-off solve. Sign-off's ir check of the pair draws it at
# the instances' mid-height, under the bumps, and bounds nothing across the grid.
PAIR_IR_DB ?= $(PAIR_OUT)/6_final.odb
PAIR_IR_CURRENTS ?= build/signoff/talca_wfs/ir
PAIR_IR_WORK ?= build/checks/pair_ir

pair-ir:
	@mkdir -p $(PAIR_IR_WORK)
	scripts/pair_ir.py --odb $(PAIR_IR_DB) --currents $(PAIR_IR_CURRENTS) --work $(PAIR_IR_WORK) 2>&1 | tee $(PAIR_IR_WORK)/check.log

pair-ir-test:
	PAIR_IR_WORK=$(PAIR_IR_WORK)_test scripts/pair_ir_test.sh $(PAIR_IR_DB) $(PAIR_IR_CURRENTS)
