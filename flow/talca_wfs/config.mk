PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR := $(PROJECT_DIR)/flow/talca_wfs

export DESIGN_NAME = talca_wfs
export DESIGN_NICKNAME = talca_wfs
export PLATFORM = asap7
export NUM_CORES = 8

# sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(FLOW_DIR)/constraints/func.sdc
export SHIFT_SDC_FILE = $(FLOW_DIR)/constraints/shift.sdc
export SYNTH_HDL_FRONTEND = slang

# memories
MACRO_VIEWS = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/lef/fakeram_256x128.lef \
                         $(MACRO_VIEWS)/lef/fakeram_256x64.lef \
                         $(MACRO_VIEWS)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/lib/NLDM/fakeram_256x128.lib \
                         $(MACRO_VIEWS)/lib/NLDM/fakeram_256x64.lib \
                         $(MACRO_VIEWS)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# synthesis
# LVT maps the logic and the flops, SLVT is loaded for timing repair only.
# DFFHQx4 has no scan twin, and the platform's own list would be restored
# over an ordinary assignment.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *_ASAP7_75t_SL
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SKIP_REPORT_METRICS = 1

# corners: setup at the slow one, hold at the fast one
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SLOW_VT = LVT SLVT
export FAST_VT = LVT SLVT

# floorplan
# the requirement's starting utilization, from which the floorplan stage derives an
# outline beside the stated one; the stated outline holds more (the outline check)
export CORE_UTILIZATION = 54
export OUTLINE_RATIO = 1.3
export CORE_MARGIN = 1.08
# the outline of the RTL freeze, width and height in um
export DIE_OUTLINE = 169.344 130.950
export MACRO_HALO = 2.0
export MACRO_CHANNEL = 18.4

# placement
export PLACE_DENSITY = 0.62
# the flow read within 1 ps of sign-off in run 9; the margin is for the changes after the tree
export SETUP_SLACK_MARGIN = 10

# scan
export SCAN_CHAINS_CORE = 8
export SCAN_CHAINS_RING = 1

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
