# four-state reset check of the block and the pair in Icarus Verilog
XCHECK_DIR := build/verif/reset_xcheck

.PHONY: reset-xcheck reset-xcheck-test

reset-xcheck:
	scripts/reset_xcheck.sh -o $(XCHECK_DIR)

# the same check on a copy with one unreset flop must fail
reset-xcheck-test:
	scripts/reset_xcheck_test.sh

# own benches of the block, each case a process of its own; RTL_DIR=DIR runs them
# on the RTL files found in DIR in place of those under rtl/
STREAM_DIR := build/verif/stream_recovery
PARTIAL_DIR := build/verif/reset_partial
RTL_DIR ?=
RTL_OPTION = $(if $(RTL_DIR),-r $(RTL_DIR))

.PHONY: stream-recovery reset-partial

# dropped batches: a short stream, a long stream with a dropped first batch, an outage of 8,221 batches
stream-recovery:
	scripts/case_bench.sh $(RTL_OPTION) -o $(STREAM_DIR) stream_recovery A B C

# a core reset that reaches some flops one edge late, during table accesses; forces need Icarus
reset-partial:
	scripts/case_bench.sh -s icarus $(RTL_OPTION) -o $(PARTIAL_DIR) reset_partial estimator ring_update ring_init
