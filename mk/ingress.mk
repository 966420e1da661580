# Unit tests of the ingress datapath: lookup, cell store and multicast
INGRESS_DIR = $(BUILD)/ingress
INGRESS_SEEDS ?= 1 2 3
INGRESS_SRAM = $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v
INGRESS_COMMON = $(CELL_MODELS) $(INGRESS_SRAM) rtl/ipp_clock_gate.v rtl/ipp_sram_512x64.v

.PHONY: test-ingress lint-ingress

# The kit's SRAM and clock-gate models are not ours to lint, so their warnings are waived.
lint-ingress:
	mkdir -p $(INGRESS_DIR)
	printf '`verilator_config\nlint_off -file "*sg13g2_slgcp_1.v"\nlint_off -file "*RM_IHPSG13_1P_*"\n' > $(INGRESS_DIR)/models.vlt
	for top in ipp_lookup ipp_cell_store ipp_multicast; do \
		verilator --lint-only -Wall -DFUNCTIONAL --top-module $$top $(INGRESS_DIR)/models.vlt \
			$(INGRESS_COMMON) rtl/$$top.v || exit 1; \
	done

$(INGRESS_DIR)/tb_ipp_lookup.vvp: tests/ingress/tb_ipp_lookup.v rtl/ipp_lookup.v rtl/ipp_sram_512x64.v
	mkdir -p $(INGRESS_DIR)
	iverilog -g2012 -DFUNCTIONAL -o $@ $< rtl/ipp_lookup.v $(INGRESS_COMMON)

$(INGRESS_DIR)/tb_ipp_cell_store.vvp: tests/ingress/tb_ipp_cell_store.v rtl/ipp_cell_store.v rtl/ipp_sram_512x64.v
	mkdir -p $(INGRESS_DIR)
	iverilog -g2012 -DFUNCTIONAL -o $@ $< rtl/ipp_cell_store.v $(INGRESS_COMMON)

$(INGRESS_DIR)/tb_ipp_multicast.vvp: tests/ingress/tb_ipp_multicast.v rtl/ipp_multicast.v rtl/ipp_sram_512x64.v
	mkdir -p $(INGRESS_DIR)
	iverilog -g2012 -DFUNCTIONAL -o $@ $< rtl/ipp_multicast.v $(INGRESS_COMMON)

$(INGRESS_DIR)/tb_ipp_multicast_32.vvp: tests/ingress/tb_ipp_multicast.v rtl/ipp_multicast.v rtl/ipp_sram_512x64.v
	mkdir -p $(INGRESS_DIR)
	iverilog -g2012 -DFUNCTIONAL -Ptb_ipp_multicast.DEPTH=32 -o $@ $< rtl/ipp_multicast.v $(INGRESS_COMMON)

# Each run must print its RESULT PASS line, so a crash or time-out fails.
INGRESS_BENCHES = tb_ipp_lookup tb_ipp_cell_store tb_ipp_multicast tb_ipp_multicast_32

test-ingress: lint-ingress $(addprefix $(INGRESS_DIR)/,$(addsuffix .vvp,$(INGRESS_BENCHES)))
	for tb in $(INGRESS_BENCHES); do \
		for seed in $(INGRESS_SEEDS); do \
			vvp -n $(INGRESS_DIR)/$$tb.vvp +seed=$$seed > $(INGRESS_DIR)/$$tb.$$seed.log 2>&1; \
			tail -n 3 $(INGRESS_DIR)/$$tb.$$seed.log; \
			grep -q "^RESULT PASS" $(INGRESS_DIR)/$$tb.$$seed.log || exit 1; \
		done; \
	done
