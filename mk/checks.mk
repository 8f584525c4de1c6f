# physical checks of one database, 6_final.odb unless CHECK_DB names another
CHECK_DB ?= build/talca_wfs/results/6_final.odb
CHECK_SPEF ?= $(if $(filter %6_final.odb,$(CHECK_DB)),$(CHECK_DB:.odb=.spef))
CHECK_LOGS := build/checks
CHECK_OPENROAD = openroad -exit -no_init -threads 2

.PHONY: check-scan check-clock check-outline check-pins check-slvt
.PHONY: check-scan-test check-clock-test check-outline-test check-pins-test check-slvt-test

check-scan:
	scripts/scan_shift.sh $(CHECK_DB)

check-clock:
	@mkdir -p $(CHECK_LOGS)
	CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) $(CHECK_OPENROAD) scripts/clock_insertion.tcl 2>&1 | tee $(CHECK_LOGS)/clock_insertion.log

check-outline:
	@mkdir -p $(CHECK_LOGS)
	CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/outline_check.tcl 2>&1 | tee $(CHECK_LOGS)/outline_check.log

check-pins:
	@mkdir -p $(CHECK_LOGS)
	CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/pin_match.tcl 2>&1 | tee $(CHECK_LOGS)/pin_match.log

check-slvt:
	@mkdir -p $(CHECK_LOGS)
	SLVT_DB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/slvt_share.tcl 2>&1 | tee $(CHECK_LOGS)/slvt_share.log

# each check against copies of the database with a fault planted
check-scan-test:
	scripts/scan_shift_test.sh $(CHECK_DB)

check-clock-test:
	scripts/clock_insertion_test.sh $(CHECK_DB)

check-outline-test:
	scripts/outline_check_test.sh $(CHECK_DB)

check-pins-test:
	scripts/pin_match_test.sh $(CHECK_DB)

check-slvt-test:
	scripts/slvt_share_test.sh $(CHECK_DB)

# The router's whole-die check on the final database must read no marker, or only
# markers of classes (rule, and one net or two) that the kit's stock block shows too.
# The stock block, the flow's own gcd design built by the stock flow in a clean
# environment (the project's exported settings would reach it otherwise), is checked the
# same way first (check-route-stock), and each class of the block is printed with its
# count beside the stock block's. A missing stock report fails the check, and so does a
# stock class list of the ECO stage (flow/talca_wfs/route_classes.txt) that differs
# from the stock block's classes.
ROUTE_CHECK = openroad -exit -no_init -threads 8
STOCK_BUILD := build/stock_gcd
STOCK_REPORT := $(CHECK_LOGS)/route_markers_stock.rpt
.PHONY: check-route check-route-test check-route-stock

check-route:
	@mkdir -p $(CHECK_LOGS)
	ROUTE_CHECK_DB=$(CHECK_DB) ROUTE_CHECK_REPORT=$(CHECK_LOGS)/route_markers.rpt ROUTE_CHECK_THREADS=8 \
	  $(ROUTE_CHECK) scripts/route_check.tcl 2>&1 | tee $(CHECK_LOGS)/route_check.log
	@grep -q '^route_check: [0-9]* markers on' $(CHECK_LOGS)/route_check.log || \
	  { echo "check-route: FAIL the router's check did not finish on $(CHECK_DB)"; exit 1; }
	python3 scripts/route_classes.py compare $(CHECK_LOGS)/route_markers.rpt $(STOCK_REPORT) flow/talca_wfs/route_classes.txt 2>&1 | tee $(CHECK_LOGS)/route_classes.log

# a short planted on the block must be found, and its class must fail the comparison
check-route-test:
	@mkdir -p $(CHECK_LOGS)
	ROUTE_CHECK_BREAK=1 ROUTE_CHECK_DB=$(CHECK_DB) ROUTE_CHECK_REPORT=$(CHECK_LOGS)/route_markers_test.rpt ROUTE_CHECK_THREADS=8 \
	  $(ROUTE_CHECK) scripts/route_check.tcl 2>&1 | tee $(CHECK_LOGS)/route_check_test.log
	@if grep -q '^route_check: 0 markers on' $(CHECK_LOGS)/route_check_test.log || ! grep -q '^route_check: .* Short on' $(CHECK_LOGS)/route_check_test.log; then \
	  echo "check-route-test: the planted short was not found"; exit 1; \
	fi
	@if python3 scripts/route_classes.py compare $(CHECK_LOGS)/route_markers_test.rpt $(STOCK_REPORT) > $(CHECK_LOGS)/route_classes_test.log 2>&1; then \
	  echo "check-route-test: the planted short passed the class comparison"; exit 1; \
	elif ! grep -q '^route_classes: class not on the stock block: Short | two nets' $(CHECK_LOGS)/route_classes_test.log; then \
	  echo "check-route-test: the class comparison stopped without naming the short, see $(CHECK_LOGS)/route_classes_test.log"; exit 1; \
	else \
	  grep '^route_classes: FAIL' $(CHECK_LOGS)/route_classes_test.log; \
	fi

check-route-stock:
	@mkdir -p $(CHECK_LOGS)
	env -i PATH="$$PATH" HOME="$$HOME" TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	  make --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk \
	  WORK_HOME=$(abspath $(STOCK_BUILD)) NUM_CORES=4 > $(CHECK_LOGS)/stock_gcd_flow.log 2>&1
	ROUTE_CHECK_DB=$(STOCK_BUILD)/results/asap7/gcd/base/6_final.odb ROUTE_CHECK_REPORT=$(STOCK_REPORT) ROUTE_CHECK_THREADS=4 \
	  $(ROUTE_CHECK) scripts/route_check.tcl 2>&1 | tee $(CHECK_LOGS)/route_check_stock.log
