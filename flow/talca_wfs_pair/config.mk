PAIR_PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PAIR_FLOW_DIR := $(PAIR_PROJECT_DIR)/flow/talca_wfs_pair

export DESIGN_NAME = talca_wfs_pair
export DESIGN_NICKNAME = talca_wfs_pair
export PLATFORM = asap7
export NUM_CORES = 2

# sources
export VERILOG_FILES = $(PAIR_PROJECT_DIR)/rtl/talca_wfs_pair.sv
export SDC_FILE = $(PAIR_FLOW_DIR)/constraints/func.sdc
export SHIFT_SDC_FILE = $(PAIR_FLOW_DIR)/constraints/shift.sdc
export SYNTH_HDL_FRONTEND = slang

# the hardened block, by its hand-off views
BLOCK_VIEWS = $(PAIR_PROJECT_DIR)/build/talca_wfs/views
export ADDITIONAL_LEFS = $(BLOCK_VIEWS)/talca_wfs.lef
export ADDITIONAL_GDS = $(BLOCK_VIEWS)/talca_wfs.gds
export ADDITIONAL_LIBS = $(BLOCK_VIEWS)/talca_wfs_slow.lib

# synthesis
# synth.tcl maps the pair and places its port buffers, so the flow adds none.
export ASAP7_USE_VT = LVT
export CORNER = WC
export DONT_BUFFER_PORTS = 1
export SKIP_REPORT_METRICS = 1

# corners: one view of the block for each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BLOCK_VIEWS)/talca_wfs_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BLOCK_VIEWS)/talca_wfs_fast.lib

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
