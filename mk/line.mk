# Line-side unit tests: lane receive, delineation, ingress FIFO
LINE_BUILD := $(BUILD)/line
LINE_SEEDS ?= 1 2 3
LINE_RTL := rtl/ipp_clock_reset.v rtl/ipp_lane_rx.v rtl/ipp_cell_delineate.v rtl/ipp_ingress_fifo.v
LINE_COMMON = rtl/ipp_clock_gate.v $(CELL_MODELS)

.PHONY: test-line lint-line

lint-line:
	mkdir -p $(LINE_BUILD)
	for module in $(basename $(notdir $(LINE_RTL))); do \
		verilator --lint-only -Wall --top-module $$module tb/models/lint.vlt \
			rtl/ipp_sync.v $(LINE_COMMON) rtl/$$module.v || exit 1; \
	done

test-line: lint-line
	iverilog -g2012 -o $(LINE_BUILD)/lane_rx.vvp tests/line/lane_rx_tb.v rtl/ipp_lane_rx.v $(LINE_COMMON)
	iverilog -g2012 -o $(LINE_BUILD)/fifo.vvp tests/line/fifo_tb.v tests/line/ipp_sync_random.v \
		rtl/ipp_clock_reset.v rtl/ipp_ingress_fifo.v $(LINE_COMMON)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module delineate_tb \
		-Mdir $(LINE_BUILD)/delineate -o delineate tests/line/delineate_tb.v rtl/ipp_cell_delineate.v \
		$(LINE_COMMON) > $(LINE_BUILD)/delineate_build.log
	for seed in $(LINE_SEEDS); do \
		vvp -n $(LINE_BUILD)/lane_rx.vvp +seed=$$seed > $(LINE_BUILD)/lane_rx_$$seed.log; \
		vvp -n $(LINE_BUILD)/fifo.vvp +seed=$$seed > $(LINE_BUILD)/fifo_$$seed.log; \
		$(LINE_BUILD)/delineate/delineate +verilator+seed+$$seed +seed=$$seed > $(LINE_BUILD)/delineate_$$seed.log; \
		for test in lane_rx fifo delineate; do \
			grep -h "^TEST" $(LINE_BUILD)/$${test}_$$seed.log | sed "s/$$/ (seed $$seed)/"; \
			grep -q "^TEST PASS $$test" $(LINE_BUILD)/$${test}_$$seed.log || exit 1; \
		done; \
	done
