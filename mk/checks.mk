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
