# timing of the hand-off views against the routed block, and flat timing of the pair
TIMING_DIR ?= build/timing
TIMING_BLOCK_RESULTS ?= build/talca_wfs/results
TIMING_PAIR_RESULTS ?= build/talca_wfs_pair/results

LIBERTY_DB ?= $(TIMING_BLOCK_RESULTS)/6_final.odb
LIBERTY_SPEF ?= $(TIMING_BLOCK_RESULTS)/6_final.spef
LIBERTY_VIEWS ?= build/talca_wfs/views
LIBERTY_SDC ?= flow/talca_wfs/constraints/views.sdc
LIBERTY_CORNERS ?= slow typical fast
LIBERTY_WORK ?= $(TIMING_DIR)/liberty
LIBERTY_TEST_WORK ?= $(TIMING_DIR)/liberty_test
LIBERTY_SETTINGS = LIBERTY_DB=$(LIBERTY_DB) LIBERTY_SPEF=$(LIBERTY_SPEF) LIBERTY_VIEWS=$(LIBERTY_VIEWS) LIBERTY_SDC=$(LIBERTY_SDC)

FLAT_PAIR_NETLIST ?= $(TIMING_PAIR_RESULTS)/6_final.v
FLAT_PAIR_SPEF ?= $(TIMING_PAIR_RESULTS)/6_final.spef
FLAT_BLOCK_NETLIST ?= $(TIMING_BLOCK_RESULTS)/6_final.v
FLAT_BLOCK_SPEF ?= $(TIMING_BLOCK_RESULTS)/6_final.spef
FLAT_CONSTRAINTS ?= flow/talca_wfs_pair/constraints
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_SETTINGS = FLAT_PAIR_NETLIST=$(FLAT_PAIR_NETLIST) FLAT_PAIR_SPEF=$(FLAT_PAIR_SPEF) \
  FLAT_BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) FLAT_BLOCK_SPEF=$(FLAT_BLOCK_SPEF) FLAT_CONSTRAINTS=$(FLAT_CONSTRAINTS)

.PHONY: liberty-check liberty-check-test flat-timing flat-timing-test port-latency

# setup, hold and clock-to-output of each view within 10 ps of the routed block
liberty-check:
	$(LIBERTY_SETTINGS) LIBERTY_WORK=$(LIBERTY_WORK) scripts/liberty_check.sh $(LIBERTY_CORNERS)

liberty-check-test:
	$(LIBERTY_SETTINGS) LIBERTY_WORK=$(LIBERTY_TEST_WORK) scripts/liberty_check_test.sh slow

# the pair with both instances flat: setup at the slow corner, hold at the fast one
flat-timing:
	$(FLAT_SETTINGS) FLAT_MODES="$(FLAT_MODES)" FLAT_REPORTS=$(TIMING_DIR)/flat scripts/flat_timing.sh $(FLAT_CORNERS)

flat-timing-test:
	$(FLAT_SETTINGS) FLAT_REPORTS=$(TIMING_DIR)/flat_test scripts/flat_timing_test.sh

# The pair's port latencies, from the clock arrival at both instances' registers. Run it
# after the block or the pair's clock taps change, and commit the table with them.
port-latency:
	$(FLAT_SETTINGS) LATENCY_WORK=$(TIMING_DIR)/port_latency scripts/port_latency.sh
