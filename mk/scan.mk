# Scan chain and shift-group check
FLOW_RESULTS ?= $(abspath $(BUILD))/flow/results/ihp-sg13g2/ipp/base
SCAN_DB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
SCAN_DESCRIPTION ?= $(FLOW_RESULTS)/ipp_scan.txt

.PHONY: check-scan
check-scan: $(SCAN_DB)
	mkdir -p $(BUILD)/scan
	SCAN_DB=$(SCAN_DB) SCAN_DESCRIPTION=$(SCAN_DESCRIPTION) \
		openroad -exit -no_init scripts/check_scan.tcl 2>&1 | tee $(BUILD)/scan/check_scan.log; \
		exit $${PIPESTATUS[0]}
