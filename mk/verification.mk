# four-state reset check of the block and the pair in Icarus Verilog
XCHECK_DIR := build/verif/reset_xcheck

.PHONY: reset-xcheck reset-xcheck-test

reset-xcheck:
	scripts/reset_xcheck.sh -o $(XCHECK_DIR)

# the same check on a copy with one unreset flop must fail
reset-xcheck-test:
	scripts/reset_xcheck_test.sh
