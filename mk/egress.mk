# Unit tests of the egress side: queue manager and fabric transmitter
EGRESS_DIR = $(BUILD)/egress
EGRESS_SEEDS ?= 1 2 3
EGRESS_SRAM = $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_256x16_c2_bm_bist.v
EGRESS_COMMON = $(CELL_MODELS) rtl/ipp_clock_gate.v

.PHONY: test-egress lint-egress

# The kit's SRAM and clock-gate models are not ours to lint, so their warnings are waived.
lint-egress:
	mkdir -p $(EGRESS_DIR)
	printf '`verilator_config\nlint_off -file "*sg13g2_slgcp_1.v"\nlint_off -file "*RM_IHPSG13_1P_*"\n' > $(EGRESS_DIR)/models.vlt
	verilator --lint-only -Wall -DFUNCTIONAL --top-module ipp_queue_manager $(EGRESS_DIR)/models.vlt \
		$(EGRESS_COMMON) $(EGRESS_SRAM) rtl/ipp_sram_256x16.v rtl/ipp_queue_manager.v
	verilator --lint-only -Wall -DFUNCTIONAL --top-module ipp_fabric_tx $(EGRESS_DIR)/models.vlt \
		$(EGRESS_COMMON) rtl/ipp_fabric_tx.v

$(EGRESS_DIR)/tb_ipp_queue_manager.vvp: tests/egress/tb_ipp_queue_manager.v rtl/ipp_queue_manager.v rtl/ipp_sram_256x16.v
	mkdir -p $(EGRESS_DIR)
	iverilog -g2012 -DFUNCTIONAL -o $@ $< rtl/ipp_queue_manager.v rtl/ipp_sram_256x16.v $(EGRESS_COMMON) $(EGRESS_SRAM)

$(EGRESS_DIR)/tb_ipp_fabric_tx.vvp: tests/egress/tb_ipp_fabric_tx.v rtl/ipp_fabric_tx.v
	mkdir -p $(EGRESS_DIR)
	iverilog -g2012 -DFUNCTIONAL -o $@ $< rtl/ipp_fabric_tx.v $(EGRESS_COMMON)

# Each run must print its RESULT PASS line, so a crash or time-out fails.
test-egress: lint-egress $(EGRESS_DIR)/tb_ipp_queue_manager.vvp $(EGRESS_DIR)/tb_ipp_fabric_tx.vvp
	for tb in tb_ipp_queue_manager tb_ipp_fabric_tx; do \
		for seed in $(EGRESS_SEEDS); do \
			vvp -n $(EGRESS_DIR)/$$tb.vvp +seed=$$seed > $(EGRESS_DIR)/$$tb.$$seed.log 2>&1; \
			tail -n 3 $(EGRESS_DIR)/$$tb.$$seed.log; \
			grep -q "^RESULT PASS" $(EGRESS_DIR)/$$tb.$$seed.log || exit 1; \
		done; \
	done
