# settings of the pair's own stages, read by mk/pair.mk

# block views and netlist
export BLOCK_VIEWS ?= build/talca_wfs/views
PAIR_NETLIST ?= build/talca_wfs_pair/results/1_synth.v

# floorplan: a margin on the row grid and on the M4 to M7 tracks
export PAIR_MARGIN = 8.64

# clock taps
export PAIR_TAP_ROOT = BUFx8_ASAP7_75t_L
export PAIR_TAP_BRANCH = BUFx12f_ASAP7_75t_L
export PAIR_TAP_LEAF = BUFx12f_ASAP7_75t_L
export PAIR_TAP_LIMIT_PS = 5

# timing
export PAIR_SDC = flow/talca_wfs_pair/constraints/func.sdc

# routing
export PAIR_THREADS ?= 4
