# hand-off views of the routed block
# An empty VIEWS_SPEF has the parasitics estimated, for views of an unrouted database.
# An empty VIEWS_FINAL_SDC has the functional constraints written from VIEWS_DB as the
# shift ones are.
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_DB ?= $(RESULTS)/6_final.odb
VIEWS_SPEF ?= $(RESULTS)/6_final.spef
VIEWS_GDS ?= $(RESULTS)/6_final.gds
VIEWS_NETLIST ?= $(RESULTS)/6_final.v
VIEWS_FINAL_SDC ?= $(RESULTS)/6_final.sdc
VIEWS_STAMPS ?= $(BUILD_DIR)/stamps
VIEWS_LOGS ?= $(LOGS)
VIEWS_SDC := $(FLOW)/constraints/views.sdc
VIEWS_CORNERS := slow typical fast
VIEW_STAGE = scripts/run_stage.sh $(VIEWS_STAMPS)
VIEW_OPENROAD = openroad -exit -no_init -threads 2

.PHONY: views do-views

views: gds
	@$(MAKE) --no-print-directory do-views

# One openroad session for each corner and view, so that no view takes another corner's
# timing. Each corner has a late (max) view, talca_wfs_CORNER.lib, from write_timing_model,
# and an early (min) view, talca_wfs_CORNER_early.lib: the late view with its
# clock-to-output tables taken from the block's early paths at the tables' loads
# (flow/talca_wfs/views_early.tcl). A chip reads the two with read_liberty -max and -min.
do-views:
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	@$(VIEW_STAGE) views_lef $(VIEWS_DIR)/talca_wfs.lef $(FLOW)/views_abstract.tcl $(VIEWS_DB) -- \
	  "VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) $(VIEW_OPENROAD) $(FLOW)/views_abstract.tcl 2>&1 | tee $(VIEWS_LOGS)/views_lef.log"
	@for corner in $(VIEWS_CORNERS); do \
	  $(VIEW_STAGE) views_$$corner $(VIEWS_DIR)/talca_wfs_$$corner.lib $(FLOW)/views.tcl $(VIEWS_SDC) $(VIEWS_DB) $(VIEWS_SPEF) -- \
	    "VIEW_CORNER=$$corner VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$(VIEWS_SDC) VIEWS_DIR=$(VIEWS_DIR) \
	     $(VIEW_OPENROAD) $(FLOW)/views.tcl 2>&1 | tee $(VIEWS_LOGS)/views_$$corner.log" || exit 1; \
	  $(VIEW_STAGE) views_$${corner}_early $(VIEWS_DIR)/talca_wfs_$${corner}_early.lib $(FLOW)/views.tcl $(FLOW)/views_early.tcl \
	    $(VIEWS_DIR)/talca_wfs_$$corner.lib $(VIEWS_SDC) $(VIEWS_DB) $(VIEWS_SPEF) -- \
	    "VIEW_CORNER=$$corner VIEW_EARLY=1 VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$(VIEWS_SDC) VIEWS_DIR=$(VIEWS_DIR) \
	     $(VIEW_OPENROAD) $(FLOW)/views.tcl 2>&1 | tee $(VIEWS_LOGS)/views_$${corner}_early.log" || exit 1; \
	done
	@$(MAKE) --no-print-directory views-modes views-copies

# Each mode's constraints resolved on the routed block with TT alone loaded, which sets the
# register that the port budgets refer to. The flow's own functional SDC, written on the
# same database, stands in for the first when given.
VIEWS_MODES = $(if $(VIEWS_FINAL_SDC),shift,func shift)

.PHONY: views-modes views-copies
views-modes:
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	@for mode in $(VIEWS_MODES); do \
	  source=$$([ $$mode = func ] && echo $(SDC_FILE) || echo $(SHIFT_SDC_FILE)); \
	  $(VIEW_STAGE) views_$$mode $(VIEWS_DIR)/talca_wfs_$$mode.sdc $(FLOW)/views.tcl $$source $(VIEWS_DB) $(VIEWS_SPEF) -- \
	    "VIEW_CORNER=typical VIEW_MODE=$$mode VIEWS_MODE_SDC=$$source VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_DIR=$(VIEWS_DIR) \
	     $(VIEW_OPENROAD) $(FLOW)/views.tcl 2>&1 | tee $(VIEWS_LOGS)/views_$$mode.log" || exit 1; \
	done

# The kit has one set of extraction rules, for nominal wires, so the parasitics of every
# corner are the one extraction of the routed block, as in sign-off's own parasitics.
views-copies:
	@mkdir -p $(VIEWS_DIR)
	$(if $(VIEWS_FINAL_SDC),cp -f $(VIEWS_FINAL_SDC) $(VIEWS_DIR)/talca_wfs_func.sdc)
	$(if $(VIEWS_GDS),cp -f $(VIEWS_GDS) $(VIEWS_DIR)/talca_wfs.gds)
	$(if $(VIEWS_NETLIST),cp -f $(VIEWS_NETLIST) $(VIEWS_DIR)/talca_wfs.v)
	$(if $(VIEWS_SPEF),for corner in $(VIEWS_CORNERS); do cp -f $(VIEWS_SPEF) $(VIEWS_DIR)/talca_wfs_$$corner.spef; done)
	@for corner in $(VIEWS_CORNERS); do \
	  test -f $(VIEWS_DIR)/talca_wfs_$$corner.lib -a -f $(VIEWS_DIR)/talca_wfs_$${corner}_early.lib \
	    || { echo "views: no late and early Liberty of $$corner in $(VIEWS_DIR)"; exit 1; }; \
	done
	@cd $(VIEWS_DIR) && sha256sum $$(ls talca_wfs* | grep -v sha256) > talca_wfs.sha256
	@echo "views: $(VIEWS_DIR) from $(VIEWS_DB)"
