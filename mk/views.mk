# hand-off views of the routed block
# An empty VIEWS_SPEF has the parasitics estimated, for views of an unrouted database.
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_DB ?= $(RESULTS)/6_final.odb
VIEWS_SPEF ?= $(RESULTS)/6_final.spef
VIEWS_GDS ?= $(RESULTS)/6_final.gds
VIEWS_NETLIST ?= $(RESULTS)/6_final.v
VIEWS_FINAL_SDC ?= $(RESULTS)/6_final.sdc
VIEWS_STAMPS ?= $(BUILD_DIR)/stamps
VIEWS_SDC := $(FLOW)/constraints/views.sdc
VIEW_STAGE = scripts/run_stage.sh $(VIEWS_STAMPS)

.PHONY: views do-views

views: gds
	@$(MAKE) --no-print-directory do-views

# one openroad session for each corner, so that no view takes another corner's timing
do-views:
	@mkdir -p $(VIEWS_DIR) $(LOGS)
	@$(VIEW_STAGE) views_lef $(VIEWS_DIR)/talca_wfs.lef $(FLOW)/views_abstract.tcl $(VIEWS_DB) -- \
	  "VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) openroad -exit -no_init -threads 1 $(FLOW)/views_abstract.tcl 2>&1 | tee $(LOGS)/views_lef.log"
	@for corner in slow typical fast; do \
	  $(VIEW_STAGE) views_$$corner $(VIEWS_DIR)/talca_wfs_$$corner.lib $(FLOW)/views.tcl $(VIEWS_SDC) $(VIEWS_DB) $(VIEWS_SPEF) -- \
	    "VIEW_CORNER=$$corner VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$(VIEWS_SDC) VIEWS_DIR=$(VIEWS_DIR) \
	     openroad -exit -no_init -threads 1 $(FLOW)/views.tcl 2>&1 | tee $(LOGS)/views_$$corner.log" || exit 1; \
	done
	$(if $(VIEWS_GDS),cp $(VIEWS_GDS) $(VIEWS_DIR)/talca_wfs.gds)
	$(if $(VIEWS_NETLIST),cp $(VIEWS_NETLIST) $(VIEWS_DIR)/talca_wfs.v)
	$(if $(VIEWS_SPEF),cp $(VIEWS_SPEF) $(VIEWS_DIR)/talca_wfs.spef)
	$(if $(VIEWS_FINAL_SDC),cp $(VIEWS_FINAL_SDC) $(VIEWS_DIR)/talca_wfs.sdc)
