# pictures of the routed block, its clock tree and the pair, from the databases named here
PICTURES_DIR ?= $(BUILD_DIR)/pictures
PICTURES_DB ?= $(RESULTS)/6_final.odb
PICTURES_SPEF ?= $(RESULTS)/6_final.spef
PICTURES_PAIR_DB ?= build/talca_wfs_pair/results/6_final.odb
PICTURES_CLOCK ?= clk_core
PICTURES_NAME ?= routed
PICTURES_WIDTH ?= 800
PICTURE_OPENROAD = openroad -exit -no_init -threads 2
PICTURE_DRAW = $(PYTHON_EXE) scripts/picture_draw.py

.PHONY: pictures

# An empty PICTURES_SPEF times the clock tree on placement parasitics.
pictures:
	@mkdir -p $(PICTURES_DIR)
	PICTURE_KIND=block PICTURE_DB=$(PICTURES_DB) PICTURE_BOXES=$(PICTURES_DIR)/block_boxes.txt \
	  $(PICTURE_OPENROAD) scripts/picture_boxes.tcl > $(PICTURES_DIR)/block_boxes.log 2>&1
	$(PICTURE_DRAW) $(PICTURES_DIR)/block_boxes.txt $(PICTURES_DIR)/talca_wfs_units.png --kind block \
	  --width $(PICTURES_WIDTH) --title "talca_wfs, $(PICTURES_NAME): cells by unit"
	PICTURE_KIND=clock PICTURE_DB=$(PICTURES_DB) PICTURE_SPEF=$(PICTURES_SPEF) PICTURE_CLOCK=$(PICTURES_CLOCK) \
	  PICTURE_SDC=$(FLOW)/constraints/views.sdc PICTURE_BOXES=$(PICTURES_DIR)/clock_boxes.txt \
	  $(PICTURE_OPENROAD) scripts/picture_boxes.tcl > $(PICTURES_DIR)/clock_boxes.log 2>&1
	$(PICTURE_DRAW) $(PICTURES_DIR)/clock_boxes.txt $(PICTURES_DIR)/talca_wfs_clock_tree.png --kind clock \
	  --width $(PICTURES_WIDTH) --title "talca_wfs, $(PICTURES_NAME): $(PICTURES_CLOCK) tree"
	PICTURE_KIND=pair PICTURE_DB=$(PICTURES_PAIR_DB) PICTURE_BOXES=$(PICTURES_DIR)/pair_boxes.txt \
	  $(PICTURE_OPENROAD) scripts/picture_boxes.tcl > $(PICTURES_DIR)/pair_boxes.log 2>&1
	$(PICTURE_DRAW) $(PICTURES_DIR)/pair_boxes.txt $(PICTURES_DIR)/talca_wfs_pair_units.png --kind pair \
	  --width 900 --block-boxes $(PICTURES_DIR)/block_boxes.txt --title "talca_wfs_pair, $(PICTURES_NAME): two instances"
